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
