SRAM clock-gating ECO (release 1.1)
===================================

The ECO puts one clock gate in front of each SRAM of the panel, on the routed
database of the rounding ECO (release 1.0). It was developed in the build
``power-eco-dev`` (the make-signoff-3 build carried forward) and then made again
from a clean checkout by ``make signoff`` (run ``make-signoff-4``, see
``make_signoff.rst``), which gave the same layout and figures.

Choosing the gate cells
-----------------------

Each gate takes its clock from the net above the driver of its SRAM's
``clkbuf_sram`` buffer, so the gate has to stand in for that driver's delay at
every corner. We first placed the gates beside ``clkbuf_sram``, with cells picked
from trial placements on estimated wires. The routed SRAM pins then came out up to
13.9 ps late at SS. Two things caused it. The tap net, which fans out to seven
or eight leaf buffers, grew a branch of about 11 um to each gate, and the
estimated wires of the trial were up to 10 ps off the extracted ones. Moving the
gates beside the driver they stand in for shortened the branch, but the tap nets
were still 7 to 11 ps slower. The gates with ``DC`` in their names have a
5.7 fF clock pin against 2.1 fF, and three of them sat on one tap net. With only
the plain ``ICGx1`` to ``ICGx5`` cells the tap nets slowed by 5 to 7 ps, and the
remaining SRAM error was taken up by the size of each gate.

Each attempt is one run of ``flow/panel/power_eco.tcl`` (about 90 s), judged
on the routed and extracted panel at SS and FF. The figures are the SRAM pins'
change from release 1.0 at the panel's clock pin.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates (table, beam 0, beam 1, output 0, output 1)
     - SS change (ps)
     - FF change (ps)
   * - beside ``clkbuf_sram``
     - x2p67DC R, x5 R, x5 R, x2p67DC R, x5 R
     - +1.7 to +13.9
     - -1.4 to +6.2
   * - beside the driver
     - x5 L, x4 R, x5 R, x4DC R, x4DC R
     - +0.3 to +12.6
     - +0.2 to +7.0
   * - sizes adjusted
     - x5 L, x5 L, x4DC R, x3 L, x5p33DC L
     - -4.5 to +6.8
     - -2.4 to +4.3
   * - no DC cells
     - x5 L, x4 L, x2 R, x3 L, x3 L
     - -7.0 to +6.5
     - -4.2 to +1.0
   * - beam banks resized
     - x5 L, x5 L, x1 L, x3 L, x3 L
     - -5.3 to +2.4
     - -2.8 to +1.0
   * - beam 0 at x1 L
     - x5 L, x1 L, x1 L, x3 L, x3 L
     - -1.8 to +9.0
     - -2.7 to +1.0
   * - **beam 0 at x2 L (kept)**
     - x5 L, x2 L, x1 L, x3 L, x3 L
     - -4.1 to +2.2
     - -4.3 to +1.0
   * - beam 0 at x2 R
     - x5 L, x2 R, x1 L, x3 L, x3 L
     - -1.8 to +11.1
     - -2.7 to +1.3

Routing the tap nets with the panel's clock layers named explicitly
(``set_routing_layers``) changed nothing, so the routes were already on M4 to
M6. The kept choice holds every SRAM pin within 5 ps at SS and FF with a margin
of 0.7 ps at the tightest (beam bank 0, FF), and at TT the flat check below reads
-4.6 ps there. Beam bank 0 sits at the end of an 11 um branch from its gate,
so a weak gate changes its arrival most.

Routed panel
------------

From ``build/power/panel/eco.log`` (run ``power-eco-dev``)::

    Panel after the gating ECO: 0 DRC, 0 wiring and 0 antenna faults
    eco_final ss: insertion 152.1 to 171.4 ps over 4163 clock pins, skew 19.2 ps
    eco_final ss: setup WNS 17.8 TNS 0.0, hold WNS 22.6 TNS 0.0
    eco_final ff: setup WNS 255.9 TNS 0.0, hold WNS 8.2 TNS 0.0

Ten cells are added (five gates and five tie cells), 1.66 um2, 0.04% of the
panel's cell area (``make check-power-area``). No cell moved. The placer put the
gate of output bank 0 up to 8.1 um from its start for want of a free site.

SRAM clock pins, before and after
---------------------------------

