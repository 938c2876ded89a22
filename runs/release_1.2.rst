Release 1.2: three RTL faults mended, both levels laid out anew
===============================================================

Three faults of release 1.1 were seen at the block's ports. They were mended
together, and the rounding and the SRAM clock gating, which releases 1.0 and
1.1 had added as ECOs, were folded into the RTL, so that both levels could be
laid out once from it.

Faults and fixes
----------------

Complete vectors held behind an open one. The beam buffer handed the writer's
bank to the reader only between vectors, once the reader had emptied its own
bank. A vector taken in full could then wait in the writer's bank for as long as
the input left the next vector open. With A and B sent back to back and then
the header and first beam of C followed by a gap, B stayed in every panel for
the whole gap. Now the reader moves into the writer's bank once its own is
empty and copies the complete vectors there. Such a copy gives way to every
beam write and copies beam 0 last, so the lanes start only on a whole vector,
and the writer leaves for the empty bank in its first cycle without an open
vector (commit ``d71eb4a``). The output banks and the crossbar were read for the
same kind of wait. A vector there is ready to read as soon as its last word is
written, and nothing waits for a later vector.

A header that opened a vector with ``ENABLE`` at 0. Inside an open vector the
parser took a good header as opening a new vector whatever ``ENABLE`` was. It
now opens one only if ``ENABLE`` is 1 or no vector is open, so with ``ENABLE``
at 0 the header only aborts the open vector.

Assertions in scan shift. ``check_arming`` armed once, after the first
full-length core reset, and the output buffer's overflow check was held off by
the reset alone, so both judged the random state of a scan shift. The arming now
drops while ``scan_en`` is high and returns after the next core reset of 16
cycles, and the overflow check is off while ``scan_en`` is high.

A review of the changed plan, from the plan and the interface specification
alone, found four faults of the plan's text (``doc/design_review.rst``, Beam
buffer sharing). In each case the RTL already did what the fix states.

Tests
-----

Each fault has a bench run that fails on release 1.1's RTL and passes on the
mended RTL, in the project's simulator at seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Mended
   * - ``open_vector``
     - ``BENCH FAIL output 0 sent 1 of 2 complete vectors in the 314 cycles
       after the last beam, with a later vector open``
     - ``BENCH PASS``; the last complete vector left 226 cycles after its last
       beam (two vectors) and 384 cycles (five vectors)
   * - ``malformed`` (segment 3)
     - ``BENCH FAIL a word was taken between vectors while ENABLE was 0``
     - ``BENCH PASS``
   * - ``scan_shift``
     - ``rtl/output_buffer.sv:104: [ProcAssertFail] concurrent assertion
       failed`` (``overflow_check``), in 15 of 16 seeds
     - ``BENCH PASS`` at seeds 1 to 8, in both simulators

The header case first ran as a run of its own. Sign-off takes at most twelve
runs, so it became the last segment of ``malformed``, whose earlier segments
keep their words. ``scan_shift`` fails on release 1.1 through the design's
assertion, not through a ``BENCH FAIL`` line, because the bench does not reach
inside the design, and only ``overflow_check`` was provoked: the output bank's
first-weight assertion never fired before the mend in any start that was tried,
so the ``check_arming`` half of the mend is shown only not to fire. In RTL the
scan inputs reach no flop, since the chains are stitched after placement.

The mutant draw of the new RTL with release 1.1's bench left two new survivors
at the top, and the first versions of the new runs did not catch them either
(each mutant was tried by hand in the simulator). A copy that does not give way
to beam writes (mutant 104) survived because no shared copy in any run met a
beam write: where the open vector came right behind a 16-beam vector, the banks
traded at its header. ``open_vector`` now sends a
16-beam and a 4-beam vector before the open one, whose header then comes while
the first is still copied, and resumes the open vector with gaps after holds of
0 to 60 cycles. 40 bank cycles a run now give way to a write, and the mutant
fails (``BENCH FAIL output 0 vector 10 word 0``). The ENABLE term of the header
rule stuck at 1 (mutant 103) differs only when a header is taken in the very
cycle in which ``ENABLE`` falls. The run's last segment offers 40 one-beam
vectors, each a cycle later after the start of a write that clears ``ENABLE``,
and the mutant fails (``BENCH FAIL output 0 vector 25 word 0``).

Layout
------

The panel's clock stage took its SRAM clock pins off core_clk before the tree
and hung them on the register tree after it. With the gates in the RTL it now
does the same with the gates, and then puts each gate one level above the
nearest ungated leaf, ahead of the SRAM's own ``clkbuf_sram``, sized from ICGx1
to ICGx5 so that the SRAM pin lands nearest a register of that leaf at SS. The
floorplan found the macros by wrapper name, which now also matched the gates,
and finds them by the ``u_macro`` instance.

In the development build (run ``layout-1.2``, commit ``be45d0f``) the panel
routed without a violation at the first attempt, and the top did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, west stretch to 0.18
     - Top, west stretch to 0.21
   * - Tightest area at placement
     - (75.2, 110.6) um, 126% of what routing fills
     - (88.9, 100.3) um, 120%
   * - Detailed route
     - 75 violations left after 8 rounds, all near (77, 113) um
     - none
   * - Setup, hold (flow, extracted)
     - not extracted (the stage stops on violations)
     - +112.1 ps, +5.3 ps (FF)

The violations (M2 shorts and end-of-line spacing) all lay at the east edge of
the spine's west fence, which ended on column 0's bank pins, so the column
captures drawn to those pins piled up against it. The fence now reaches about
13 um past the pins. The panel's own final report gave +22.9 ps setup and
+10.0 ps hold at FF, and the flat checks of the development build gave setup
+22.9 ps at SS, hold +5.2 ps at FF in mode ``func``, +908.9 ps setup in
``shift``, and a flat insertion of 433.6 ps with 87.8 ps of skew at SS.

The whole sign-off of the new design is run ``make-signoff-6``
(``make_signoff.rst``).
