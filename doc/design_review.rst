Launceston-BWE design review
============================

Before design work, the plan was checked against the requirements by working
concrete cases through it by hand and recomputing its budgets. Each fault found
is listed below with the case that fails, the fix now in the design, and the
bench run or script that covers it. The revised plan was then checked the same
way, which gave the second table.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-1
     - With 3 lanes sharing one beam a cycle, a vector takes 6 passes of 16
       cycles, 96 cycles against the 86 of max(64, 256/3).
     - serious
     - Beam register loaded once a vector, so lanes read different beams. The
       schedule gives max(64, ceil(256/LANES)).
     - ``workload`` at the chosen ``LANES`` = 5 (64 cycles), and at 3 and 4
       lanes in ``make check-lanes`` (86 and 64 cycles, run ``lanes-1``)
   * - DR-2
     - Back-to-back 16-beam vectors write into the beam bank that is being
       read, and the single-port macro loses a word or corrupts a read in all
       eight panels.
     - serious
     - Writer and reader banks trade at vector boundaries, and a copy from
       the bank that the writer still fills gives way to every beam write.
       Credits count only writable slots of the writer's bank, and a panel
       never refuses a word.
     - ``stalls``, with the assertion that no bank of a pair is written and
       read in one cycle
   * - DR-3
     - A two-entry east-end buffer against a read loop of about eight cycles
       gives about 256 cycles a vector.
     - serious
     - East-end buffer of at least ten weights per output, reads issued
       against its free count.
     - ``workload`` (64 cycles a vector)
   * - DR-4
     - A spine flop and a panel flop share their clock only down to the column
       branch, and the derates below it take the skew past 100 ps.
     - serious
     - Skew measured flat as the latest late-derated arrival less the earliest
       early-derated arrival, with the derate in the budget (recomputed in
       SR-2).
     - Flat clock check
   * - DR-5
     - A codebook write mid-vector mixes old and new entries across elements.
       A map with two panels on one position leaves a panel unread until both
       outputs starve.
     - serious
     - Codebook and map writable only while stopped, other writes refused and
       flagged. Enable with a map that is not a permutation is refused.
     - ``refused``
   * - DR-6
     - A core reset just after the core side acknowledges a read lets
       ``reg_ack`` rise with reset data, or the read repeats.
     - serious
     - Each domain sees the other's reset through a synchronizer.
       ``reg_ack`` rises during a core reset only for an access that the core
       side performed before the reset reached it, whose effect the reset then
       clears, and an interrupted access is performed once the core leaves
       reset.
     - ``core_reset``
   * - DR-7
     - After a register reset in the middle of write A, the acknowledge of A
       answers the next write B, which is never performed.
     - serious
     - Sequence bit in the crossing, echoed by the acknowledge. A reset of
       either domain returns the crossing to idle on both sides.
     - ``reg_reset``
   * - DR-8
     - A one-cycle core reset pulse releases the top before the panels. Bank
       reads from before the reset come out after it, and the input takes words
       while panels are still in reset.
     - serious
     - Synchronized core reset held for at least 16 cycles and sent to the top
       and the panels through relays of equal depth.
     - ``core_reset`` (one-cycle pulse)
   * - DR-9
     - Round half to even takes 4095 shifted by one to 2048, which wraps to
       -2048. Rounding 16 weights at once costs 130 to 160 um\ :sup:`2`, over
       2% of the panel.
     - serious
     - Rounding of one weight a cycle in a separate module with a registered
       input, saturating at 2047. Spare cells beside it.
     - Rounding cases in the bench on the ECO RTL, ECO area script
   * - DR-10
     - Counted from the bank address register, the two weights of a word take
       5 and 6 cycles.
     - minor
     - Latency counted from the SRAM edge that samples the address, with four
       register stages after it.
     - Return-path latency check
   * - DR-11
     - 330 + 230 ps of insertion with the late derate is 588 ps, and a view
       that counts the clock driver adds 25 ps, over 595 ps.
     - minor
     - 280 ps top and 250 ps panel, 530 ps derated. Views written one corner
       a session without ``set_driving_cell``.
     - Flat clock check
   * - DR-12
     - An IR split of 2.0% panel and 1.0% top gives the larger share to the
       level with the shorter current path.
     - minor
     - 1.0% panel and 2.0% top, the top fed along its M9 straps.
     - IR at both levels
   * - DR-13
     - The 64x28 beam word has no exponent, so beams of different exponents
       would be summed as equal.
     - minor
     - One exponent a vector, in the header, kept with each slot in flops.
     - ``workload`` (exponents varying by vector)
   * - DR-14
     - Sixteen full-scale beams at angle 0 grow by 4 bits, which the largest
       input exponents cannot carry.
     - minor
     - The interface specification defines the scaling of the sum and the
       saturation of the output exponent.
     - ``workload`` (full-scale beams, largest exponent)
   * - DR-15
     - One-beam vectors put 16 calibration reads into 4 cycles and leave the
       register port no free cycle.
     - minor
     - Staging buffer that fetches a vector's entries ahead of use. The
       register port takes the free cycles.
     - ``calwrite`` (back-to-back one-beam vectors)
   * - DR-16
     - With a free panel map an output may need any of the eight panels, not a
       fixed four.
     - minor
     - Each output's merge selects among all eight.
     - ``workload`` (non-identity map)
   * - DR-17
     - A ready or acknowledge with a synchronous reset is still high at the
       first edge after the reset asserts, so a word is taken and lost.
     - minor
     - ``weight_in_ready`` and ``reg_ack`` dropped from flops before the logic
       enters reset (revised in SR-3).
     - ``core_reset``, ``reg_reset``, valid held high through the reset
   * - DR-18
     - A 34-bit entry written as two 32-bit halves can be read half updated.
     - minor
     - First half held, SRAM written once with both halves.
     - ``calwrite``
   * - DR-19
     - A vector cut short by an early header has already reached the panels.
     - minor
     - Abort marker in the broadcast, the panels drop the slot. Counts of 0
       and over 16 are malformed.
     - ``malformed``
   * - DR-20
     - A registered ``scan_en`` at the panel boundary turns the first shift
       cycle into a capture.
     - minor
     - ``scan_en`` reaches the scan flops through a buffer tree only.
     - Scan shift simulation
   * - DR-21
     - After a core reset mid-vector the beamformer cannot find a vector
       boundary.
     - minor
     - First and last bits above each 28-bit weight.
     - ``core_reset`` (framing checked)

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - SR-1
     - An aborted vector kept its beam credit, so four malformed vectors in a
       row used up the credits and the input stayed not-ready.
     - serious
     - The abort rewinds the writer's slot, and the panel returns its credit
       3 cycles after the marker, or later behind a bank change's credits.
     - ``malformed``
   * - SR-2
     - The skew budget derated only the 230 ps below the column branch. With no
       common-path credit the derates act on the whole insertion, and the
       planned spreads give 530 - (530 - 65) x 0.95/1.05 = 109 ps.
     - serious
     - Budget recomputed with the derate on the full insertion, spreads of
       28 ps in a panel and 22 ps among panel pins and spine flops, 95.7 ps.
     - Flat clock check
   * - SR-3
     - Gating ``weight_in_ready`` and ``reg_ack`` with the asynchronous reset
       changed them between clock edges, into neighbours that were still
       running.
     - serious
     - Reset assertion synchronized too. Ready and acknowledge come from flops
       that fall before the logic enters reset.
     - ``core_reset``, ``reg_reset``
   * - SR-4
     - A core reset between ``CAL_LO`` and ``CAL_HI`` left a stale half, and
       the ``CAL_HI`` stored a corrupt entry.
     - serious
     - The held half carries a valid bit and its entry, cleared by reset. An
       unmatched ``CAL_HI`` is refused and flagged.
     - ``calwrite``, ``core_reset``
   * - SR-5
     - A core reset withdrew ``reg_ack`` before ``reg_req`` fell, and the
       replayed access then acknowledged the next request.
     - serious
     - ``reg_ack`` and ``reg_rdata`` held in ``reg_clk`` flops until
       ``reg_req`` falls. Only unacknowledged accesses are replayed.
     - ``core_reset``

