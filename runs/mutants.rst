Mutant survivors of the expander bench
======================================

The sign-off draws 50 mutants of the expander RTL (30 over all modules, 20 in
control logic) and counts one as caught when any of the nine bench runs fails or
hangs with it. The first run caught 46. The four survivors were all in the draw
over all modules, which left that draw at 26 of 30, exactly its bar. We looked at
each one in the netlist the sign-off simulates, repeated it in a separate build of
that netlist with the bench, and either added a test that fails with it or
worked out why nothing at the ports can tell it from the design.

Survivors
---------

Mutant 3 (``weight_parser.sv`` line 138) makes the update of the credit counter
of panel 2 start from the counter of panel 6, so panel 2 gets panel 6's credits
plus its own returns of the last cycle. With the old map of the stalls run (panels 2
and 6 both in row 1, panel 6 last) the counter of panel 6 is never above that of
panel 2, so the input could only be held back, never let through too early. The
error shows only when panel 2 is the panel whose credits come back last in its
row and panel 6 sits in the other row. Then, once a held output resumes, the
first three positions of the row return credits while panel 2 still has a full
beam buffer, and its counter, copied from the idle row, lets a vector in.

We gave the stalls run a fixed map, ``MAP = 1, 4, 7, 2, 5, 0, 3, 6``. Each row
holds the panels of one parity of ``panel_id``, so every panel number one bit
away from the last panel of a row (2 in row 0, 6 in row 1) is in the other row.
Both stalls runs now fail with the mutant, because the overrun beam buffer of
panel 2 sends the wrong vector::

    test=stalls +seed=2: BENCH FAIL output 0 vector 35 word 48: got 03041ff5, expected 050d3def
    test=stalls +seed=1: BENCH FAIL output 0 vector 70 word 48: got 02f320e9, expected 0f49ef69

Mutant 17 (``clock_gate.sv`` line 11) inverts the clock into the gate of beam
register entry 14 of panel 7. The gate's latch then follows the enable while the
clock is high and the entry loads at the falling edge, half a cycle early. The
enable (``load_write`` and ``load_index``) and the data (``load_data``) all come
from flip-flops of the beam buffer, so the entry takes the same value as before.
Only a read at the rising edge that ends the load cycle could see the
difference. No such read exists: the next vector is loaded only during the last
pass of the current one, beam k is loaded at least three cycles after that pass
read it, and the new vector reads beam k no earlier than a cycle after its load.
The mutant is equivalent.

Mutant 19 (``fakeram7_128x64.sv`` line 15) sets bit 52 of the read port of bank 1
of the output bank of panel 7 on the hold path, that is after any cycle in which
the macro is not enabled. The upper half of the read word (bits 63:32) is used
only through ``upper_half``, which loads in the cycle after a read of that same
bank, when the port holds the word just read. The lower half, which reaches the
panel output in every cycle, does not contain bit 52. The mutant is equivalent.

Mutant 29 (``output_bank.sv`` line 100) holds the reset term of the
``occupancy[0]`` write of panel 2 active. In the netlist the reset write and the
counter update are two write ports of one memory, and the update has the higher
priority and is enabled by ``reset_n`` alone. Whenever ``reset_n`` is high the
update wins, and when it is low the reset acts as before, so the mutant is
equivalent, although it reads like a lost reset.

A real lost reset of that counter would show only after a core reset that finds
panel 2's banks holding vectors, and no run did that. The core reset run now
ends with a fifth reset, taken while output 0 is held and the input has stopped
(40 vectors taken, both output banks of row 0 full), after which the vectors of
a new segment must leave both outputs in full. With the counter's reset removed
from a copy of the netlist, that run hangs and the watchdog fails it
(at 45,000 ns). Mutant 29 as drawn still passes, as its equivalence says it
must.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants caught, draw over all modules (bar 26)
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control logic (bar 14)
     - 20 of 20
     - 20 of 20
   * - Survivors
     - 3, 17, 19, 29
     - 17, 19, 29
   * - Bench runs
     - 9
     - 9
   * - Simulated time of the core reset run
     - 19 us
     - 22 us
   * - Wall time of all nine runs, one after another
     - 9.7 to 10.3 s
     - 9.4 to 10.3 s

The sign-off now reports mutant 3 as caught by the stalls run with seed 1, and
mutants 108 and 90, which the old stalls and core reset data caught, are still
caught. The three survivors are listed with the note that survivors were not
tried for differences that no output uses, because the design is too large.
Their equivalence rests on reading the netlist and the RTL, and was not proved
by a tool. The wall times come from one build of each bench, run twice in turn
on the same machine.

The new data came from ``model/gen_cases.py``. The stalls run changed its map,
which also changed its expected words, and the core reset run gained segments 5
and 6.

Panel survivors
---------------

The panel draws its own 50 mutants and is tested where it stands, with the
mutant in all eight panels, through the nine runs of the expander bench. The
first run caught 46 and met both bars, 28 of 30 over all modules and 18 of 20 in
control logic. We repeated the four survivors in a separate build of the mutated
panel with the bench.

Mutant 28 (``panel_config.sv``, the reset write of the panel's own copy of
``MAP``) resets ``MAP[2]`` to 3. Panel 3 then finds itself at position 2 and
panel 2 at position 0, so both fold the wrong column into their phase offsets.
The spine's ``MAP``, which register reads return, is not affected. Every run
wrote all of ``MAP`` in its setup, which overwrote the panel copies, and after a
core reset the codebook stayed zero, where every angle is 0. The refused run now
writes only ``CONTROL`` and ``CODEBOOK`` in its setup and leaves the map at its
reset value, and it fails with the mutant on the first vector::

    test=refused: BENCH FAIL output 0 vector 0 word 32: got 0e0651c4, expected 0ef1f432

