Function of the rounding ECO
============================

The ECO changes the panel's renormalization from truncation to round half to
even, as the interface specification states under "Late change: rounding". The
frozen testbench checks every output word against the reference model, so we
kept it and gave it new expected data. The model writes every run a second
time for round half to even into ``tests/cases/half_even``, with the same
inputs and register writes. A patch to the copied testbench reads that folder
unless ``+cases`` names another one, fails a run whose data folder is missing,
and adds the directed run ``rounding``. The ECO's design file lists the
patched copies of the RTL and the testbench and the ten runs, all on the
half-even data.

Regenerating the data left the eight run folders of the frozen design
byte-identical, so the frozen testbench reads exactly what it signed off with.
The model's unit tests went from 28 to 38 and all pass.

Directed run
------------

Every beam of a directed vector uses codebook entry 0, which stays at angle 0,
so all 128 elements of a vector see the same beamspace sum. The generator then
solves each element's calibration entry for the element value it wants. Four
bins hold panels at block shifts 0 to 5 and panels whose shift the exponent
cuts to 1, 2 or 3, and their seven vectors are followed by eight random
vectors on the same entries. Shift 6 never occurs, because no element value
reaches 2\ :sup:`16` in magnitude (the largest is 65,440). At shift 5 the cases
at 2047.5 and at the -2048 end would need magnitudes above 65,500, so they are
covered at shifts 1 to 4.

The generator counts each kind of case over the run's weights and stops with
an error when one is missing. The run holds 3,421 cases of 144 kinds, each kind
at least 3 times. Counts for I and Q:

.. list-table::
   :header-rows: 1

   * - Shift
     - Ties (even and odd floor, both signs)
     - One LSB either side of a tie
     - 2047.5 or more, clamped to 2047
     - -2048 end (tie at -2047.5, one LSB above it, exactly -2048)
     - Saturated exponent (ties, -2048.5, clamps)
   * - 0
     - 182 / 171 odd values, 2047 and -2048 included
     -
     -
     -
     -
   * - 1
     - 169 / 157
     - 366 / 390
     - 4 / 4
     - 12 / 12
     - 247 / 257
   * - 2
     - 85 / 93
     - 144 / 146
     - 10 / 10
     - 15 / 15
     - 153 / 151
   * - 3
     - 54 / 57
     - 74 / 73
     - 6 / 6
     - 9 / 9
     - 70 / 65
   * - 4
     - 21 / 21
     - 21 / 22
     - 6 / 6
     - 9 / 9
     -
   * - 5
     - 33 / 33
     - 12 / 12
     -
     -
     -

At shift 1 every even value lies one LSB from a tie, which the random vectors
add to.

Each design fails the other's data
----------------------------------

We ran the bench check of the sign-off on two scratch configurations that pair
the patched testbench with the wrong data. The frozen RTL fails nine of the ten
runs on the half-even data, and the patched RTL fails the same nine on the
truncation data (``+cases=tests/cases``). The saturation run holds no data
words and passes on both::

    frozen RTL, half-even data
    run/test=workload: BENCH FAIL output 0 vector 0 word 0: got 1b03bbef, expected 1b03cbf0 (at 26457.500 ns)
    run/test=rounding: BENCH FAIL output 1 vector 0 word 0: got 15fff0fc, expected 150000fc (at 51417.500 ns)

    patched RTL, truncation data
    run/test=workload,cases=cases: BENCH FAIL output 0 vector 0 word 0: got 1b03cbf0, expected 1b03bbef (at 26457.500 ns)
    run/test=rounding,cases=cases: BENCH FAIL output 1 vector 0 word 0: got 150000fc, expected 15fff0fc (at 51417.500 ns)

The first rounding word is a Q value of -8 at shift 4. That is -0.5, which
truncates to -1 (``fff``) and rounds to 0. The frozen RTL with the patched
testbench passes all ten runs on the truncation data, the rounding run
included, so the patch changes nothing but the data folder and the new run.
With a folder that does not exist, the run now stops with
``BENCH FAIL no data in tests/cases/nothing/rounding/``, where the frozen
testbench would pass an empty run. From ``d1b86c7`` the bench itself counts
the words of every data file, the frozen design's runs included, and the patch
keeps only the data folder and the rounding run (``testbench.rst``).

Sign-off of the function
------------------------

``signoff run signoff/panel_eco.toml -j 4 --only lock,design,bench,mutants,coverage``
after ``make eco-source``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 10 of 10 runs pass, 11.0 s of simulation for all ten (rounding 2.2 s,
       53 us simulated)
   * - coverage
     - lines 571 of 572 (99.8%), branches 228 of 231 (98.7%)
   * - mutants, draw over all modules (bar 26)
     - 29 of 30 caught, 3 proved equivalent and replaced
   * - mutants, control logic (bar 14)
     - 18 of 20 caught, 1 proved equivalent and replaced
   * - survivors
     - 8, 106, 109
   * - wall time, all five checks
     - 661 s
   * - wall time, ``--only lock,design,bench``
     - 87 s

Coverage misses the same three points as the frozen panel, none of them in the
rounding module. The wall times are from one run each, with four cores given to
the sign-off on a machine whose load average stood between 15 and 27. The
draw placed one mutant in the rounding module, mutant 9 (``amount != 3'd0``
inverted in the Q path). The malformed run caught it first, and the rounding
run fails with it on its own as well.

Mutant survivors
----------------

The three survivors are the mutants that survived the frozen panel's draw,
answered in *Mutant survivors of the expander bench*, section "Panel
survivors". The draw follows each expression's text, and none of the three
modules changed. Each answer rests on timing and control that the rounding
rule does not touch, so it holds for the ECO as written there:

* Mutant 8 (``panel.sv`` line 145) removes the reset term of the
  ``bank_valid`` output register. The extra valid appears only in the first
  cycle of a core reset, while the crossbar's capture register above the column
  is itself held in reset, so nothing at the expander's ports changes.
* Mutant 106 (``fakeram7_128x64.sv`` line 15) enables bank 1 of the output bank
  in every cycle. The idle reads it adds are never marked valid, and writes
  still need a write access, so the ports cannot tell it from the design.
* Mutant 109 (``renormalize.sv`` line 169) loads ``active_shift`` in every
  cycle. ``pending_shift`` changes only when the next vector's last weight
  enters, at least five cycles after the current vector's last read, so every
  weight still takes its own vector's shift into the rounding stage.

These answers were argued from the RTL and were not proved by a tool.

Open
----

* The function was signed off on RTL only. Gate simulation, equivalence and
  everything after layout belong to the ECO's layout run.
* Shift 6 and 7 of the rounding module cannot occur, so nothing in the bench
  can tell a mutant that acts only at those shifts from the design.
