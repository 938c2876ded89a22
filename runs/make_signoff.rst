make signoff from a clean checkout
==================================

Each run below is ``make signoff THREADS=4`` in a fresh clone of the named
commit, with ``build/`` a link to an empty folder under ``/var/cache``. It
rebuilds both levels from the RTL to GDS, runs the whole sign-off of each
configuration with ``--record``, and then the project's own checks.

Run at ``f9cd44c`` (frozen design only)
---------------------------------------

Wall time 87 min 15 s (20:01 to 21:28), most of it the two sign-off runs. Both
levels passed their whole sign-off, and every own check passed except the
floorplan check of the top, which stopped the run::

    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    Flat timing at SS in mode func: no negative slack
    Flat timing at FF in mode func: no negative slack
    Flat timing at SS in mode shift: no negative slack
    Flat timing at FF in mode shift: no negative slack
    Clock check at SS: insertion and skew within the limits
    scan shift: PASS                      (panel and expander)
    All floorplan checks of panel passed
    FAIL spine_units          column2 cells centred at 0.49, outside 0.64 to 0.72

The floorplan check takes the flow's settings from the plain ``set`` commands
of its scripts. Commit ``f9cd44c`` had added the column captures to the spine
stretches in a loop, so the check saw column 2's stretch with an empty pattern,
which matches every cell of the top (centre 0.49). The placement itself was
right. Commit ``4138699`` writes the capture patterns into the stretch list by
bit ranges; floorplan and placement came out byte-identical, and the check then
passed (``4 units in data-flow order along the spine``). The run was repeated
at a later commit, below.

Figures of this run, which the repeated run must match:

.. list-table::
   :header-rows: 1

   * - Figure
     - Panel
     - Top
   * - Setup slack (SS)
     - +23.9 ps
     - +146.6 ps (panels by their views)
   * - Hold slack (FF)
     - +9.4 ps
     - +9.7 ps
   * - Clock latency, skew (own registers, SS)
     - 142.0 ps, 13.1 ps
     - 404.2 ps, 14.4 ps
   * - Static IR drop
     - 0.69% (4.8 mV)
     - 1.20% (8.4 mV)
   * - Power (workload)
     - 16.8 mW
     - 138.3 mW
   * - Placed cells
     - 23,238
     - 11,861
   * - DRC windows checked
     - 36 of 100, no violation
     - 198 of 989, no violation
   * - Flat across both levels: setup (SS) / hold (FF)
     - \-
     - +17.8 ps / +7.7 ps
   * - Flat insertion / skew (SS)
     - \-
     - 423.7 ps / 85.7 ps

Run at ``f86c364``, finished at ``002b1ea`` (frozen design and ECO)
-------------------------------------------------------------------

``make signoff`` from a clean clone of ``f86c364`` (22:06) rebuilt both levels,
made the ECO on both and ran ``SIGNOFF PASS panel_eco``. It then stopped at the
top ECO's sign-off::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL expander_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The top's ECO stage needed no repair and wrote the closed top's DEF
byte-identical, and sign-off does not compare a layout with an identical start.
Commit ``002b1ea`` took the ``[frozen]`` table out of
``signoff/expander_eco.toml`` and added ``make check-eco-top-frozen``
(``scripts/check_top_frozen.py``), which compares outline, pins with their order
and the panels' placement of the two DEFs. The clone was brought to ``002b1ea``
(configuration, make rules and that script only) and the rest of ``make
signoff`` ran in the same build by hand, in the Makefile's order: the whole
sign-off of ``expander_eco``, ``panel`` and ``expander`` with ``--record``, the
own checks of both designs and ``make handoff``. No layout was rebuilt. Earlier,
at ``4b46549``, a first try of this run had stopped before any sign-off at a
wrong file name among the top ECO's inputs (fixed in ``f86c364``).

