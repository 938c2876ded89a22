CI rehearsals
=============

Each rehearsal is ``.ci/run`` in a fresh clone of the named commit, with an
empty ``HOME``, an empty build folder inside the clone and nothing else running
on the machine (15 cores, 47 GB). Times are wall-clock seconds from the step
lines of ``scripts/ci_steps.sh`` and from ``/usr/bin/time`` around
``.ci/run``.

Steps one after another (run ci-serial, at ``f0de822``)
--------------------------------------------------------

The 20 steps ran in order, each sign-off run with every core. The whole run
took 19 min 3 s and ended ``20 passed, 0 failed``. An earlier rehearsal of the
same script at ``c463dac`` took 28 minutes (679 s for the top's function run
alone), and the CI of that landing took 1,160 s. Most of the time went to the
two function runs, whose mutant stage proves many mutants at once for about a
minute and otherwise keeps two or three cores busy (load 2 to 4, peaks of 12
during the proofs). The CPU was busy 4.6 times over on average.

Chains side by side (runs ci-chains and ci-chains-2)
----------------------------------------------------

``scripts/ci_steps.sh`` now runs four chains at once, each on cores of its own
(``doc/integration.rst``, Building and checking). The function runs keep their
mutant proofs to their share of the cores, so that no proof is starved and
every verdict stays the same. The early runs got sign-off folders of their own,
because they shared ``build/signoff/panel`` and ``build/signoff/expander`` with
the function runs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Chain (cores)
     - Steps
     - ci-serial (s)
     - ci-chains (s)
     - ci-chains-2 (s)
   * - function_expander (5)
     - 1
     - 387
     - 537
     - 606
   * - function_panel (4)
     - 1
     - 286
     - 619
     - 680
   * - sources (2)
     - 10
     - 176
     - 255
     - 249
   * - layout (4)
     - 8
     - 293
     - 381
     - 492
   * - ``.ci/run``, whole
     - 20
     - 1,143
     - 620
     - 681
   * - CPU time, user and system
     -
     - 5,300
     - 5,376
     - 5,485

Run ci-chains is commit ``17f4a39`` and ci-chains-2 commit ``51edb48``, which
changes only what the script does on a machine with fewer than 15 cores. Both
ended ``20 passed, 0 failed``, in 10 min 20 s and 11 min 21 s. The second
was a minute slower with the same steps on the same cores, most of it in the
layout chain (the panel's views took 140 s against 74 s), so a rehearsal varies
by about 10%. A last rehearsal at ``b398ea8``, which adds only documents and
records, ended ``20 passed, 0 failed`` in 11 min 34 s, with the chains at 622,
694, 322 and 502 s (run ci-chains-3). Each chain is slower than its steps were alone,
because it has fewer cores: the panel's function run took 617 s in its mutant
stage against 284 s with every core, and its bench 124 s against 49 s. The
same mutants survived in every run (17, 19 and 29 at the top, 8, 106 and 109
in the panel), so the verdicts did not depend on the cores. The sum of CPU time
stayed the same, and the load stayed at 12 or below, with at most 10.8 GB in
use.

The panel's function run is now the longest chain. The sources and layout
chains end after four and six minutes and leave their six cores idle, which the
function runs cannot take up once started, so a run near 8 minutes would need
the mutant proofs shared across chains.

Rehearsal with the register-access step (run ci-chains-4, at ``8a5c4d7``)
-------------------------------------------------------------------------

The step ``reg-access`` joins the sources chain: ``make check-reg-access``,
then the comparison of the logs in ``tests/cases/reg_access``, which must
fail. The traffic-window step now expects the race-era Verilator log with its
own window to fail against the simulator's. A clean clone with an empty
``HOME`` ran ``.ci/run`` from 00:33:26 to 00:43:46 and ended ``21 passed, 0
failed`` in 10 min 20 s, with the chains at 547, 620, 325 and 361 s. The
register-access step took 85 s and the traffic-window step 94 s. The mutant
survivors were those of the earlier runs (17, 19 and 29 at the top, 8, 106 and
109 in the panel).

Release 1.2 (run ci-1.2, at ``778d4ae``)
----------------------------------------

With one design in the build, the ECO copies and their steps left CI: the
function runs of the rounding and gated copies, the gated copy's latency check
and the SRAM clock comparison. Their configurations now run in the function
chains themselves, with twelve bench runs. A clean clone with an empty ``HOME``
ran ``.ci/run`` and ended ``15 passed, 0 failed`` in 7 min 14 s, with the chains
at 397, 434, 124 and 156 s. The mutant survivors were 17 and 19 at the top and
8, 105 and 108 in the panel, as in run ``make-signoff-6``.

Port rules (run ci-port-rules, at ``3fd42e9``)
----------------------------------------------

The sources chain gained the step ``port-rules``: ``make check-port-rules``,
then the same logs judged at bounds one cycle tighter, which must fail. The
rehearsal of ``68b8416`` ran the step and passed it but ended ``15 passed``,
because the list of counted steps did not name it; ``3fd42e9`` counts it. A
clean clone of ``3fd42e9`` with an empty ``HOME`` ran ``.ci/run`` and ended
``16 passed, 0 failed`` in 7 min 39 s, with the chains at 397, 458, 222 and
171 s; the port-rules step took 81 s. The mutant survivors were 17 and 19 at
the top and 8, 105 and 108 in the panel, as in run ``make-signoff-6``.
Repeated at ``49090cd``, after the records of runs ``port-rules-1`` and
``make-signoff-7``: ``16 passed, 0 failed`` in 7 min 19 s.
Repeated at ``62bb708``, whose commits after ``90058c5`` change only documents
and the reason of the pending row: ``16 passed, 0 failed`` in 7 min 28 s, with
the chains at 392, 447, 213 and 160 s and the same mutant survivors.

Lane counts (run ci-lanes, at ``55e7c5f``)
------------------------------------------

The sources chain gained the step ``lanes``: ``make check-lanes``, then the
three logs of ``tests/cases/lanes``, which the script must fail. A clean clone
of ``6bb5329`` with an empty ``HOME`` ran ``.ci/run`` and ended ``17 passed, 0
failed`` in 8 min 13 s; the step took 39 s on about 4.7 cores, more than the
chain's two. From ``55e7c5f`` each simulation is built on one thread, and a
clean clone of it ended ``17 passed, 0 failed`` in 8 min 33 s, with the chains
at 422, 513, 290 and 209 s; the step took 43 s. Both runs left the mutant
survivors of run ``make-signoff-6``, 17 and 19 at the top and 8, 105 and 108
in the panel.
