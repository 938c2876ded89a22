Testbench timing and case data
==============================

Sampling and driving away from the clock edge (run bench-race)
--------------------------------------------------------------

The bench read the design's outputs in the time step of the edge that drives
them. ``reg_access`` waited for ``@(posedge reg_clk)`` and then tested
``reg_ack``, which the register port's flip-flop drives from the same edge. The
project's simulator runs the woken bench process before it updates the flop, so
the bench saw the old value. Verilator, which sign-off uses, updated the flop
first, so every access after the first ended one ``reg_clk`` cycle sooner. Over
the 538 setup writes of the workload run this moved the panel's sign-off run
2,695 ns ahead of the top's.

``tests/reg_access/reg_access_tb.sv`` runs the bench unchanged and prints the
``reg_clk`` cycle in which each access's ``reg_req`` and ``reg_ack`` rose,
counted from the simulation time rather than from an edge counter. With the
bench of ``6b98d0c``, in both simulators on the workload run (run bench-race,
logs in ``tests/cases/reg_access``)::

    ACCESS CYCLES FAIL: 539 and 539 accesses, 538 of them in other cycles
      first: ACCESS 1 address 1001 write 1 request cycle 20 acknowledge cycle 26
      second: ACCESS 1 address 1001 write 1 request cycle 19 acknowledge cycle 25

and with the bench of ``d1b86c7`` (``make check-reg-access``)::

    539 accesses in the same cycles: ACCESS 538 address 0001 write 0 request cycle 5796 acknowledge cycle 5801
    ACCESS CYCLES PASS

The present lines are the project simulator's lines from before, one for one,
so the fix moved Verilator to the timing that the simulator already had.

What was changed in ``tb/expander_tb.sv``:

.. list-table::
   :header-rows: 1

   * - Place
     - Before
     - After
   * - ``reg_access``, ``interrupt_access`` and the access around the fourth
       core reset of ``run_core_reset``
     - ``reg_ack`` and ``reg_rdata`` read at ``posedge reg_clk``; ``reg_req``,
       ``reg_write``, ``reg_addr`` and ``reg_wdata`` driven by nonblocking
       assignment at the same edge
     - read from copies taken at the falling edge before; the four inputs set
       at the falling edge
   * - Register port monitor (unknown ``reg_ack``, protocol and register reset
       checks)
     - ``reg_ack`` read at ``posedge reg_clk``
     - the falling-edge copy
   * - Core monitor (input transfers, core reset tracking, output checks and
       word comparison)
     - ``weight_in_ready``, both valids and both data words read at ``posedge
       core_clk``
     - the falling-edge copies
   * - Input driver and output ready patterns
     - ``weight_in_valid``, ``weight_in_data`` and both readys driven by
       nonblocking assignment at ``posedge core_clk``
     - set at the falling edge, with the same random streams
   * - ``wait_ready``
     - ``weight_in_ready`` read at ``posedge core_clk``
     - the falling-edge copy
   * - Edge times of the check that outputs change only on their own clock
     - stamped by a separate process woken by the edge
     - stamped by the clock process itself, before any process that the edge
       wakes can run

The design still sees every input change at the same rising edge as before,
since an input driven by a nonblocking assignment at one edge and one driven at
the falling edge after it are both first sampled at the next rising edge.

Left as they were, with the reason:

* ``always @(posedge reg_ack)``, which stamps the acknowledge time and moves the
  configuration window of the calibration writes, reacts to the change of
  ``reg_ack`` itself, not to a clock edge, so no ordering within a time step
  can move it.
* ``core_rst_n`` and ``reg_rst_n`` are driven by blocking assignments at fixed
  delays from an edge. None of those times meets a rising edge of either clock
  for any seed. With seed 1 the first core reset of ``run_core_reset`` falls at a
  falling edge of ``core_clk``, which the design never samples (its reset
  synchronizers take their input at the rising edge), and the outputs the bench
  samples there can change only at a rising edge, which the bench checks.
* The negedge handlers of both resets and the internal ``core_cycle`` counter
  read only the bench's own signals.

Case data (run bench-data)
--------------------------

``$readmemh`` of a missing or short file only warns, so a run on a missing
data folder read nothing and could pass. The bench now counts the data words of
every file before it reads it and stops with ``BENCH FAIL`` when a file is
missing or holds another number of words than ``sizes.hex`` gives for it
(``input.hex`` and ``tag.hex`` one a word, ``segment.hex`` three a segment,
``setup.hex`` and ``writes.hex`` one a write, ``index.hex`` eight for each
vector and configuration, ``group.hex`` sixteen a group). From a folder
without ``tests/cases``, with ``group.hex`` removed, and with ``setup.hex`` cut
to its first 100 lines, in Verilator::

    BENCH FAIL missing data file tests/cases/workload/sizes.hex (at 0.000 ns)
    BENCH FAIL missing data file tests/cases/workload/group.hex (at 0.000 ns)
    BENCH FAIL data file tests/cases/workload/setup.hex holds 99 words, expected 538 (at 0.000 ns)

and the same three lines, each followed by ``BENCH FAIL 1 errors``, in the
project's simulator. All three runs exited with status 1.

``eco/expander_tb.patch`` now holds only what the rounding ECO needs: the
``+cases`` folder (``tests/cases/half_even`` by default) and the ``rounding``
run with its watchdog. The ECO copy and the gated copy both build from it, and
all ten of their runs pass in Verilator on the half-even data.

