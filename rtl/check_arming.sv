// Enable of the design's own assertions
//
// Assertions in the units must not judge the random state that a simulation
// starts from, nor the state that a scan shift leaves, and the reset port alone
// cannot tell when that state is gone, because its relay flops start random too.
// Every core reset is held for at least 16 cycles, so the checks start once the
// reset has been low for 16 cycles in a row with scan_en low, and stop while
// scan_en is high. Synthesis removes this module, since nothing but assertions
// reads its output.
module check_arming (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    output logic armed
);

  // The start value matters only in simulation.
  // verilator lint_off PROCASSINIT
  logic [4:0] reset_cycles = '0;
  logic       seen_reset = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst_n || scan_en) reset_cycles <= '0;
    else if (reset_cycles != 5'd16) reset_cycles <= reset_cycles + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (scan_en) seen_reset <= 1'b0;
    else if (reset_cycles == 5'd16) seen_reset <= 1'b1;
  end

  assign armed = seen_reset && !scan_en;

endmodule