Mutant 8 (``panel.sv`` line 145) removes the reset term of the ``bank_valid``
output register, which then copies the output bank's read valid in every cycle.
The two differ only in the first cycle of a core reset, when the read valid still
holds a read requested just before the reset arrived. The reset relays give the
crossbar's capture registers above each column their reset in the same cycle as
the panel's own reset register, so that extra valid is sampled while the capture
register is held in reset. The panel's port differs, which is why a proof on the
panel alone cannot replace it, but nothing at the expander's ports can see it.

Mutant 106 (``fakeram7_128x64.sv`` line 15) enables bank 1 of the output bank in
every cycle. Writes are unchanged, because the write enable is still raised only
with a write access. In an idle cycle the macro reads the word at the write
address, and the panel registers that word on ``bank_data``. The crossbar uses a
captured word only with its ``bank_valid``, and the panel marks a word valid
only in the cycle after a real read, when the read port holds that read's word in
both designs. The upper half is kept in that same cycle. The mutant is invisible
at the expander's ports.

Mutant 109 (``renormalize.sv`` line 169) loads ``active_shift`` from
``pending_shift`` in every cycle instead of only at the start of a vector's
output phase. ``pending_shift`` changes only when the last weight of a vector
enters the 16-entry weight buffer. A vector's output phase starts only once all
16 of its weights are in, so the next vector's last weight needs the entry that
the current vector's read of element 15 frees, and the credit register and the
four calibration stages put it at least five cycles after that read. Every read
of a vector therefore takes that vector's own shift into the rounding stage, and
at the next start both designs load the same value. The mutant is equivalent.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Panel mutants caught, draw over all modules (bar 26)
     - 28 of 30
     - 29 of 30
   * - Panel mutants caught, control logic (bar 14)
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 8, 28, 106, 109
     - 8, 106, 109

The three remaining survivors rest on reading the RTL and the mutated netlist and
were not proved by a tool. The change in the refused run's data is its setup
alone, since its codebook, map writes and vectors are drawn as before, and the
expander bench still passes all nine runs in about 9 s of simulation.

Release 1.1
-----------

On the gated RTL (run ``make-signoff-4``) the panel's draw caught 48 of 50
(29 of 30 over all modules, 19 of 20 in control logic) and the top's 48 of 50
(28 of 30 and 20 of 20). The survivors are the same mutations as above, so the
same reasoning covers them: in the panel mutant 8 (``panel.sv`` line 145) and
mutant 108 (``renormalize.sv`` line 169, numbered 109 in the earlier draw), and
at the top mutant 17 (``clock_gate.sv`` line 11, on the gate of beam register
entry 14 of ``u_panel7`` as before, not on an SRAM's gate) and mutant 19
(``fakeram7_128x64.sv`` line 15). As before, their equivalence rests on reading
the RTL and the netlist, and was not proved. The mutant that held the output
bank's chip enable high inside the macro model (106 at release 1.0, 105 now) is
proved equivalent by the sign-off this time: the macro is now clocked only when
its chip enable is high, so the model's own test of the enable changes nothing.

Release 1.2
-----------

On the RTL of release 1.2 (run ``make-signoff-6``) the panel's draw caught 47 of
50 (29 of 30 over all modules, 18 of 20 in control logic). Mutants 8
(``panel.sv`` line 145) and 108 (``renormalize.sv`` line 169) are the same
mutations as before, and the reasoning above covers them. Mutant 17 at the top
(``clock_gate.sv`` line 11, beam register entry 14) still holds too: a copy from
the writer's bank writes its beams at least three cycles after the last pass
began, and the lanes start on the new vector only once its beam 0, written
last, is in the register.

Mutant 105 (``beam_buffer.sv`` line 95) lets the writer leave its bank also when
it has written nothing there. That happens only with no vector open and the
writer's bank empty, while the reader shares it or has emptied its own. The
writer then moves to the other bank, which is empty too, returns no credit, and
the reader follows it within a cycle, so the two trade empty banks until a
header arrives. A header in a cycle in which the writer leaves goes to the bank
that the writer enters, at slot 0, where the design would have put it in the
other bank at slot 0. The banks are alike, every slot's bin, count and exponent
travel with the header, and the credits and the order of vectors are the same,
so nothing at the ports can tell the two apart. The mutant is equivalent.

The top's draw caught 48 of 50 (28 of 30 and 20 of 20), with survivors 17 and
19 as at release 1.1. Its first draw on the new RTL, with the bench of release
1.1 (commit ``d71eb4a``, development build), left two more, which the bench now
catches (``release_1.2.rst``): mutant 103 (``weight_parser.sv`` line 73, the
open-vector term of the new header rule stuck at 1) and mutant 104
(``beam_buffer.sv``, a copy from the writer's bank that does not give way to a
beam write). As before, the equivalence of the survivors rests on reading the
RTL and the netlist, and was not proved.

Faults at other lane counts
---------------------------

The panel's draw is made on the RTL at its default, LANES = 5, where
``SPLIT_LAST`` switches off the adder of a split element in ``calibrate``, so
no mutant there can show at the panel's ports. ``make check-lanes`` runs the
bench with the panels at LANES = 3 and 4, and fails 11 of the 12 runs at
LANES = 3 with line 221 of ``calibrate.sv`` (``sum_i = '0;``) emptied (run
``lanes-1``, ``lanes.rst``).
