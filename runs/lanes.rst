LANES from the first synthesis and trial placement
==================================================

The number of MAC lanes in a panel was left open at 3 to 5, to be set from the
first synthesis so that the placed design comes nearest the planned 26,000 cells
a panel (222,000 in all with the top). We synthesized the panel at the slow
corner at LANES = 4 and 5, placed both on the panel floorplan with the same
settings, and compared the placed cell counts. Throughput is 64 cycles a vector
either way, because the crossbar sets it.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed cells
     - WNS at placement (ps)
     - Cycles a vector
   * - 4
     - 19,066
     - 19,550
     - +34.9
     - 64
   * - 5
     - 21,618
     - 22,103
     - +38.2
     - 64

Placement added 2.5% to the synthesized count in both runs (timing-driven
buffering only; scan, repair and the clock tree came later). At LANES = 5 the
panel is 3,900 cells short of the plan, at LANES = 4 it is 6,450 short, so
LANES = 5 was chosen. LANES = 3 (17,426 cells in synthesis, 86 cycles a vector)
is further off and slower.

Per unit at LANES = 5 in synthesis, each lane takes 2,200 cells and its twiddle
285, calibrate 3,930, panel configuration 1,149, renormalize 895 and its rounding
stage 618, the beam buffer 608, the beam register 498, the output bank 288 and
the boundary registers 1,134. With scan flops and repair the placed panel holds
22,481 cells (run ``place-panel-scan`` in the table).

The top level synthesized at 5,819 cells against the planned 14,000. The
units are complete, so the figure is reported as it is: neither level was
padded. With LANES = 5 the whole design places at about 8 x 22,481 + 8,500 =
188,000 cells against the planned 222,000.

Runs: the RTL of commit ``4988ec4`` (LANES = 4) and ``f9d1dca`` (LANES = 5), which differ
only in the parameter's default.

The bench at 3 and 4 lanes (run lanes-1)
----------------------------------------

The layout, the sign-off bench and the sign-off's mutants see the panel at
LANES = 5. Code that only another count uses is therefore never run there: the
split of the sixteenth element over the lanes (``SPLIT_LAST`` in
``calibrate``), which only LANES = 3 builds, and the pass plan of 4 lanes. A
fault in the adder of the split element, line 221 of ``rtl/calibrate.sv``
(``sum_i = '0;`` before the partial sums are added) replaced by an empty
statement, passed every test, although it adds lane 0's partial sum to the I
part of element 15 at 3 lanes.

``make check-lanes`` builds the bench's design with all eight panels at
LANES = 3 and at LANES = 4, through the two configurations of
``tests/lanes/lanes.sv``, and runs each of the bench's twelve runs on both in
the project's simulator (Verilator takes no parameter of an instance below the
top). A probe bound into every panel prints the count it was built with.
``scripts/lanes_check.py`` passes a set only when each run ends in ``BENCH
PASS``, all eight panels report the count asked for, and the workload run
gives max(64, ceil(256/LANES)) cycles a vector, which the bench's
``+vector_cycles`` plusarg sets (64 unless given).

Run lanes-1 is ``make check-lanes THREADS=2`` at commit ``6bb5329``, the RTL of
release 1.2 with the present bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES = 3
     - LANES = 4
   * - as committed
     - 12 of 12 pass, 86 cycles a vector
     - 12 of 12 pass, 64 cycles a vector
   * - line 221 of ``calibrate.sv`` emptied
     - 11 of 12 fail (all but ``saturation``); the workload run fails 317
       words, each the last element of a panel
     - 12 of 12 pass, as they must: nothing is split at 4 lanes

The check took 36 s. Three logs in ``tests/cases/lanes`` must fail it: the
bench's own design (lane count 5), the faulty RTL above, and a run cut short.

The check is of function only. At 3 and 4 lanes no synthesis, layout, timing,
coverage or mutant run was made, and LANES = 3 misses the specified 64 cycles
a vector.