The twiddle angle and the fold of the panel position, the memory widths and
depths, the output bank rates, the throughput with 4 and 5 lanes, the panel and
die areas, the room in the spine, the one-cycle hops of the return path and
the 400 and 450 ps port budgets were checked and found sound. The SLVT share,
congestion at the SRAM pin edges and real IR figures needed a layout. On the
routed panel the SLVT share is 10.1%, global routing has no overflow in front
of the SRAM pins, and the static drop is 0.69% (the record of the panel's
routing run has the figures).

Release 1.1: SRAM clock gating
------------------------------

The plan of the SRAM clock gating was checked in the same way, by working cases
through it and recomputing its budgets, and no tool was run for the check. It
also corrected one figure of the plan. The reader's beam bank is read 16 times a
vector, not about 52, which brings the SRAM power down to about 3.3 mW a panel
and the estimate to about 6.0 mW a panel and 52 mW for the block. The review
did not catch that the estimate counts the rest of the panel at its average
over the workload run, most of which is register setup: measured at full rate
(run ``power-traffic``, ``runs/power.rst``), the SRAMs draw 3.19 mW as
estimated, but a panel draws 13.69 mW and the block 114.9 mW.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R11-1
     - The drop analysis needs SRAM power no lower than the specification's
       8.0 mW a panel. Added with ``power.macro_mw`` in the configuration that
       holds the power goal, the estimates put a panel at 2.68 + 8.0 =
       10.68 mW or more, over its goal. Left out, the drop is judged at the
       gated Liberty power, below the estimates, and the top counts each panel
       at its gated figure.
     - serious
     - The goal is judged on the plain configurations. A second configuration
       of each level includes only the level's limits and adds the estimates
       with ``power.macro_mw``. The top's second configuration counts each
       panel at the figure of the panel's, and the summed drop takes both.
     - Whole sign-off of ``panel_power_eco_ir``, power and ir of
       ``expander_power_eco_ir``, and ``make check-ir-total-power``, which
       also holds the top's panel power to eight times the panel's
   * - R11-2
     - A clock gate in place of ``clkbuf_sram`` drives the 25 fF SRAM clock
       pin itself. An ICGx1 takes about 154 ps there at SS with a 314 ps slew,
       over the SRAM's 227 ps maximum transition, and the insertion grows to
       about 548 ps and the flat skew to about 209 ps. Removing the buffer
       also changes the released placement.
     - serious
     - The gate goes ahead of ``clkbuf_sram``, beside the leaf buffer that
       feeds it, and takes its clock from that leaf buffer's input. Its cell
       is sized for each SRAM, so that the SRAM pin arrives within 5 ps of
       release 1.0 at SS, TT and FF. The enable paths are timed to the gate's
       clock pin, 70 to 80 ps ahead of the SRAM's.
     - ``make check-sram-clock``, ``make check-clock-power``, sign-off
       electrical and clocks of ``panel_power_eco`` and
       ``expander_power_eco``
   * - R11-3
     - The rounding ECO's copy applies every patch in its folder. A gating
       patch placed there also enters the rounding ECO's RTL and synthesis,
       whose layout has no gates, and release 1.0 no longer rebuilds
       unchanged.
     - serious
     - The gating patch is kept in a folder of its own and applied to a
       separate copy after the rounding patches.
     - ``make check-release-1.0`` in ``make signoff``
   * - R11-4
     - The frozen check of the clock tree compares the tree's cells, and the
       change adds five gates to the tree of each panel.
     - minor
     - The panel is held to the rounding ECO's final DEF in ports, pins, pin
       order, outline, placement and clock tree. The five gates and the five
       ``clkbuf_sram`` buffers, which the gates now drive, are excepted with
       the reason given.
     - Sign-off frozen of ``panel_power_eco``
   * - R11-5
     - The plan held that no SRAM is accessed while ``scan_en`` is high. The
       chip enables come from scan flops, and the shifting data can enable
       and write an SRAM. Nothing fails, since no SRAM is on a chain, but the
       statement was false.
     - minor
     - The plan and the interface specification state that SRAM contents are
       not kept across scan shift, and software writes the calibration table
       again after it.
     - Interface specification, section *Scan shift*, and
       ``make check-scan-power``

