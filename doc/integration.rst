Launceston-BWE integration notes
================================

The expander is delivered as one hard block of 428.976 by 223.560 um (the
outline fixed at RTL freeze), with the eight panels placed inside it. It sits
between the fronthaul processor on its west side and the digital beamformer on
its east side. Its behaviour at the ports is given in the *Launceston-BWE
interface* specification, and its floorplan and budgets in the *Launceston-BWE
design plan*.

Release 1.2, handed off here, lays both levels out anew from RTL that holds
the round-half-to-even rounding and the SRAM clock gates, which releases 1.0
and 1.1 had added as ECOs. It keeps the outlines, the pins, the floorplan and
the supply grid of those releases. Figures from the layout name the run that
made them. Those of run ``make-signoff-6`` are of release 1.2, and figures of
earlier runs, kept where this release gives none, are of the layouts of
release 1.0 or 1.1.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 12 24

   * - Interface
     - Ports
     - Edge
     - Clock
     - Delay outside the block
   * - Clocks
     - ``core_clk``, ``reg_clk``
     - west
     -
     - ``core_clk`` at the south end of the edge
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``
     - west
     - asynchronous
     -
   * - Weight input
     - ``weight_in_data[63:0]``, ``weight_in_valid``, ``weight_in_ready``
     - west
     - ``core_clk``
     - 400 ps
   * - Weight outputs
     - ``weight_out0_data[31:0]``, ``weight_out0_valid``,
       ``weight_out0_ready``, and the same for output 1
     - east
     - ``core_clk``
     - 450 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - west
     - ``reg_clk``
     - 2.0 ns
   * - Test
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - west
     - ``shift`` mode
     -

The block is timed with a BUFx4 cell driving each clock port, and with a BUFx2
cell driving and 5 fF loading every other port. The outside delays are counted
from the mean clock arrival at the port registers.

Every signal pin is on M4 at the die edge. The west pins lie between y = 81.6
and 141.2 um, around the spine at y = 101.5 to 122.0 um. From south to north
they are the scan ports, the resets and ``reg_clk``, the weight input and the
register port. ``core_clk`` stands apart at y = 2.1 um, at the southwest
corner. The east pins lie between y = 106.5 and 115.9 um, output 0 below
output 1 (run ``handoff-eco``). The LEF abstract gives the exact place of
each pin.

Clocks
------

``core_clk`` runs at 1.0 GHz in functional mode and enters at the southwest
corner from the clocking block. The insertion delay from the ``core_clk`` pin to
every flop and SRAM clock pin is at most 595 ps (530 ps planned), with at most
100 ps of skew, at the slow corner with a 5% derate. The beamformer's clock tree
must be balanced to the same latency, because the weight output budget assumes
that the clock reaches the registers on both sides at about the same time. The
input budget makes the same assumption for the fronthaul processor.

``reg_clk`` runs at 200 MHz and is treated as asynchronous to ``core_clk``,
even where the chip derives both from one source. Either clock may run at any
frequency up to its rated one, with two limits. While ``reg_req`` or ``reg_ack``
is high, ``reg_clk`` must run faster than a nineteenth of ``core_clk``'s
frequency (above 53 MHz with ``core_clk`` at 1 GHz), or a core reset can pass
unseen by the register side and leave the access unanswered. ``core_clk`` must
run during a register reset, as `Resets`_ states. ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are low. The cycle counts given for the register
port hold at the rated clocks. The register master must
drive the register port from ``reg_clk`` itself, or from a phase of it, so that
the 2.0 ns budget holds at the boundary. In ``shift`` mode both clocks run at
100 MHz with ``scan_en`` held at 1.

Clock entry and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

From the ``core_clk`` pin the block's own trunk runs north to the spine, east
along it and down a balanced tree to the eight panel clock pins, as the design
plan describes. The chip only has to deliver the clock to the pin. The Liberty
view holds the tree's delays from the pin, so the chip's timer sees them
without further input. For balancing the chip's own tree, the mean arrival at
the block's registers, midway between the early and the late arrival and
measured from the pin with no driver on it, is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
   * - SS
     - 393.4
     - 57.1
   * - TT
     - 301.3
     - 44.2
   * - FF
     - 249.1
     - 37.1

