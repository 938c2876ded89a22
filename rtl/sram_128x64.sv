// Output bank
//
// The macro is clocked only in cycles with an access: its clock passes a clock gate
// that the chip enable opens. The gate's test enable is tied low, so the clock
// stops whenever the enable is low, in scan shift and in reset too.
module sram_128x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(1'b0),
      .gated_clk  (gated_clk)
  );

  fakeram7_128x64 u_macro (
      .clk    (gated_clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
  );

endmodule