What the bench moves (run make-signoff-5)
-----------------------------------------

Every configuration was signed off again with the new bench in run
``make-signoff-5`` (``make_signoff.rst``). The layouts did not change, so the
table holds only what the bench feeds: its runs, the gate-level runs, mutants,
coverage and power. "Before" is the build of run ``release-1.1`` for release
1.1, whose figures equal ``make-signoff-4``'s, and for release 1.0 and the
frozen design the figures that ``make-signoff-4`` recorded in
``runs/signoff.csv`` and ``mutants.rst`` (that run's reports were lost with its
machine, so its simulation times and its coverage of those four
configurations are not known).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Figure
     - Before
     - After
   * - ``panel_power_eco``
     - workload run, simulated
     - 29,217.5 ns
     - 31,912.5 ns
   * -
     - simulation time of the ten runs
     - 12.8 s
     - 14.4 s
   * -
     - gate-level runs passed
     - 20 of 20
     - 20 of 20
   * -
     - mutants caught (all, control), survivors
     - 29 of 30, 19 of 20; 8, 108
     - the same
   * -
     - coverage, lines and branches
     - 99.83%, 97.40%
     - the same
   * -
     - power
     - 3.485 mW
     - 3.398 mW
   * - ``panel_power_eco_ir``
     - power (drop basis)
     - 11.485 mW
     - 11.398 mW
   * - ``panel_power_eco_traffic``
     - window
     - 26,969.5 to 28,953.5 ns
     - 29,664.5 to 31,648.5 ns
   * -
     - power
     - 13.687 mW
     - 13.687 mW
   * - ``expander_power_eco``
     - simulation time of the ten runs
     - 12.6 s
     - 14.0 s
   * -
     - gate-level runs, mutants, survivors, coverage
     - 20 of 20; 28 of 30, 20 of 20; 17, 19; 99.05%, 97.22%
     - the same
   * -
     - power
     - 31.970 mW
     - 31.271 mW
   * - ``expander_power_eco_ir``
     - power (drop basis)
     - 95.97 mW
     - 95.27 mW
   * - ``expander_power_eco_traffic``
     - power
     - 114.8951 mW
     - 114.8953 mW
   * - ``panel_eco``
     - mutants, survivors
     - 29 of 30, 18 of 20; 8, 106, 109
     - the same
   * -
     - coverage, lines and branches
     - 99.8%, 98.7% (``eco_function.rst``)
     - 99.83%, 98.70%
   * -
     - power
     - 16.783 mW
     - 16.716 mW
   * - ``expander_eco``
     - mutants, survivors
     - not known
     - 27 of 30, 20 of 20; 17, 19, 29
   * -
     - power
     - 138.353 mW
     - 137.817 mW
   * - ``panel``
     - mutants, survivors
     - 29 of 30, 18 of 20; 8, 106, 109
     - the same
   * -
     - power
     - 16.779 mW
     - 16.713 mW
   * - ``expander``
     - mutants, survivors
     - 27 of 30, 20 of 20; 17, 19, 29
     - the same
   * -
     - power
     - 138.323 mW
     - 137.789 mW

Every bench and gate-level run passed in every configuration: ten runs, each
on the synthesized and the final netlist, in release 1.0 and 1.1, and nine in
the frozen design. The fixed bench found no fault in the design.

Causes:

* The panel configurations' workload run is 2,695 ns longer, because sign-off
  simulates the panel's bench in Verilator, whose register setup now takes the
  same cycles as the project's simulator. The top's run was already that long.
* A panel's power over the whole run falls by that share of extra setup time,
  less the power drawn during it. With the SRAMs gated, a panel draws little
  while idle (3.485 to 3.398 mW, 2.5%). Without the gating its SRAMs are
  clocked throughout and the fall is small (16.78 to 16.71 mW, 0.4%).
* The top counts each panel at the power of the panel's own whole run, so its
  figure falls by eight times the panel's: 31.970 to 31.271 mW, of which the
  top's own cells draw 4.088 mW in both.
* The traffic window moved with the setup, and the traffic in it is the same,
  so the panel's full-rate power is equal to the last digit. The top's
  full-rate figure rose by 0.2 uW (0.0002%), all of it in the top's own
  combinational cells. The bench's inputs now change at the falling edge,
  half a cycle from the flops that they meet in the logic of the top's input
  side, so some nets there switch twice in a cycle where they switched once.
  We did not trace this net by net.
* The simulation times rose by 10 to 13% at both levels. The bench now wakes
  at every falling edge as well, and the panel's runs simulate a longer setup.
  The times are sums over the runs, taken while other checks shared the
  machine, so they vary by some tenths of a second.
* Mutants, survivors, coverage and gate-level runs did not change.

Timing, clock and drop
~~~~~~~~~~~~~~~~~~~~~~

All six final DEFs are byte-identical to ``make-signoff-4``'s
(``release_1.0/final_def.md5``, ``release_1.1/final_def.md5``), and every
slack, clock and flat timing figure is equal. The drops follow the power: the
release 1.1 sum at the workload run is 0.40% (0.41% before), 1.10% with the
specification's SRAM estimates (1.11%), and 1.17% at full rate as before.