These are the arrivals that the port budgets count from (run
``make-signoff-6``). A chip register that exchanges data with the block should
see the clock at about its pin arrival plus this mean. Inside the block the mean
arrival at the panel clock pins is 233.8 to 236.3 ps at SS, and the panels add a
mean of 145.3 ps of their own at SS, 110.0 ps at TT and 90.3 ps at FF. The
budgets file of the hand-off lists both for every corner.

Resets
------

Both resets are active low and may be asserted and released at any time. Each
is synchronized inside on its own clock, and a pulse must last at least two
periods of that clock: 2 ns for ``core_rst_n`` and 10 ns for ``reg_rst_n`` at the
rated clocks. Where ``core_clk`` runs below four times the frequency of
``reg_clk``, ``reg_rst_n`` must stay low for three ``core_clk`` periods more.
``core_clk`` must run while ``reg_rst_n`` is low and for 3 ``reg_clk`` cycles
after it rises. The register side waits for the reset to come back from the
core side before it sends the next request, so a register reset with
``core_clk`` stopped, or too slow to sample it, leaves the register port
unanswered until the next register reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the whole core domain for at least 16 ``core_clk`` cycles.
       Vectors in flight are discarded, the registers return to their reset
       values and a held calibration half is cleared. The calibration tables
       keep their contents. ``weight_in_ready`` falls within 3 cycles of the
       pin and rises again once all panels are out of reset. The register port
       stays usable and completes an interrupted access afterwards.
   * - ``reg_rst_n``
     - Resets the register side of the port. ``reg_ack`` falls within 3
       ``reg_clk`` cycles of the pin. The core domain and the traffic are not
       affected.

The calibration tables are not reset at all, so their contents after power-up
are undefined. Software must write every entry it uses before the first vector.

The path from each reset pin to its synchronizer is bounded to 1 ns and has no
hold check. The chip may therefore drive the resets from any clock domain, or
from none, as long as the pins are free of glitches.

Register port
-------------

The port uses a four-phase handshake, sampled on the rising edge of
``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata``, raises
       ``reg_req`` and holds all four.
   * - 2
     - The expander performs the access and raises ``reg_ack``, with
       ``reg_rdata`` valid while ``reg_ack`` is high. This takes typically 5 to
       8 ``reg_clk`` cycles and at most 8, and longer during a core reset or
       just after it, and for the first access after a register reset.
   * - 3
     - The master lowers ``reg_req``.
   * - 4
     - The expander lowers ``reg_ack``, and the master may start the next
       access once it sees ``reg_ack`` low.

Every input of the port may settle as late as 2.0 ns after the ``reg_clk``
edge, and ``reg_ack`` and ``reg_rdata`` settle within the remaining 3.0 ns less
the setup uncertainty. Both outputs come straight from flops.

Scan
----

The block has 17 scan chains (run ``final-expander``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Chains
     - Clock
     - Flops a chain
     - ``scan_out`` polarity
   * - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - ``core_clk``
     - 2,200
     - same as the shifted bit
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``reg_clk``
     - 73
     - inverted

Each ``core_clk`` chain runs through one panel chain of 2,075 flops, with 125
flops of the spine split between its two ends. A full load therefore takes
2,200 shift cycles, 22 us at 100 MHz. In ``shift`` mode every port has 3.0 ns of the 10 ns period outside
the block. In ``func`` mode the ``core_clk`` chains have 300 ps outside and the
``reg_clk`` chain 1.5 ns.

Each mode holds ``scan_en`` by case analysis, so no transition of it is timed.
The tester must change ``scan_en`` only while both clocks are stopped, and the
chip must hold it at 0 in functional operation. Synchronizer stages are in no
chain.

The SRAMs are in no chain either, but their chip enables come from scan flops,
and shifting can write them. After a scan test, software must write the
calibration tables again (the interface specification, section *Scan shift*).
In simulation the design's own assertions are off while ``scan_en`` is high, and
they start again after the next core reset of at least 16 cycles.

Power
-----

The block has its VDD and VSS pins on its M9 straps, and it is fed along those
straps, where the chip grid lands on them. The 3% static drop allowed inside
the block is split as 2.0% in the top, from the M9 pins to the panel pins and
the spine cells, and 1.0% inside each panel from its M6 pins. The chip grid's
own drop up to the M9 pins is outside this budget. Signals use M1 to M7, and M8
and M9 carry the block's power, so chip signals are not routed across the
block. The power and drop figures come from the workload run of the testbench.
Each SRAM is clocked only when it is accessed, and the block draws 31.48 mW at
the workload run against a goal of 70.0 mW (run ``make-signoff-6``). The SRAMs
then draw less than the specification's estimates of 2.0 mW for each 256x34 or
128x64 and 1.0 mW for each 64x28 (64 mW for all 40 macros, estimate), so the
drop is checked both at the workload's power (0.29% in the top, 0.13% in a
panel) and with the estimates added to each SRAM (0.82% and 0.29%, with the
block at 95.48 mW).

