// Shift and rounding of one complex weight a cycle
//
// The full-precision weight and its shift are registered at the input, shifted
// right, rounded half to even, clamped to the 12-bit mantissa range and
// registered again as an output word. A rounding carry past 2047 saturates,
// because the block exponent is already fixed when the weight gets here.
module renormalize_round (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [17:0] value_i,
    input  logic signed [17:0] value_q,
    input  logic [2:0]         shift,
    input  logic [3:0]         exponent,
    output logic [31:0]        weight
);

  logic signed [17:0] value_i_q;
  logic signed [17:0] value_q_q;
  logic [2:0]         shift_q;
  logic [3:0]         exponent_q;
  logic signed [11:0] mantissa_i;
  logic signed [11:0] mantissa_q;

  function automatic logic signed [11:0] scale(input logic signed [17:0] value, input logic [2:0] amount);
    logic signed [17:0] shifted;
    logic [17:0]        remainder;
    logic [17:0]        half;
    logic               round_up;
    logic signed [18:0] rounded;
    shifted   = value >>> amount;
    remainder = value & ((18'd1 << amount) - 18'd1);
    half      = (18'd1 << amount) >> 1;
    round_up  = (amount != 3'd0) && ((remainder > half) || ((remainder == half) && shifted[0]));
    rounded   = 19'(shifted) + 19'(round_up);
    if (rounded > 19'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -19'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (enable) begin
      value_i_q  <= value_i;
      value_q_q  <= value_q;
      shift_q    <= shift;
      exponent_q <= exponent;
    end
  end

  assign mantissa_i = scale(value_i_q, shift_q);
  assign mantissa_q = scale(value_q_q, shift_q);

  always_ff @(posedge clk) begin
    if (enable) begin
      weight <= {4'd0, exponent_q, mantissa_q, mantissa_i};
    end
  end

endmodule
