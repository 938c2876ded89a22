Port rules
==========

Run ``port-rules-1``: ``make check-port-rules`` at commit ``ba0229c``, whose RTL
and bench are those of release 1.2 (``c44a177``). The wrapper
``tests/port_rules/port_rules_tb.sv`` ran the twelve bench runs of
``design.json`` in Verilator, and ``scripts/port_rules.py`` judged them against
the interface specification (Flow control; Register handshake). 1 min 13 s on
8 threads, most of it building the model.

::

    12 runs: ready condition held 308842 cycles (2617 with four vectors waiting),
      ready high at most 13 cycles after the last vector or abort (bound 13)
    top register accesses: 224, 5 to 5 reg_clk cycles
    panel register accesses: 4583, 5 to 8 reg_clk cycles
    PORT RULES PASS

* Input ready. In every cycle in which ``ENABLE`` was 1, no vector was open and
  fewer than five vectors taken were still to leave both outputs, ready was
  high, except in the 13 cycles after the last beam of a vector or a word that
  aborted one. Only ``open_vector`` and ``calwrite`` had such cycles with ready
  low (12 and 6 cycles after the last beam), and 2,617 of the cycles had four
  vectors waiting. The design plan (Beam buffer and credits) derives the 13
  cycles, which ``open_vector`` reaches.
* Register accesses. Of the 4,807 timed accesses, the 224 to ``CONTROL``,
  ``STATUS``, ``INPUT_ERRORS`` and ``MAP`` reads all took 5 ``reg_clk``
  cycles, and the 4,583 others 5 to 8. Left out as the rule says: the first
  access after each register reset, accesses with a core reset or scan shift
  inside them, and those cut by a register reset (23 in all over the runs).
  The one 9-cycle access seen while writing the check was the first after a
  register reset. The plan (Register crossing) derives the 8 cycles; the 6
  that it allows for the top's own registers was not reached.
* The check fails at bounds one cycle tighter: ``--ready 12`` (``open_vector``,
  one cycle with ready low 12 cycles after the last beam) and
  ``--access-max 7`` (534 accesses of 8 cycles). CI runs both.

The bench runs only the rated clocks, so the figures that the specification
gives for slower clocks and the limits on reset pulses rest on the plan's
derivation alone.