``make check-sram-clock`` reads both releases flat, one corner a session, and
compares all 40 SRAM clock pins. Per SRAM position over the eight panels
(``compare.rpt``, run ``power-eco-dev``)::

    corner SRAM                   gate cell           reference ps  change ps      gate lead ps enable setup hold before hold after
    SS     u_beam_buffer/u_bank0  ICGx2_ASAP7_75t_L   417.8- 420.6  -4.14/ -4.13   74.2- 74.2   212.9        105.8       101.5
    SS     u_beam_buffer/u_bank1  ICGx1_ASAP7_75t_L   417.4- 420.2  -0.42/ -0.41   77.0- 77.0   313.6         95.1        87.1
    SS     u_calibrate/u_table    ICGx5_ASAP7_75t_L   409.5- 412.3  +0.45/ +0.46   72.1- 72.1   523.8         90.7        82.2
    SS     u_output_bank/u_bank0  ICGx3_ASAP7_75t_L   412.0- 414.8  +2.14/ +2.15   72.7- 72.7   480.1        100.4        93.6
    SS     u_output_bank/u_bank1  ICGx3_ASAP7_75t_L   411.6- 414.4  -1.84/ -1.84   68.3- 68.3   484.5        101.3        98.8
    TT     u_beam_buffer/u_bank0  ICGx2_ASAP7_75t_L   320.9- 323.1  -4.60/ -4.59   52.4- 52.4   466.3         52.4        50.7
    TT     u_beam_buffer/u_bank1  ICGx1_ASAP7_75t_L   320.5- 322.8  -2.28/ -2.27   53.8- 53.8   530.9         44.4        40.4
    TT     u_calibrate/u_table    ICGx5_ASAP7_75t_L   315.0- 317.2  +0.21/ +0.22   52.4- 52.4   670.0         43.6        37.0
    TT     u_output_bank/u_bank0  ICGx3_ASAP7_75t_L   316.9- 319.2  +1.22/ +1.23   52.1- 52.1   637.6         48.2        43.8
    TT     u_output_bank/u_bank1  ICGx3_ASAP7_75t_L   316.5- 318.7  -1.46/ -1.45   49.0- 49.0   640.3         49.1        48.0
    FF     u_beam_buffer/u_bank0  ICGx2_ASAP7_75t_L   266.6- 268.5  -4.28/ -4.27   40.3- 40.3   606.6         21.1        20.5
    FF     u_beam_buffer/u_bank1  ICGx1_ASAP7_75t_L   266.1- 268.1  -2.68/ -2.67   40.9- 40.9   651.4         15.4        13.2
    FF     u_calibrate/u_table    ICGx5_ASAP7_75t_L   261.8- 263.7  +0.28/ +0.28   41.2- 41.2   749.1         16.1        10.4
    FF     u_output_bank/u_bank0  ICGx3_ASAP7_75t_L   263.5- 265.4  +0.98/ +0.99   40.3- 40.4   721.0         18.0        14.9
    FF     u_output_bank/u_bank1  ICGx3_ASAP7_75t_L   263.0- 264.9  -0.81/ -0.80   38.1- 38.1   723.1         19.1        18.1
    SRAM clock pins: every pin within 5.0 ps of the reference at SS, TT, FF, every enable meets setup at SS, every input meets hold at FF

The enable setup is the clock-gating check of each gate's ICG cell against its
own clock pin, which leads the SRAM's by 68 to 77 ps at SS. The enables have
212.9 ps or more. Hold at the SRAM inputs at FF fell by up to 5.7 ps (calibration
table, 16.1 to 10.4 ps), more than the 0.3 ps that its clock moved, because the
enable net was routed again with the gate's pin on it and came out shorter. It
stays positive, and flat hold over the whole design is +8.2 ps at FF.

The flat clock check gives the same late end as release 1.0 at SS (423.8 ps
at a register-port flop, skew 85.4 ps), 323.0 and 61.5 ps at TT, and 269.4
and 51.2 ps at FF, where the latest pin is now a calibration register behind a
tap net (``u_panel4/u_calibrate/last[2]``) instead of an SRAM.

Checks seen to fail
-------------------

* ``scripts/sram_clock_compare.py`` fails ``tests/cases/sram_clock/late_TT.log``,
  whose beam bank 0 arrives 10 ps later than in the passing log
  (``FAILED TT u_panel0/u_beam_buffer/u_bank0/u_macro: 322.82 -> 328.23 ps
  (+5.41)``). CI runs both cases.
* The scan shift check now lets a gate with its test enable tied low clock SRAMs
  alone. A copy of the gated panel netlist whose ``u_lane[0]`` clock gate takes
  its test enable from an SRAM gate's tie cell fails with ``u_lane[0].u_mac_lane/
  u_lane_clock_gate/u_icg/SE is tied low, and its clock reaches
  u_lane[0].u_mac_lane/imag_high[10]$_DFF_P_``, and chain 1 no longer shifts.
* ``make check-release-1.0`` compares the four DEFs of release 1.0 with
  ``release_1.0/final_def.md5``, which ``md5sum`` wrote in the build of
  ``make-signoff-3``. With one of the DEFs changed by a byte it reports
  ``FAILED`` for that file and exits 1.

Drop variants
-------------

The first try ran only the power and ir checks of both drop variants. The
panel's variant read 11.49 mW (3.49 mW at the workload plus the 8.0 mW of SRAM
estimates) and a drop of 0.29%, but the top's variant counted its panels at
0 mW and read 4.09 mW and 0.24%, the top's own cells alone. Sign-off takes a
hardened block's power only from a whole run of it, and the panel's variant
had not run whole. ``make signoff`` now runs the panel's variant whole, and
``make check-ir-total-power`` requires each top's panel power to be eight
times the power of the panel run beside it, which fails on that first pair
(``Panels at the top: 0.00 mW, against 8 x 11.485 = 91.88 mW``).

The top
-------

With the gated panel's views the top's ECO stage reads setup +138.5 ps and hold
+23.9 ps at the slow corner, +321.9 and +10.1 ps at the fast one, needs no
repair, and writes the released top unchanged: its DEF is byte-identical to
release 1.0's. Sign-off still refuses a ``[frozen]`` table whose start is the
final layout (``error run: frozen.start is the final layout itself``, signoff
1.6d, tried on ``expander_power_eco`` with ``--only frozen``), so
``make check-power-top-frozen`` holds outline, pins, pin order and panel
placement against the released top in its place.