The final DEFs of this build are byte-identical to those of ``make-signoff-1``
(frozen levels) and of the trial builds of the ECO (ECO levels, with their
netlists and the panel's views), compared by sum. The GDS files were not
compared, since each stream carries the time it was written.

    SIGNOFF PASS panel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    IR drop: top 1.20% + panel 0.69% = 1.89%, within the limit of 3.0%     (ECO and frozen)
    ECO AREA PASS
    TOP FROZEN PASS
    scan shift: PASS                                                    (both designs, both levels)
    LATENCY PASS, FOUR-STATE PASS                                       (frozen and patched RTL)
    All floorplan checks of panel passed
    All floorplan checks of expander passed

The four sign-off runs took 18, 34, 19 and 38 minutes (panel ECO, top ECO, panel,
top), and the build before them 6 (22:06 to 22:12). Its figures, which
``runs/signoff.csv`` now holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Panel ECO
     - Top ECO
     - Panel
     - Top
   * - Setup slack (SS)
     - +23.9 ps
     - +146.6 ps
     - +23.9 ps
     - +146.6 ps
   * - Hold slack (FF)
     - +9.4 ps
     - +9.7 ps
     - +9.4 ps
     - +9.7 ps
   * - Static IR drop
     - 0.69%
     - 1.20%
     - 0.69%
     - 1.20%
   * - Power (workload)
     - 16.78 mW
     - 138.4 mW
     - 16.78 mW
     - 138.3 mW
   * - Placed cells
     - 23,452
     - 11,861
     - 23,238
     - 11,861
   * - Cell area
     - 3,725.7 um2
     - 1,675.3 um2
     - 3,699.5 um2
     - 1,675.3 um2

The own checks on the ECO layouts, next to the frozen ones, are in
``eco_top.rst``. ``make handoff`` then wrote the hand-off folder; apart from
the two GDS streams, its 27 files are byte-identical to those of run
``handoff-eco``, from which ``doc/integration.rst`` takes its figures.


Run at ``a1878eb`` (make-signoff-3), and release 1.0
----------------------------------------------------

``make signoff THREADS=4`` from a fresh clone of ``a1878eb``, with ``build/`` a
link to an empty folder under ``/var/cache``, ran through without a stop: from
01:14 to 03:34 on 2026-12-21, 2 h 19 min 27 s. It rebuilt both levels to GDS,
made the ECO on both, ran the four whole sign-offs with ``--record``, every own
check of the frozen and the ECO designs, and ``make handoff``. Its last lines of
each step::

    SIGNOFF PASS panel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    Flat timing at SS in mode func: no negative slack        (and FF, and mode shift at SS and FF;
                                                              frozen and ECO)
    Clock check at SS: insertion and skew within the limits  (and TT and FF; frozen and ECO)
    scan shift: PASS                                         (panel and top; frozen and ECO)
    SLVT share of panel: 10.0% (within the limit of 28%)     (ECO; frozen 10.1%)
    SLVT share of expander: 8.5% (within the limit of 28%)
    IR drop: top 1.20% + panel 0.69% = 1.89%, within the limit of 3.0%
    LATENCY PASS, FOUR-STATE PASS                            (frozen and patched RTL)
    All floorplan checks of panel passed
    All floorplan checks of expander passed
    ECO AREA PASS                                            (26.21 um2, 0.71%)
    TOP FROZEN PASS

``runs/signoff.csv``, which ``--record`` wrote anew, came out byte-identical to
the committed file from ``make-signoff-2``. The final DEFs of both levels, frozen
and ECO, the ECO panel's netlist, LEF and Liberty match those of
``make-signoff-2`` by sum, and so do the 27 files of the hand-off folder other
than the two GDS streams (which carry the time they were written) and its
README (which names the commit). Every figure of the table above therefore
stands for this run too, as do the before-and-after table of ``eco_top.rst`` and
the figures of ``doc/integration.rst`` (run ``handoff-eco``).

Flat figures of this run (``scripts/flat_timing.tcl``, ``scripts/clock_check.tcl``,
both netlists with their SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup WNS, func at SS
     - +17.8 ps
     - +17.8 ps
   * - Hold WNS, func at FF
     - +7.7 ps
     - +6.9 ps
   * - Setup and hold WNS, shift at SS
     - +816.5 ps, +22.6 ps
     - +816.5 ps, +22.6 ps
   * - core_clk insertion, skew at SS
     - 423.7 ps, 85.7 ps
     - 423.7 ps, 85.4 ps
   * - core_clk insertion, skew at TT / FF
     - 323.1 / 268.5 ps, 61.8 / 50.8 ps
     - 323.1 / 268.5 ps, 61.7 / 50.8 ps

Release 1.0
~~~~~~~~~~~

``make release`` then ran ``signoff run --release`` on the two ECO
configurations, which are the design handed off, in the same build (outputs in
``build/release/``)::

    SIGNOFF PASS panel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS expander_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 59 min 23 s (03:34 to 04:33), about 21.5 minutes for the panel and 37.5
for the top. DRC ran on 36 of the panel's 100 windows and 198 of the top's 989,
with no violation. The release run adds the ``record`` check, which compares the
main figures with ``runs/signoff.csv`` (15 figures of the panel and 16 of the top,
all within its 2%), and nothing may be open: the pending list is empty. The frozen configurations were not run with ``--release``, since the
frozen panel is superseded by the ECO in all eight instances. The console output
of both release runs is in ``release_1.0/``. Release 1.0 is
commit ``a1878eb``: its sources, with the records of this run committed after it.

Run at ``c299aaa`` (make-signoff-4), release 1.1
------------------------------------------------

A first run at ``4d9fdf0`` was stopped after seven minutes, in the panel's
first sign-off, when the development build showed that the top's drop variant
counted its panels at 0 mW (``power_eco.rst``). ``c299aaa`` runs the panel's
variant whole and checks the panels' power at the top, and the run was started
again from a fresh clone. Wall time 207 min 54 s (09:04 to 12:32).

The clone had no copy of the locked files beside it when the run started, so
the ``lock`` check of ``panel_power_eco`` and ``panel_power_eco_ir`` had nothing
to compare and was not applicable. The copy was put in place
during the second of those runs, and every later run compared the lock and
passed it. Both panel runs compared it later, in run ``release-1.1`` below.

The build and both ECOs took 8 minutes. Release 1.1 came first::

    SIGNOFF PASS panel_power_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS panel_power_eco_ir: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_power_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL expander_power_eco_ir (not signed off): 2 passed; not run: ...

with its own checks::

    panel/6_final.def: OK                 (and the other three DEFs of release 1.0)
    changed cell area 1.66 um2, 0.04% of the frozen cell area, limit under 2%
    whole DEF: byte-identical             (top against release 1.0)
    SRAM clock pins: every pin within 5.0 ps of the reference at SS, TT, FF, every enable meets setup at SS, every input meets hold at FF
    Flat timing at SS in mode func: no negative slack      (setup +17.8 ps, hold +22.6 ps)
    Flat timing at FF in mode func: no negative slack      (setup +326.8 ps, hold +8.2 ps)
    Flat timing at SS in mode shift: no negative slack     (setup +816.5 ps)
    Flat timing at FF in mode shift: no negative slack     (hold +8.2 ps)
    Clock check at SS: insertion 423.8 ps, skew 85.4 ps; TT 323.0 and 61.5 ps; FF 269.4 and 51.2 ps
    scan shift: PASS                      (panel, 2 chains; expander, 17 chains)
    SLVT share of panel: 10.0%, of expander: 8.5%
    Panels at the top: 27.88 mW, against 8 x 3.485 = 27.88 mW
    IR drop: top 0.26% + panel 0.14% = 0.41%, within the limit of 3.0%
    Panels at the top: 91.88 mW, against 8 x 11.485 = 91.88 mW
    IR drop: top 0.82% + panel 0.29% = 1.11%, within the limit of 3.0%
    LATENCY PASS, FOUR-STATE PASS         (gated RTL)

and then wrote the hand-off folder from ``build/power/panel`` and
``build/power/expander``. The final DEFs of release 1.1 are byte-identical to
those of the development build (``power-eco-dev``), and every sign-off figure
of ``panel_power_eco`` matches that build's but the simulation time.

Release 1.0 and the frozen design followed:

::

    SIGNOFF PASS panel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of the frozen and the rounding ECO designs passed as in
``make-signoff-3``, now with ``make equiv-panel`` on the frozen panel too
(``Verdict: EQUIVALENT``). The four DEFs of release 1.0 matched
``make-signoff-3``'s sums, and ``runs/signoff.csv``, written anew by
``--record``, kept every row of release 1.0 and the frozen design as it was and
gained the rows of ``panel_power_eco``, ``panel_power_eco_ir`` and
``expander_power_eco``.

Release 1.1 (run release-1.1, at ``f075ced``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of ``make-signoff-4`` was lost with its machine before ``make
release`` had ended, so the release bars ran in a new build. A fresh clone of
``f075ced``, which differs from ``c299aaa`` only in records and documents, with
an empty build folder and the locked files beside it, ran (12:46 to 14:15)::

    make final-panel abstract-panel final-expander eco-panel eco-expander power-panel power-expander
    signoff run signoff/panel_power_eco.toml
    make release

The build and both ECOs took 8 minutes (12:46 to 12:54). The four final DEFs of
release 1.0 matched ``release_1.0/final_def.md5``, and the whole sign-off of
``panel_power_eco``, which the top's run reads for the panels' power and
verdict, passed with every figure equal to ``make-signoff-4``'s::

    SIGNOFF PASS panel_power_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This time the ``lock`` check had the locked files to compare and passed (3 of
3 items). ``make release`` then ran ``signoff run --release`` on the two
configurations of release 1.1 (outputs in ``build/release/``)::

    SIGNOFF PASS panel_power_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS expander_power_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 57 min 14 s (13:18:06 to 14:15:20), about 17 minutes for the panel and
40 for the top, 39 of them in DRC. The ``record`` check found the main figures
within 2% of ``runs/signoff.csv`` (15 figures of the panel and 16 of the top),
and nothing was open: the pending list is empty. Every figure printed equals
``make-signoff-4``'s: panel 3.4852 mW, setup +23.9 ps, hold +7.6 ps, cell area
3,727.4 um2; top 31.97 mW, setup +146.6 ps, hold +9.7 ps. DRC ran on 36 of the
panel's 100 windows and 198 of the top's 989, with no violation. ``frozen`` is
not applicable at the top, which has no ``[frozen]`` table (its DEF is
byte-identical to release 1.0's; ``make check-power-top-frozen`` stands in).

Last, the panel's drop variant ran whole once more in the same build (14:20 to
14:47), so that it too compares the locked files::

    SIGNOFF PASS panel_power_eco_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` passed (2 of 2 items), ``record`` within 2% of its 15 figures,
and power 11.485 mW a panel as in ``make-signoff-4``. The two panel runs whose
``lock`` check was not applicable in ``make-signoff-4`` have thus compared it
and passed, on the same layouts.

The console output of both release runs is in ``release_1.1/``, and
``release_1.1/final_def.md5`` holds the sums of the two final DEFs of release
1.1 from this build, written by ``md5sum`` in the build folder. Release 1.1 is
commit ``c299aaa``: its sources, with the records of ``make-signoff-4`` and of
this run committed after it.

Further DRC draws and the release bar with a pending row (in the build of release-1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC reads a random sample of windows, and ``--seed`` draws others.
In the same build, each run with its own ``--out`` and four cores, while other
runs shared the machine (run ``drc-draws``, 14:50 to 17:15)::

    signoff run signoff/panel_power_eco.toml --only drc --seed N -j 4      N = 2, 3, 4, 5, 6
    signoff run signoff/expander_power_eco.toml --only drc --seed N -j 4   N = 2, 3

Every draw passed with no violation (``PASS drc 3 of 3 items``): the panel's on
36 of its 100 windows each, with 21,561 to 22,684 markers in the 13 rules that
stock blocks break too, and the top's on 198 of its 989 windows each, with
134,867 and 140,294 markers in 16 such rules. With the release run's draws,
six of the panel and three of the top have passed. Sign-off does not say which
windows a draw takes, so how many distinct windows they cover is not known.

After ``signoff/pending`` gained its row for ``panel_power_eco_traffic``
(``power.rst``, Power at full rate), ``signoff run signoff/panel_power_eco.toml
--release`` ran again in this build (16:46 to 17:12) and passed as before::

    SIGNOFF PASS panel_power_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

so a row of another configuration does not open the release bar of release 1.1.

Run at ``b111e9e`` (make-signoff-5), with the testbench of ``d1b86c7``
----------------------------------------------------------------------

The testbench now samples the design's outputs and drives its inputs at the
falling clock edge, and it stops on missing case data (``testbench.rst``).
``make signoff`` also runs the full-rate variants and the checks of the
register accesses and of the traffic window. A fresh clone of ``b111e9e``,
with an empty build folder and the locked files beside it, ran ``make signoff``
from 19:30:26 to 23:30:47 (240 min 21 s) and then ``make release`` from
23:30:47 to 00:16:48 (46 min 1 s). The build and both ECOs took 8 minutes.

Release 1.1 first, then the full-rate variants::

    SIGNOFF PASS panel_power_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS panel_power_eco_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_power_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL expander_power_eco_ir (not signed off): 2 passed; not run: ...
    TRAFFIC WINDOW PASS                   (29664.5 to 31648.5 ns in both simulators and both variants)
    ACCESS CYCLES PASS                    (539 accesses in the same cycles)
    SIGNOFF OPEN panel_power_eco_traffic (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL expander_power_eco_traffic (not signed off): 2 passed; not run: ...

with the own checks of release 1.1::

    panel/6_final.def: OK                 (and the other three DEFs of release 1.0)
    changed cell area 1.66 um2, 0.04% of the frozen cell area, limit under 2%
    whole DEF: byte-identical             (top against release 1.0)
    SRAM clock pins: every pin within 5.0 ps of the reference at SS, TT, FF, every enable meets setup at SS, every input meets hold at FF
    Flat timing at SS in mode func: no negative slack      (setup +17.8 ps, hold +22.6 ps)
    Flat timing at FF in mode func: no negative slack      (setup +326.8 ps, hold +8.2 ps)
    Flat timing at SS in mode shift: no negative slack     (setup +816.5 ps)
    Flat timing at FF in mode shift: no negative slack     (hold +8.2 ps)
    Clock check at SS: insertion 423.8 ps, skew 85.4 ps; TT 323.0 and 61.5 ps; FF 269.4 and 51.2 ps
    scan shift: PASS                      (panel, 2 chains; expander, 17 chains)
    SLVT share of panel: 10.0%, of expander: 8.5%
    Panels at the top: 27.18 mW, against 8 x 3.398 = 27.18 mW
    IR drop: top 0.26% + panel 0.14% = 0.40%, within the limit of 3.0%
    Panels at the top: 91.18 mW, against 8 x 11.398 = 91.18 mW
    IR drop: top 0.81% + panel 0.29% = 1.10%, within the limit of 3.0%
    LATENCY PASS, FOUR-STATE PASS         (gated RTL)

Release 1.0 and the frozen design followed, each with the own checks of
``make-signoff-4``, now with ``make equiv-panel`` again ``Verdict:
EQUIVALENT``::

    SIGNOFF PASS panel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    IR drop: top 1.19% + panel 0.69% = 1.88%, within the limit of 3.0%     (frozen and release 1.0)
    changed cell area 26.21 um2, 0.71% of the frozen cell area, limit under 2%
    All floorplan checks of panel passed, All floorplan checks of expander passed

This time every configuration compared the locked files (``lock`` passed, 2 of
2 items). Then ``make release`` in the same build::

    SIGNOFF PASS panel_power_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS expander_power_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` passed on 15 figures of the panel and 16 of the top against the
``runs/signoff.csv`` that this run had written, and nothing open: the one
pending row belongs to the traffic variant. The console output of both release runs is in
``make_signoff_5/``.

Against ``make-signoff-4``:

* All six final DEFs are byte-identical (``md5sum`` in the build folder against
  ``release_1.0/final_def.md5`` and ``release_1.1/final_def.md5``).
* Every slack of every configuration, the flat timing and clock figures, the
  SRAM clock comparison (-4.6 to +2.2 ps), the SLVT shares and both ECO areas
  are equal.
* Power and drop moved, because sign-off's panel runs now simulate the same
  register setup as the top's, 2,695 ns longer than before. A panel of release
  1.1 comes to 3.398 mW (3.485 before) and the block to 31.271 mW (31.970), the
  summed drop at the workload to 0.40% (0.41%) and on the estimate basis to
  1.10% (1.11%). The full-rate figures are equal but for 0.2 uW at the top.
  ``testbench.rst`` gives every figure that the bench moved and the cause.
* ``runs/signoff.csv``, written anew by ``--record``, changed only in the
  seven power figures of the whole runs.
* DRC ran on 36 of the panel's 100 windows and 198 of the top's 989 in each
  run, with no violation.

Run at ``c44a177`` (make-signoff-6), release 1.2
------------------------------------------------

``make signoff THREADS=4`` in a fresh clone of ``c44a177``, with ``build/`` a
link to an empty folder under ``/var/cache`` and the locked files beside the
clone, ran through without a stop from 16:27:26 to 17:23:35 on 2026-12-22
(56 min 9 s). It built both levels of release 1.2 from the RTL to GDS, ran the
six configurations and the project's own checks, and wrote the hand-off folder.
The final DEFs of both levels equal those of the development build
(``release_1.2.rst``) by md5. Its last lines of each step::

    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS panel_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL expander_ir (not signed off): 2 passed; not run: ...     (power and ir, by design)
    TRAFFIC WINDOW PASS
    ACCESS CYCLES PASS
    SIGNOFF OPEN panel_traffic (not signed off): 27 passed; open: goals; ...
    SIGNOFF PARTIAL expander_traffic (not signed off): 2 passed; not run: ...
    Flat timing at SS in mode func: no negative slack        (and FF, and mode shift at SS and FF)
    Clock check at SS: insertion and skew within the limits  (and TT and FF)
    scan shift: PASS                                         (panel, 2 chains; expander, 17 chains)
    SLVT share of panel: 10.2% (within the limit of 28%)
    SLVT share of expander: 9.6% (within the limit of 28%)
    Panels at the top: 27.31 mW, against 8 x 3.414 = 27.31 mW
    IR drop: top 0.29% + panel 0.13% = 0.41%, within the limit of 3.0%
    Panels at the top: 91.31 mW, against 8 x 11.414 = 91.31 mW
    IR drop: top 0.82% + panel 0.29% = 1.10%, within the limit of 3.0%
    LATENCY PASS, FOUR-STATE PASS
    All floorplan checks of panel passed
    All floorplan checks of expander passed
    Verdict: EQUIVALENT                                      (make equiv-panel)
    handoff_manifest: 29 files at commit c44a177

The run took a quarter of ``make-signoff-5``'s four hours, since it builds and
signs off one design instead of three. ``runs/signoff.csv`` was written anew by
``--record``: the rows of ``panel`` and ``expander`` now hold release 1.2, and
``panel_ir`` and ``panel_traffic`` are new. The rows of the ECO configurations
are those of ``make-signoff-5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Panel
     - Top
   * - Setup slack, SS (sign-off)
     - +30.3 ps
     - +110.7 ps
   * - Hold slack, FF (sign-off)
     - +9.3 ps
     - +5.0 ps
   * - Power at the workload run
     - 3.41 mW
     - 31.48 mW
   * - Power at full rate (traffic variants)
     - 13.62 mW (goal 8.0, open)
     - 114.6 mW
   * - IR drop: workload, estimates, full rate
     - 0.13%, 0.29%, 0.18%
     - 0.29%, 0.82%, 0.97%
   * - Placed cells, utilization
     - 23,479, 55.5%
     - 12,355
   * - Mutants caught (all modules, control)
     - 29 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - Coverage (lines, branches)
     - 99.8%, 97.5%
     - 99.1%, 97.3%

Flat, both netlists with their SPEF: setup +22.9 ps at SS and hold +5.2 ps at
FF in mode ``func``, setup +826.0 ps and hold +5.2 ps in ``shift``; ``core_clk``
insertion 433.6, 334.1 and 278.4 ps and skew 87.8, 67.7 and 57.4 ps at SS, TT
and FF. The last complete vector of ``open_vector`` left 226 cycles after its
last beam with one vector ahead and 384 with four, in every bench run of the
sign-off.

Against release 1.1 (``make-signoff-5``) the panel gains 6.4 ps of setup and
1.7 ps of hold, and the top loses 35.9 ps of setup and 4.7 ps of hold, which
stays positive with the 8 ps of hold uncertainty counted. The flat skew at SS
rose from 85.4 to 87.8 ps. Its early end is now the clock pin of beam bank 1 in
``u_panel7``, whose gate takes its clock from a net near the root of the
panel's tree (``clknet_1_0__f_core_clk``). Workload power rose from 3.40 to 3.41 mW a panel and from 31.27 to
31.48 mW for the block, and the full-rate panel fell from 13.69 to 13.62 mW.

Release 1.2
~~~~~~~~~~~

``make release`` then ran ``signoff run --release`` on ``panel`` and
``expander`` in the same build, from 17:28 to 17:51 (23 min 18 s)::

    SIGNOFF PASS panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS expander: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared 15 figures of the panel and 16 of the top with
the rows that ``make signoff`` had just written, all within its 2%, and
nothing was open for either configuration. The console output of both runs is
in ``release_1.2/``, with the md5 sums of the two final DEFs. Release 1.2 is
commit ``c44a177``: its sources, with the records of this run committed after
it.

Run at ``90dbe8c`` (make-signoff-7), release 1.2 with the port rule check
-------------------------------------------------------------------------

The commits after ``c44a177`` change the documents, add ``make
check-port-rules`` and call it from ``make signoff``; RTL, constraints and flow
are those of release 1.2. ``make signoff THREADS=4`` in a fresh clone of
``90dbe8c``, with ``build/`` a link to an empty folder under ``/var/cache`` and
the locked files beside the clone, ran from 20:59:47 to 21:54:27 on 2026-12-22
(54 min 40 s), and ``make release`` after it to 22:18:47 (24 min 20 s), both
ending with exit status 0::

    SIGNOFF PASS panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS panel_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS expander: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL expander_ir (not signed off): 2 passed; ...        (power and ir, by design)
    TRAFFIC WINDOW PASS
    ACCESS CYCLES PASS
    PORT RULES PASS
    SIGNOFF OPEN panel_traffic (not signed off): 27 passed; open: goals; ...
    SIGNOFF PARTIAL expander_traffic (not signed off): 2 passed; ...
    Flat timing at SS in mode func: no negative slack        (and FF, and mode shift at SS and FF)
    scan shift: PASS                                         (panel and expander)
    SLVT share of panel: 10.2%, of expander: 9.6%
    IR drop: top 0.29% + panel 0.13% = 0.41%; top 0.82% + panel 0.29% = 1.10%
    LATENCY PASS, FOUR-STATE PASS, both floorplan checks, equiv-panel EQUIVALENT
    handoff_manifest: 29 files at commit 90dbe8c
    SIGNOFF PASS panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (make release)
    SIGNOFF PASS expander: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (make release)

The final DEFs of both levels have the md5 sums of ``make-signoff-6``
(``release_1.2/final_def.md5``), ``runs/signoff.csv`` written anew by
``--record`` is byte for byte the committed one, the release's ``record`` check
compared 15 and 16 figures within 2%, and the flat timing gave the same +22.9 ps
of setup at SS and +5.2 ps of hold at FF. The figures of ``make-signoff-6``
therefore stand for this commit too.