Most of the workload run is register setup. Under sustained traffic, one vector
in 64 cycles, the block draws 114.6 mW and a panel 13.62 mW (run
``make-signoff-6``, over 31 vectors of that run), above the goals of 70.0 and
8.0 mW, which are stated for the whole run. Plan the supply and the thermal
budget on the full-rate figure. The drop at that power is 0.97% in the top and
0.18% in a panel.

M8 and M9 hookup
~~~~~~~~~~~~~~~~

The supply pins are 40 vertical M9 straps, 1.6 um wide, that run from
y = 1.071 to 222.489 um (run ``handoff-eco``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Net
     - Straps
     - Left edge of the first strap (um)
     - Pitch (um)
   * - VSS
     - 20
     - 2.28
     - 21.6
   * - VDD
     - 20
     - 4.88
     - 21.6

Below them, horizontal M8 straps of the same width and pitch carry the current
across the die and down to M7, which reaches the panels' M6 pins. M8 is
internal to the block and has no pins. The abstract blocks M1 to M9 over the
whole die, so the chip reaches the supply on the M9 pins alone. The natural
hookup is the chip's grid on the Pad layer above the block, with horizontal
straps that cross the M9 straps and V9 vias at every crossing. Each crossing is
then a feed point.

The block's drop of 0.29% at the workload run and 0.82% with the SRAM
estimates (run ``make-signoff-6``) was computed with every M9 strap held at the
supply over its whole length. A chip
that feeds the straps only at discrete points adds the resistance of M9 between
them, so it must land on all 40 straps, with its Pad straps as close together
as its own grid allows, and check the total drop in its own analysis. No analysis of the block
with discrete feed points has been run.

Hold at the boundary
--------------------

Every port of the block is constrained with a least outside delay of 0, counted
from the mean clock arrival at its registers, and with 8 ps of hold uncertainty.
Each side therefore takes it that the other adds no hold delay. For the chip
this means that data into the block must not change before the mean arrival of
the table above (249.1 ps after the pin edge at FF), and that it should keep at
least those 8 ps of hold margin on every path into the block when it times the
block by its Liberty view. Within that assumption the block's worst input hold
slack is +6.7 ps at FF (``scan_in[16]`` into the register port's crossing), and
its worst output hold slack is +77.4 ps (``weight_out0_data[5]``), both from run
``signoff-expander``.

The views were written without the driver of the clock port, so they do not
overstate hold. At the panel boundary inside the block, the top's timing with
the panels' views agrees with the flat timing of both netlists to within 1 ps,
which is the check we have that the views model a boundary faithfully:

.. list-table::
   :header-rows: 1
   :widths: 20 10 17 17 18 18

   * - Crossing
     - Check
     - Views, SS (ps)
     - Flat, SS (ps)
     - Views, FF (ps)
     - Flat, FF (ps)
   * - Spine to panel
     - setup
     - +225.2
     - +225.3
     - +609.0
     - +609.2
   * - Spine to panel
     - hold
     - +179.8
     - +179.9
     - +70.1
     - +70.1
   * - Panel to spine
     - setup
     - +198.6
     - +199.5
     - +585.1
     - +585.4
   * - Panel to spine
     - hold
     - +77.5
     - +77.3
     - +35.9
     - +36.0

The views and the flat figures both come from run ``handoff-eco``, the flat
figures from its flat timing reports. The smallest hold slack at the panel
boundary is 36.0 ps, from panel to spine at FF, with the 8 ps of hold
uncertainty already counted. For release 1.2 the budgets file gives +174.0
and +70.0 ps of hold into the panels at SS and FF, and +77.5 and +37.9 ps out
of them (run ``make-signoff-6``). The comparison with flat timing was not
repeated for release 1.2; its flat check finds +5.2 ps of hold at FF over the
whole design.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the routed
databases in ``build/panel`` and ``build/expander`` and the flat timing logs of
the same netlists. ``HANDOFF_PANEL``, ``HANDOFF_TOP`` and ``HANDOFF_FLAT`` name
other sources. The target reads the databases as they stand and rebuilds none
of them. The folder's ``README.rst`` lists every file with its size, checksum
and source, and the commit it was written at.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Use in chip integration
   * - GDS
     - ``gds/expander.gds`` with the eight panels merged, ``gds/panel.gds``
     - Merged into the chip's layout. The SRAMs are empty cells (see below).
   * - LEF
     - ``lef/expander.lef``, ``lef/panel.lef``
     - Abstracts for placing and routing the chip. Signal pins on M4 at the
       west and east edges, supply pins on M9, M1 to M9 blocked.
   * - Liberty
     - ``lib/expander_ss.lib``, ``_tt``, ``_ff``, and the same for the panel
     - Timing of the block in the chip, one file a corner, in ``func`` mode.
       The panel's views are the ones that the top was closed with.
   * - Netlist
     - ``netlist/expander.v``, ``netlist/panel.v``
     - Verilog with the scan chains stitched. The top instances
       the panel eight times. For LVS, gate simulation and flat timing.
   * - SPEF
     - ``spef/expander_ss.spef`` and the other corners, the same for the panel
     - Parasitics for flat timing of the block inside the chip, the panel's
       read once for each instance with its instance path. The kit has one set
       of extraction rules, so the three files of a level are one extraction.
   * - SDC
     - ``sdc/expander_func.sdc``, ``sdc/expander_shift.sdc``, and the same for
       the panel
     - The block's constraints of each mode, written out on the routed
       database. Unlike the sources, they read no other script, and they name
       the register that each port delay counts from.
   * - Budgets
     - ``budgets/panel_budgets_func.sdc``, ``_shift.sdc``,
       ``budgets/panel_budgets.rst``
     - The split of the period at the panel boundary, the panel's clock
       insertion at each corner and the top's side of the boundary.
   * - Flat timing
     - ``timing/flat_func_SS.rpt``, ``_FF``, and the same for ``shift``
     - Setup and hold across both levels at the slow and fast corner, with the
       worst crossings between spine and panels and the worst paths of each
       clock.

Known limits
------------

* The SRAMs are the kit's abstract ``fakeram7`` macros. Their Liberty is
  typical only and is timed with a 10% derate, their power is an estimate, and
  the GDS holds no layout for them.
* The Liberty views model ``func`` mode. Test mode is timed from the SDC,
  netlists and SPEFs.
* The expander's Liberty view leaves out the timing exceptions that name an
  end point. In this block they bound the register port's crossing between the
  two clocks, which the block's own sign-off checks.
* Figures marked as estimates in the design plan stand until the first layout
  replaces them.
* The 17 scan chains are stitched after placement, without compression.

Verification status
-------------------

Release 1.2 is the design handed off. Its sources are commit ``c44a177``, and
run ``make-signoff-6`` built both levels from them in a clean checkout, signed
them off and passed the release bars (``runs/make_signoff.rst``). The figures
below come from that run unless another is named. The three faults it mends,
and the runs that show them, are recorded in ``runs/release_1.2.rst``.

RTL freeze was declared at commit ``f7ddbee``, and the outlines fixed then are
the panel die of 97.362 x 97.200 um (9,463.6 um2, core 95.202 x 95.040 um) and
the top die of 428.976 x 223.560 um (95,902 um2, 1.92:1). Both are locked as
die-area goals and kept by release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Target
     - Limit
     - Release 1.2 (make-signoff-6)
   * - Power at the workload run
     - 8.0 mW a panel, 70.0 mW the block
     - 3.41 mW a panel, 31.48 mW the block (estimates: typical-only SRAM
       views, zero-delay activity)
   * - Power at full rate, over the workload run's steady traffic
     - the same goals (stated for the whole run)
     - missed: 13.62 mW a panel, 114.6 mW the block, listed in
       ``signoff/pending``
   * - core_clk at SS, 0.63 V, 100 C
     - 1.0 GHz
     - sign-off: panel +30.3 ps setup, +9.3 ps hold; top +110.7 ps,
       +5.0 ps; flat +22.9 ps setup (SS), +5.2 ps hold (FF)
   * - reg_clk
     - 200 MHz
     - met (flat, both modes)
   * - Scan shift
     - 100 MHz
     - flat in ``shift``: setup +826.0 ps, hold +5.2 ps
   * - Throughput
     - 64 cycles a vector
     - 64 (``FIGURE cycles_per_vector``)
   * - A vector taken in full leaves
     - 250 cycles from its last beam, and 64 more for each vector ahead
     - 226 cycles with one vector ahead, 384 with four (``open_vector``)
   * - Output-bank read to block output
     - 5 cycles
     - 4 cycles for the first weight of a word, 5 for the second
       (``make check-latency``)
   * - Insertion delay, flat
     - 595 ps
     - 433.6 ps at SS, 334.1 at TT, 278.4 at FF
   * - Skew, flat across both levels
     - 100 ps
     - 87.8 ps at SS, 67.7 at TT, 57.4 at FF
   * - SLVT share
     - 28% per level
     - panel 10.2%, top 9.6% (final netlists)
   * - Static IR drop
     - 1.0% panel, 2.0% top, 3% together
     - at the workload: 0.13, 0.29, 0.41%; with the specification's SRAM estimates
       added: 0.29, 0.82, 1.10%; at full rate 0.18, 0.97, 1.15% (panel, top, together)
   * - Cells
     - about 26,000 a panel, 14,000 top
     - 23,479 a panel placed, top 12,355 placed, 200,187 over both
       levels against about 222,000 (``doc/plan.rst``, Measured sizes)

What is closed: the specification with the rounding rule, the SRAM clock gating
and the bound on a complete vector's exit, the reference model and the
self-checking bench (twelve runs, 64 cycles a vector), coverage of 99.8% of
lines and 97.5% of branches in the panel and 99.1% and 97.3% at the top, mutants
(47 of 50 caught in the panel and 48 of 50 at the top, ``runs/mutants.rst``),
the RTL of both levels with LANES = 5, the bench's twelve runs with the panels
at LANES = 3 and 4 (``make check-lanes``, run ``lanes-1``), constraints for both modes, scan in both
levels with a shift simulation through every chain, both levels through
routing, GDS and whole sign-off, the top's own clock trunk and power grid, the
drop on the basis of the specification's SRAM estimates, the hand-off views,
and the project's flat timing, clock, latency, four-state, floorplan, Vt,
summed IR and port rule checks.

What is open: one row of ``signoff/pending``. At full rate, over the steady
traffic of the workload run (31 vectors, one in 64 cycles), a panel draws
13.62 mW against the goal of 8.0 mW and the block 114.6 mW against 70.0 mW
(run ``make-signoff-6``, ``runs/power.rst`` for the cause). The SRAMs are gated
as planned, and the rest is the datapath, which switches in every cycle at full
rate. The goals are stated for the whole workload run, and are met there. The
miss is listed against ``panel_traffic``, the variant that measures it, which
therefore ends SIGNOFF OPEN (27 passed, goals open). The top's variant runs
only power and drop, so its figure is not judged by sign-off.

What was not checked in full, or is weak:

* Equivalence of the panel is not a full proof register by register. Sign-off's
  ``rtl`` check notes that 501 of 12,799 of the panel's compare points rest on
  20,000 random cycles. The project's own equivalence run (``make
  equiv-panel``) proves the synthesized netlist equal to its RTL at the
  panel's outputs and SRAM pins, with ``scan_en`` held at 0 and the registers
  left unpaired, and sign-off's ``equiv`` check proves the final netlist equal
  to the synthesized one.
* The power figures are estimates: the SRAMs have typical-only views and the
  activity comes from a zero-delay simulation of the workload run. The whole
  run's figure is mostly register setup, with the datapath idle.
* The sign-off's DRC reads a sample of the windows of each die, so no figure
  of coverage can be given.
* The mutant survivors (8, 105 and 108 in the panel, 17 and 19 at the top) were argued, not proved, equivalent
  (``runs/mutants.rst``).
* ``scan_shift`` fails on release 1.1 through the design's own assertion, and
  only the output buffer's check was provoked, so the arming half of that mend
  is shown only not to fire (``runs/release_1.2.rst``).
* Both levels are below the planned cell counts, for the reasons that
  ``doc/plan.rst`` gives under Measured sizes.
* The interface's rules for input ready and register access times are checked
  only over the bench runs, at the rated clocks (``make check-port-rules``, run
  ``port-rules-1``), and derived from the RTL in ``doc/plan.rst`` (Beam buffer
  and credits, Register crossing), not proved. The limits on clock frequencies
  and reset pulses, and the acknowledge that can follow a core reset, are
  derived only: the bench runs neither slower clocks nor the shortest pulses.
  So are the plan's figures at the partition interface (the lag of
  ``bank_ready``, the return of an abort's credit).
* LANES = 3 and 4 are checked for function only, by the bench's runs in the
  project's simulator (``make check-lanes``): no synthesis, layout, timing,
  coverage or mutant run was made at those counts, and LANES = 3 gives 86
  cycles a vector, short of the specified 64.

Building and checking
---------------------

The flow needs the installed ASAP7 kit (``$FLOW_HOME/platforms/asap7``), the
synthesis, layout, simulation and equivalence tools listed in
``tools/README.rst`` with their versions, OpenROAD, Verilator, Icarus Verilog,
Python 3 and the ``signoff`` command, which is the project's sign-off. Make
``build/`` a link to a roomy folder if you like. Every result is rebuilt from
the committed files, and stages rerun only when the content of their inputs
changes.

============================  ====================================================
Folder                        Contents
============================  ====================================================
``rtl/``                      SystemVerilog, one module per file (``files.f``)
``tb/``, ``tests/cases/``     the testbench and its generated data
``tests/latency/``, others    the project's own self-checking benches
``model/``                    bit-exact reference model, its tests, data generator
``constraints/``              SDC by level and mode (``func``, ``shift``)
``flow/``                     layout scripts by level and stage
``scripts/``                  own checks: floorplan, scan, flat timing and clock
``signoff/``                  sign-off configuration, locked limits, pending list
``eco/``                      the ECOs of releases 1.0 and 1.1, outside the
                              build (``eco/README.rst``)
``mk/``                       make rules of the hand-off views
``runs/``                     table of runs and their records
``tools/``                    everything tied to the tools in use (its ``README.rst``)
============================  ====================================================

``make ci`` is the test command, and ``.ci/run`` installs what it needs and
calls it. Its 17 steps run in four chains side by side
(``scripts/ci_steps.sh``), each on cores of its own, so that no chain starves
another's proofs or simulations:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Chain
     - Cores
     - Steps, in order
   * - ``function_expander``
     - 5
     - the bench with mutants and coverage at the top (``signoff run --only
       lock,design,bench,mutants,coverage``)
   * - ``function_panel``
     - 4
     - the same at the panel
   * - ``sources``
     - 2
     - the model's unit tests, the latency and four-state checks, the bench's
       runs with the panels at LANES = 3 and 4 with its bad cases in
       ``tests/cases/lanes`` (``make check-lanes``), the traffic
       window of the full-rate variants with its bad cases in
       ``tests/cases/traffic_window`` (``make check-traffic-window``), and the
       register accesses of the workload run in both simulators with the bad
       case in ``tests/cases/reg_access`` (``make check-reg-access``), and the
       input ready and register access times of every bench run against the
       interface rules, which must fail at bounds one cycle tighter (``make
       check-port-rules``)
   * - ``layout``
     - 4
     - synthesis and placement of the panel, the floorplan check,
       equivalence of the placed panel netlist with the RTL, ``signoff run
       --early`` on the placed panel, the panel's views, synthesis of the top
       and ``signoff run --early`` on it

The mutant runs prove many mutants at once, and a proof still open after about
a minute leaves a survivor, so the cores are pinned and never oversubscribed. On
a machine with fewer than 15 cores the chains run one after another, and each
sign-off and simulation step then has every core. The layout steps keep their
four threads, because placement and the views are repeated exactly only at a
fixed thread count. No two chains share a build or sign-off folder, which is why the
early runs write to ``build/signoff/panel_early`` and
``build/signoff/expander_early``. Each step's log is in ``build/ci``. A step
that fails, or leaves no result, is counted as failed, and the run ends with a
line ``N passed, N failed``.

``make signoff`` builds both levels from a clean checkout to GDS and runs the
whole sign-off of ``panel``, its drop variant ``panel_ir`` and ``expander``, the
power and drop checks of ``expander_ir``, the traffic window, register
access and port rule checks, the whole sign-off of the full-rate variant ``panel_traffic`` and
the power and drop checks of ``expander_traffic``. It then runs the project's
own checks (flat timing, flat clock, scan shift, Vt share, summed IR drop on
both bases, latency, four-state, lane counts, floorplan of both levels, equivalence of the
panel) and writes the hand-off folder ``build/handoff`` (``make handoff``: GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, the panel's
budgets and the flat timing reports, listed under Hand-off views above).
``make release`` then runs the release bars on ``panel`` and ``expander``.

Other targets: ``make synth-panel``, ``place-panel``, ``clock-panel``,
``route-panel``, ``final-panel``, ``abstract-panel``, and the same stages of the
top (``...-expander``), ``check-floorplan-panel``, ``check-floorplan-expander``,
``check-flat-timing``, ``check-clock``, ``check-scan``, ``check-vt``,
``check-ir-total``, ``check-latency``, ``check-four-state``, ``check-lanes``,
``check-traffic-window``, ``check-reg-access``, ``check-port-rules``,
``equiv-panel``,
``equiv-placed-panel``, ``handoff``, ``release``, and the pictures
``picture-panel``, ``picture-expander`` (placed), ``picture-routed-panel``,
``picture-routed-expander`` and ``picture-floorplan-expander`` (routed). The
ECO targets of releases 1.0 and 1.1 run at commit ``bb436f2``
(``eco/README.rst``).

Layout pictures
~~~~~~~~~~~~~~~

``doc/images/expander_placed.png`` shows the placed top level (run
``column-captures``), with the spine's units coloured, and
``doc/images/panel_placed.png`` a placed panel, both from ``make
picture-expander picture-panel`` (``scripts/layout_picture.tcl``) on the
layouts of release 1.0. The routed layouts of release 1.2, with every metal and
the supply straps, are in ``doc/images/expander_routed.png`` (the top, each
panel drawn by its abstract under the M6 to M9 grid) and
``doc/images/panel_routed.png``, from run ``make-signoff-6`` (``make
picture-routed-expander picture-routed-panel``, ``scripts/routed_picture.tcl``).
``doc/images/expander_floorplan.png``, in the README, draws the same routed top
at 480 pixels so that its floorplan reads: the panels by their abstracts with
their names, the spine's units coloured as in the placed picture (each cell
takes the unit of its fence in the placed design), the pin groups marked on the
die edges, and the wiring dimmed (``make picture-floorplan-expander``,
``scripts/floorplan_picture.tcl``).