The function of a gated SRAM (an unclocked macro holds its read data, as it does
with its enable low), reads, writes, bank swaps, stalls, table writes during
traffic, each reset and the first cycle after it, the recomputed SRAM power,
the area of the five gates, the gate's enable setup and the hold at the SRAM
inputs with a 5 ps allowance were checked and found sound. The slack of each
enable and SRAM input path needs the layout's reports and is read from them by
``make check-sram-clock`` and ``make check-flat-timing-power``.
Release 1.2 lays both levels out anew with both changes in the RTL, so the
checks named above for the rounding and gating ECOs (``check-release-1.0``,
``check-sram-clock``, the ``*_power_eco`` configurations and the ECO targets)
run at commit ``bb436f2``, where those ECOs are built (``eco/README.rst``).

Beam buffer sharing
-------------------

The change that lets the reader copy complete vectors from the writer's bank
while a later vector is still open was checked in the same way, from the plan
and the interface specification alone. The four findings were faults of the
plan's text. In each case the RTL already did what the fix states, and the
plan now says so.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - BB-1
     - With every credit counter at 0, a good header that cuts the open
       vector short must still be taken, since ready stays high inside a
       vector. The plan's rule (a header is forwarded only while every
       counter is above zero) would hold it back while its beams go on.
     - serious
     - Stated: such a header is forwarded without a credit check right
       behind the abort marker, which frees the slot it uses, and its counter
       runs one below zero until that credit returns.
     - ``malformed``, ``stalls``
   * - BB-2
     - Headers that cut vectors short back to back need two broadcast words
       each, so the broadcast would fall behind the input without bound.
     - serious
     - Stated: the parser holds one word, and a held beam of a vector that is
       then aborted is dropped, so the lag stays at one word.
     - ``malformed``
   * - BB-3
     - An aborted vector does not close, so a writer that left only at a
       closing vector would open the next vector in the shared bank, and a
       shared copy would give way to more than 16 writes.
     - minor
     - Stated: the writer leaves in the first cycle with no vector open, after
       a close or an abort.
     - ``open_vector``, ``malformed``
   * - BB-4
     - With two complete vectors and an open third in the writer's bank, both
       copies are shared, against the plan's claim of one shared copy each
       time the reader catches up.
     - minor
     - Stated: all shared copies of one catch-up together give way to at most
       the 16 beams of the open vector, so each still starts the lanes within
       35 cycles.
     - ``open_vector``

Ordering, a bank read and written in one cycle, a vector read before it is
complete or after its slot is reused, the credit balance when the writer
leaves with headers still in flight, a shared copy during the lanes' last pass
at 3, 4 and 5 lanes, full rate with 16-beam and 1-beam vectors, paced input,
and deadlock with the source stopped mid-vector, ``ENABLE`` cleared mid-vector
or one output held not ready were worked through and found sound.
