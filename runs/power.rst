Power of release 1.0 and release 1.1
=====================================

Power at the workload run of the testbench, by group, from the sign-off
reports. Release 1.0 is run ``make-signoff-3`` (``panel_eco``,
``expander_eco``) and release 1.1 is run ``make-signoff-4``
(``panel_power_eco``, ``expander_power_eco``). The tables were written by
``scripts/power_table.py`` from those runs' ``report.json`` files. The groups
clock network, sequential, combinational and macros add up to the total, and
leakage is counted within them. At the block, each panel is a macro counted at
its own run's power, so the block's own cells are the total less the macros.

These tables come from the bench as it was up to ``6b98d0c``, which ran the
panel's sign-off workload 2,695 ns shorter than the top's. With the bench of
``d1b86c7`` both run 31,912.5 ns, and run ``make-signoff-5`` measured release
1.1 at 3.40 mW a panel and 31.27 mW the block, and release 1.0 at 16.72 mW and
137.82 mW (``testbench.rst``).

.. list-table::
   :header-rows: 1

   * - mW
     - panel 1.0 (panel_eco)
     - panel 1.1 (panel_power_eco)
     - block 1.0 (expander_eco)
     - block 1.1 (expander_power_eco)
   * - Total
     - 16.78
     - 3.49
     - 138.35
     - 31.97
   * - Clock network
     - 0.94
     - 0.86
     - 1.52
     - 1.52
   * - Sequential
     - 1.29
     - 1.29
     - 2.39
     - 2.39
   * - Combinational
     - 0.45
     - 0.45
     - 0.17
     - 0.17
   * - Macros
     - 14.10
     - 0.89
     - 134.27
     - 27.88
   * - Leakage, within the groups above (a top's panels are under Macros)
     - 0.69
     - 0.69
     - 0.02
     - 0.02
   * - Top's own cells (total less macros)
     - 
     - 
     - 4.09
     - 4.09

Gating the SRAM clocks takes the SRAMs of a panel from 14.10 to 0.89 mW, of which
0.65 mW is their leakage, and the panel's clock network from 0.94 to 0.86 mW,
because the five ``clkbuf_sram`` buffers now switch only with an access. The
rest of the panel and the block's own cells are unchanged. The block comes to
31.97 mW against its goal of 70.0 mW, and a panel to 3.49 mW against 8.0 mW.

The workload run lasts 29.2 us and carries 40 vectors. Most of its time goes to
the 538 register writes that set up the tables, during which the SRAMs are idle
and, from release 1.1, not clocked. The plan's 3.3 mW of SRAM power a panel
counts back-to-back vectors (64 accesses in every 64 cycles), so at full rate a
panel would draw about 6.0 mW, still under its goal. No run measures that rate.

For the drop analysis the specification counts the SRAMs at 2.0 mW for each
256x34 or 128x64 and 1.0 mW for each 64x28. The drop variants add those
estimates to each SRAM's own power:

.. list-table::
   :header-rows: 1

   * - mW
     - panel 1.1 drop basis (panel_power_eco_ir)
     - block 1.1 drop basis (expander_power_eco_ir)
   * - Total
     - 11.49
     - 95.97
   * - Clock network
     - 0.86
     - 1.52
   * - Sequential
     - 1.29
     - 2.39
   * - Combinational
     - 0.45
     - 0.17
   * - Macros
     - 8.89
     - 91.88
   * - Leakage, within the groups above (a top's panels are under Macros)
     - 0.69
     - 0.02
   * - Top's own cells (total less macros)
     - 
     - 4.09

Their drops are 0.29% for the panel and 0.82% for the top, 1.11% together,
against 0.14%, 0.26% and 0.41% at the workload's own power, and 0.69%, 1.20% and
1.89% at release 1.0.

All these figures are estimates. The SRAMs have typical views only, the power
of their accesses is what those views state, and the activity comes from a
simulation without cell delays, so glitches are left out.

Power at full rate (run power-traffic)
--------------------------------------

The workload run lasts 29.2 to 31.9 us, and its 40 vectors take about 2.6 us of
it: the rest is the register setup, with the datapath idle and, from release
1.1, the SRAMs unclocked. The goals are stated for the whole run, but the radio
unit's thermal budget is set by sustained traffic. The traffic variants
``panel_power_eco_traffic`` and ``expander_power_eco_traffic`` take the same
layouts, limits and run, and count activity only from the first word of vector
8 to the first word of vector 39 on output 0: 31 vectors in 1,984 cycles, the
span over which the bench measures its 64 cycles a vector.

In this run the bench still sampled ``reg_ack`` in the same time step as the
register that drives it, so each register access of the setup took one
``reg_clk`` cycle less in Verilator, which times the RTL around the hardened
panel in sign-off's panel run, than in the project's simulator, which agrees
with the top's netlist in sign-off's top run. The panel's window therefore lay
at 26,969.5 to 28,953.5 ns and the top's at 29,664.5 to 31,648.5 ns, and sign-off
confirmed each (``activity is counted from 26969.5 to 28953.5 ns of the run's
29217.5``, and ``from 29664.5 to 31648.5 ns of the run's 31912.5``). From
``d1b86c7`` the bench samples and drives away from the clock edges, both
variants take 29,664.5 to 31,648.5 ns, and ``make check-traffic-window``
fails when the two simulators give different windows (``testbench.rst``). Run
``make-signoff-5`` measured the same traffic in the new window at 13.69 mW a
panel and 114.9 mW the block, equal to the figures below.

Run ``power-traffic`` used the build of run ``release-1.1`` (``f075ced``, the
layouts of release 1.1) with the configurations of ``c463dac``: the panel's
variant whole with ``--record``, and the top's power and drop checks. The
tables were written by ``scripts/power_table.py``.

.. list-table::
   :header-rows: 1

   * - mW
     - panel, whole run (panel_power_eco)
     - panel, traffic (panel_power_eco_traffic)
   * - Total
     - 3.49
     - 13.69
   * - Clock network
     - 0.86
     - 1.57
   * - Sequential
     - 1.29
     - 4.18
   * - Combinational
     - 0.45
     - 4.75
   * - Macros
     - 0.89
     - 3.19
   * - Leakage, within the groups above (a top's panels are under Macros)
     - 0.69
     - 0.68

.. list-table::
   :header-rows: 1

   * - mW
     - block, whole run (expander_power_eco)
     - block, traffic (expander_power_eco_traffic)
   * - Total
     - 31.97
     - 114.90
   * - Clock network
     - 1.52
     - 1.52
   * - Sequential
     - 2.39
     - 2.62
   * - Combinational
     - 0.17
     - 1.26
   * - Macros
     - 27.88
     - 109.50
   * - Leakage, within the groups above (a top's panels are under Macros)
     - 0.02
     - 0.02
   * - Top's own cells (total less macros)
     - 4.09
     - 5.40

At full rate the SRAMs of a panel draw 3.19 mW, close to the plan's 3.3 mW. The
rest of the panel draws 10.5 mW, where the plan had taken 2.68 mW, its average
over the whole run. By the sign-off's power of each instance, the five MAC
lanes draw 6.84 mW, the calibration unit 1.77 mW, the beam buffer 1.71 mW and
the output bank 1.08 mW (each with its SRAMs), the renormalizer 0.37 mW, and the
clock tree and the cells outside these units 1.75 mW.

A panel therefore draws 13.69 mW at full rate against the goal of 8.0 mW, and
the block 114.9 mW against 70.0 mW. The panel's variant includes the panel's
locked limits, so its sign-off fails the goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 13.687 (at most 8)
    SIGNOFF FAIL panel_power_eco_traffic (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

and the miss stands in ``signoff/pending``. The row was added while that run
was going. A second whole run of the variant in the same build, with the row in
place (17:15 to 17:31), compared its figures with the recorded ones and ended
open::

    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN panel_power_eco_traffic (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The top's variant runs only its power and drop checks,
so sign-off does not judge its goal; the figure is stated here. What limits the
figure is the datapath's switching, which SRAM clock gating does not reach;
lowering it would need changes to the datapath itself, which are not part of
release 1.1. Both goals are met on the
workload run for which they are stated (3.49 and 31.97 mW).

The drop at full rate stays small: 0.19% in the panel and 0.98% at the top,
1.17% together (``scripts/check_ir_total.py``, which also found the top's
panels at 8 x 13.687 = 109.50 mW), against 1.0%, 2.0% and 3%.

The same estimates apply as above: typical-only SRAM views, activity without
cell delays.
