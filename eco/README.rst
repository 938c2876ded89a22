Earlier ECOs
============

Releases 1.0 and 1.1 were built as ECOs on the routed databases of the frozen
design: the rounding change (release 1.0) and then SRAM clock gating (release
1.1). Release 1.2 has both changes in ``rtl/`` and is laid out anew by the
ordinary flow, so nothing here is part of the build or of CI any more. The
files stay so that the earlier releases can be rebuilt. They run at commit
``bb436f2``, where ``make signoff`` built the frozen design, both ECOs and the
sign-off of all six configurations, and ``make release`` gave the release bars
of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Contents
   * - ``renormalize_round.patch``, ``expander_tb.patch``
     - RTL and testbench changes of the rounding ECO, applied to a copy of the
       frozen sources
   * - ``power/sram_clock_gate.patch``
     - The clock gate in front of each SRAM, applied after the rounding patches
   * - ``mk/``
     - Make targets of both ECOs and their own checks, which were included
       from ``mk/`` at that commit
   * - ``designs/``, ``signoff/``
     - Design descriptions and sign-off configurations of the two ECO
       releases, with their ``[frozen]`` tables

The layout scripts of the ECOs stay beside the flow they ran on:
``flow/panel/eco.tcl``, ``flow/panel/power_eco.tcl`` and
``flow/expander/eco.tcl``. So do the scripts of their own checks:
``scripts/eco_area.py``, ``scripts/check_top_frozen.py``,
``scripts/sram_clock.tcl`` and ``scripts/sram_clock_compare.py``, with the
cases of the last in ``tests/cases/sram_clock``.
