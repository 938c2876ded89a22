// The expander bench with every panel built at LANES = 3 or at LANES = 4
//
// The RTL's default, LANES = 5, is the one that the layout and the sign-off
// bench use. Each configuration below gives all eight panels of the bench's
// design another lane count, and the probe bound into every panel prints the
// count that the panel was built with, so that a run shows which it used.
`timescale 1ns / 1ps

module lanes_probe #(
    parameter int LANES = 0
) ();
  initial $display("PANEL %m LANES %0d", LANES);
endmodule

bind panel lanes_probe #(.LANES(LANES)) u_lanes_probe ();

config lanes3;
  design work.expander_tb;
  instance expander_tb.dut.u_panel0 use #(.LANES(3));
  instance expander_tb.dut.u_panel1 use #(.LANES(3));
  instance expander_tb.dut.u_panel2 use #(.LANES(3));
  instance expander_tb.dut.u_panel3 use #(.LANES(3));
  instance expander_tb.dut.u_panel4 use #(.LANES(3));
  instance expander_tb.dut.u_panel5 use #(.LANES(3));
  instance expander_tb.dut.u_panel6 use #(.LANES(3));
  instance expander_tb.dut.u_panel7 use #(.LANES(3));
endconfig

config lanes4;
  design work.expander_tb;
  instance expander_tb.dut.u_panel0 use #(.LANES(4));
  instance expander_tb.dut.u_panel1 use #(.LANES(4));
  instance expander_tb.dut.u_panel2 use #(.LANES(4));
  instance expander_tb.dut.u_panel3 use #(.LANES(4));
  instance expander_tb.dut.u_panel4 use #(.LANES(4));
  instance expander_tb.dut.u_panel5 use #(.LANES(4));
  instance expander_tb.dut.u_panel6 use #(.LANES(4));
  instance expander_tb.dut.u_panel7 use #(.LANES(4));
endconfig
