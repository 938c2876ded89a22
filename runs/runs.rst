Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% early and late derates and 30 ps of setup uncertainty, on
placement-based parasitics and ideal clocks until the clock tree is built, and
on extracted parasitics after routing; hold needs the clock tree and is not
measured before it. Before routing the overflow column gives the router's
estimate after placement. Records of the runs are beside this table, and
``mutants.rst`` records the answers to surviving mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - synth-panel-l4
     - ``4988ec4``
     - panel
     - synthesis
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - 19,066 / 4,060 um2
     - `lanes.rst`_
   * - place-panel-l4
     - ``4988ec4``
     - panel
     - global placement
     - +34.9
     - 0
     - n/a
     - none, peak 103%
     - n/a
     - 19,550, 50.1%
     - `lanes.rst`_
   * - place-panel-l5
     - ``f9d1dca``
     - panel
     - global placement
     - +38.2
     - 0
     - n/a
     - none, peak 94%
     - n/a
     - 22,103, 50.1%
     - `lanes.rst`_
   * - place-expander-first
     - ``f9d1dca``
     - expander
     - global placement, no repair
     - -64.6
     - -501.9
     - n/a
     - none, peak 112%
     - n/a
     - 7,781, 81.3%
     - `placement.rst`_
   * - place-panel-scan
     - ``a5c9df4``
     - panel
     - placement with scan and repair
     - +41.0
     - 0
     - n/a
     - none, peak 97%
     - n/a
     - 22,481, 53.7%
     - `placement.rst`_
   * - place-expander-scan
     - ``a5c9df4``
     - expander
     - placement with scan and repair
     - +68.1
     - 0
     - n/a
     - none, peak 111%
     - n/a
     - 8,407, 81.6%
     - `placement.rst`_
   * - place-expander-spine
     - ``28dbe97``
     - expander
     - placement with scan, repair and unit regions
     - +101.3
     - 0
     - n/a
     - none, peak 116%
     - n/a
     - 8,085, 81.5%
     - `placement.rst`_

   * - final-panel
     - ``276395d``
     - panel
     - routed, GDS
     - +17.8 (extracted)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 23,238, 55.3%
     - `panel_route.rst`_
   * - signoff-panel
     - ``0df159e``, again at ``8ac895c``
     - panel
     - whole sign-off, SIGNOFF PASS
     - +23.9
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 23,238, 55.3%
     - `panel_route.rst`_
   * - final-expander
     - ``f4b9d2d``
     - expander
     - routed, GDS
     - +92.9 (extracted)
     - 0
     - +7.2 (FF)
     - 0
     - 0 on routed wires
     - 11,754, 81.5%
     - `top_route.rst`_
   * - signoff-expander
     - ``8ac895c``
     - expander
     - whole sign-off, SIGNOFF PASS
     - +96.5
     - 0
     - +6.7
     - 0
     - 0 (sampled windows)
     - 11,754, 81.9%
     - `top_route.rst`_
   * - flat-timing
     - ``f4b9d2d``
     - both levels, flat
     - flat timing and clock checks
     - +17.8
     - 0
     - +7.1 (FF)
     - n/a
     - n/a
     - insertion 416.3 ps, skew 81.2 ps
     - `top_route.rst`_
   * - grid-halo
     - ``9f62744``
     - expander
     - routed, GDS
     - +93.4 (extracted)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router markers (72 before)
     - 3,293 repair buffers
     - `top_closure.rst`_
   * - column-captures
     - ``f9cd44c``
     - expander
     - routed, GDS, flat checks
     - +138.5 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers
     - 11,861 placed; flat +17.8 / +7.7, skew 85.7 ps
     - `top_closure.rst`_
   * - make-signoff-1
     - ``f9cd44c``
     - both levels, clean checkout
     - SIGNOFF PASS panel and expander; floorplan check failed
     - +23.9 / +146.6
     - 0
     - +9.4 / +9.7
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,238 and 11,861 placed
     - `make_signoff.rst`_
   * - panel-eco
     - ``d2d8894``
     - panel ECO
     - ECO script, whole sign-off (all but record)
     - +23.9
     - 0
     - +9.4 (FF)
     - 0
     - 0 (36 of 100 windows)
     - 23,452 placed, changed area 0.71%
     - `panel_eco.rst`_
   * - handoff-eco
     - ``f86c364``
     - both levels, ECO
     - make handoff on the ECO databases
     - +17.8 (flat)
     - 0
     - +6.9 (flat, FF)
     - n/a
     - n/a
     - 29 files of views
     - `eco_top.rst`_
   * - make-signoff-2
     - ``f86c364`` to ``002b1ea``
     - both levels and the ECO, clean build
     - SIGNOFF PASS panel_eco, expander_eco, panel, expander; own checks pass
     - +23.9 / +146.6
     - 0
     - +9.4 / +9.7
     - 0
     - 0 (sampled windows)
     - 23,452 and 11,861 placed
     - `make_signoff.rst`_
   * - make-signoff-3
     - ``a1878eb``
     - both levels and the ECO, clean checkout
     - one uninterrupted make signoff: SIGNOFF PASS panel_eco, expander_eco, panel, expander; own checks pass
     - +23.9 / +146.6
     - 0
     - +9.4 / +9.7
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,452 and 11,861 placed
     - `make_signoff.rst`_
   * - release-1.0
     - ``a1878eb``
     - panel and top ECO
     - signoff run --release in the build of make-signoff-3: SIGNOFF PASS panel_eco and expander_eco, 30 passed each, record within 2%
     - +23.9 / +146.6
     - 0
     - +9.4 / +9.7
     - 0
     - 0 (sampled windows)
     - 23,452 and 11,861 placed
     - `make_signoff.rst`_
   * - power-eco-dev
     - ``4d9fdf0`` and before
     - panel ECO (clock gating), top
     - gate cells chosen over eight routed attempts; whole sign-off of
       panel_power_eco failed only frozen (except names) and record, before
       both were fixed; drop variants first run with their power and ir alone
     - +23.9 / +146.6
     - 0
     - +7.6 / +9.7
     - 0
     - 0 (36 of 100 windows)
     - 23,462 placed, 10 cells added
     - `power_eco.rst`_
   * - make-signoff-4
     - ``c299aaa``
     - both levels, all six configurations
     - one uninterrupted make signoff: SIGNOFF PASS panel_power_eco,
       panel_power_eco_ir, expander_power_eco, panel_eco, expander_eco, panel,
       expander; own checks pass; 207 min 54 s
     - +23.9 / +146.6
     - 0
     - +7.6 / +9.7
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,462 and 11,861 placed
     - `make_signoff.rst`_, `power.rst`_
   * - release-1.1
     - ``f075ced``
     - panel and top, release 1.1
     - new build of both levels and both ECOs, whole sign-off of
       panel_power_eco, then make release: SIGNOFF PASS panel_power_eco and
       expander_power_eco with --release, 30 passed each, record within 2%
     - +23.9 / +146.6
     - 0
     - +7.6 / +9.7
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,462 and 11,861 placed
     - `make_signoff.rst`_
   * - power-traffic
     - ``f075ced`` build, configurations of ``c463dac``
     - panel and top, release 1.1
     - power over the workload run's steady traffic (31 vectors): panel
       13.69 mW, SIGNOFF FAIL panel_power_eco_traffic on its 8.0 mW goal,
       then SIGNOFF OPEN with the miss listed in signoff/pending; block
       114.9 mW (power and ir only)
     - +23.9 / n/a
     - 0
     - +7.6 / n/a
     - 0
     - 0 (36 of 100 windows)
     - 23,462 placed
     - `power.rst`_
   * - drc-draws
     - ``f075ced`` build
     - panel and top, release 1.1
     - sign-off DRC alone with seeds 2 to 6 (panel) and 2 and 3 (top): no
       violation in any draw; panel_power_eco --release again with the
       pending row in place: SIGNOFF PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (5 x 36 of 100 and 2 x 198 of 989 windows)
     - 23,462 and 11,861 placed
     - `make_signoff.rst`_
   * - ci-serial
     - ``f0de822``
     - both levels, CI
     - ``.ci/run`` from a clean clone, 20 steps one after another: 20
       passed, 0 failed in 19 min 3 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-chains
     - ``17f4a39``
     - both levels, CI
     - the same steps in four chains side by side on 15 cores: 20 passed,
       0 failed in 10 min 20 s, the same mutant survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-chains-2
     - ``51edb48``
     - both levels, CI
     - the same with the fallback for fewer cores: 20 passed, 0 failed in
       11 min 21 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-chains-3
     - ``b398ea8``
     - both levels, CI
     - the same script with the shortened README: 20 passed, 0 failed in
       11 min 34 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-chains-4
     - ``8a5c4d7``
     - both levels, CI
     - with the register-access step: 21 passed, 0 failed in 10 min 20 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-1.2
     - ``778d4ae``
     - both levels, CI
     - release 1.2, without the ECO steps: 15 passed, 0 failed in 7 min 14 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-port-rules
     - ``3fd42e9``
     - both levels, CI
     - with the port-rules step: 16 passed, 0 failed in 7 min 39 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - ci-lanes
     - ``55e7c5f``
     - both levels, CI
     - with the lanes step: 17 passed, 0 failed in 8 min 33 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ci.rst`_
   * - bench-race
     - ``6b98d0c``, ``d1b86c7``
     - bench, both simulators
     - register accesses of the workload run: 538 of 539 in other cycles
       before, all in the same cycles after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `testbench.rst`_
   * - bench-data
     - ``d1b86c7``
     - bench, both simulators
     - BENCH FAIL naming the file on a missing folder, a missing file and a
       short file
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `testbench.rst`_
   * - make-signoff-5
     - ``b111e9e``
     - both levels, all six configurations
     - one uninterrupted make signoff with the traffic variants, then make
       release: SIGNOFF PASS on all six, the release bars pass; DEFs
       byte-identical to make-signoff-4's; 240 min 21 s and 46 min 1 s
     - +23.9 / +146.6
     - 0
     - +7.6 / +9.7
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,462 and 11,861 placed
     - `make_signoff.rst`_, `testbench.rst`_
   * - faults-1.2
     - ``bb436f2``, ``c44a177``
     - bench, both simulators
     - open_vector, malformed and scan_shift fail on release 1.1's RTL and
       pass on the mended RTL; two mutants of the new RTL fail once
       open_vector gained a shared copy under writes and the ENABLE edge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release_1.2.rst`_
   * - layout-1.2
     - ``d71eb4a``
     - top
     - detailed route, stopped: west fence edge on column 0's bank pins
     - n/a
     - n/a
     - n/a
     - 0 (126% in the tightest area)
     - 75
     - 7,918 placed
     - `release_1.2.rst`_
   * - layout-1.2
     - ``be45d0f``
     - both levels
     - final, flat checks: panel +22.9 ps, top +112.1 ps in the flow's
       reports, flat +22.9 / +5.2 ps
     - +22.9 / +112.1
     - 0
     - +10.0 / +5.3
     - 0
     - 0
     - n/a
     - `release_1.2.rst`_
   * - make-signoff-6
     - ``c44a177``
     - both levels, release 1.2
     - make signoff from a clean clone, then make release: SIGNOFF PASS on
       panel, panel_ir and expander, panel_traffic OPEN on its pending row,
       own checks pass, release bars pass; 56 min 9 s and 23 min 18 s
     - +30.3 / +110.7
     - 0
     - +9.3 / +5.0
     - 0
     - 0 (36 of 100 and 198 of 989 windows)
     - 23,479 and 12,355 placed
     - `make_signoff.rst`_, `release_1.2.rst`_
   * - make-signoff-7
     - ``90dbe8c``
     - both levels, release 1.2
     - make signoff from a clean clone, then make release, with the port rule
       check: the verdicts, figures, final DEFs and records of make-signoff-6;
       54 min 40 s and 24 min 20 s
     - +30.3 / +110.7
     - 0
     - +9.3 / +5.0
     - 0
     - 0
     - 23,479 and 12,355 placed
     - `make_signoff.rst`_
   * - port-rules-1
     - ``ba0229c``
     - expander RTL, release 1.2
     - make check-port-rules over the twelve bench runs: ready high within 13
       cycles, register accesses 5 to 8 reg_clk cycles, PORT RULES PASS; fails
       at bounds one cycle tighter
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `port_rules.rst`_
   * - lanes-1
     - ``6bb5329``
     - expander RTL, panels at LANES = 3 and 4
     - make check-lanes: the twelve bench runs at each count, 24 of 24 BENCH
       PASS, 86 and 64 cycles a vector; fails 11 of 12 runs at LANES = 3 with
       line 221 of calibrate.sv emptied
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `lanes.rst`_
.. _release_1.2.rst: release_1.2.rst
.. _port_rules.rst: port_rules.rst
.. _lanes.rst: lanes.rst
.. _top_closure.rst: top_closure.rst
.. _make_signoff.rst: make_signoff.rst
.. _panel_eco.rst: panel_eco.rst
.. _eco_function.rst: eco_function.rst
.. _eco_top.rst: eco_top.rst
.. _placement.rst: placement.rst
.. _panel_route.rst: panel_route.rst
.. _top_route.rst: top_route.rst
.. _mutants.rst: mutants.rst
.. _power_eco.rst: power_eco.rst
.. _power.rst: power.rst
.. _ci.rst: ci.rst
.. _testbench.rst: testbench.rst
