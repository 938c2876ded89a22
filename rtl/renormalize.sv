// Block renormalization
//
// Calibrated weights enter a 16-entry buffer in element order, while we track
// the magnitude bits of the vector to find its shift and output exponent. Once
// a whole vector is in and the output bank has a slot for it, the weights
// leave through the shift and rounding stage one a cycle and are written to
// the output bank two to a word. A read of the output bank in the same cycle
// holds the write, and the stages behind it, for that cycle.
module renormalize (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               value_valid,
    input  logic signed [17:0] value_i,
    input  logic signed [17:0] value_q,
    input  logic               value_last,
    input  logic [3:0]         value_exponent,
    output logic               entry_freed,

    input  logic               write_space,
    input  logic               write_ready,
    output logic               write_valid,
    output logic [2:0]         write_index,
    output logic [63:0]        write_data
);

  logic [35:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  logic [5:0] magnitude;
  logic [5:0] magnitude_seen;
  logic [2:0] block_shift;
  logic [3:0] headroom;
  logic [2:0] vector_shift;

  logic       pending_valid;
  logic [2:0] pending_shift;
  logic [3:0] pending_exponent;

  logic       active;
  logic       reading;
  logic [3:0] read_element;
  logic [2:0] active_shift;
  logic [3:0] active_exponent;
  logic       start;
  logic       advance;
  logic       read;

  logic        round_valid;
  logic [3:0]  round_element;
  logic        weight_valid;
  logic [3:0]  weight_element;
  logic [31:0] weight;
  logic [31:0] even_weight;

  // Weight buffer, one clock gate an entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_clock_gate (
        .clk        (clk),
        .enable     (value_valid && (write_pointer == 4'(index))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    logic [35:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {value_q, value_i};
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(value_valid);
      read_pointer  <= read_pointer + 4'(read);
    end
  end

  // Block shift: V >> s fits 12 bits once bits 16 to 11 + s of |V| are clear
  assign magnitude = value_i[16:11] ^ {6{value_i[17]}}
                   | value_q[16:11] ^ {6{value_q[17]}}
                   | magnitude_seen;

  always_comb begin
    block_shift = 3'd0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (magnitude[bit_index]) begin
        block_shift = 3'(bit_index + 1);
      end
    end
  end

  // Exponent saturates at 15
  assign headroom     = 4'd15 - value_exponent;
  assign vector_shift = ({1'b0, block_shift} > headroom) ? headroom[2:0] : block_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_seen <= '0;
      pending_valid  <= 1'b0;
    end else begin
      if (value_valid) begin
        magnitude_seen <= value_last ? '0 : magnitude;
      end
      if (value_valid && value_last) begin
        pending_valid <= 1'b1;
      end else if (start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && value_last) begin
      pending_shift    <= vector_shift;
      pending_exponent <= value_exponent + 4'(vector_shift);
    end
  end

  // Output phase
  assign start       = !active && pending_valid && write_space;
  assign advance     = !(weight_valid && weight_element[0] && !write_ready);
  assign read        = reading && advance;
  assign entry_freed = read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      reading        <= 1'b0;
      read_element   <= '0;
      round_valid    <= 1'b0;
      round_element  <= '0;
      weight_valid   <= 1'b0;
      weight_element <= '0;
    end else begin
      if (start) begin
        active       <= 1'b1;
        reading      <= 1'b1;
        read_element <= '0;
      end else begin
        if (write_valid && write_ready && (write_index == 3'd7)) begin
          active <= 1'b0;
        end
        if (read) begin
          reading      <= read_element != 4'd15;
          read_element <= read_element + 4'd1;
        end
      end

      if (advance) begin
        round_valid    <= read;
        round_element  <= read_element;
        weight_valid   <= round_valid;
        weight_element <= round_element;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_shift    <= pending_shift;
      active_exponent <= pending_exponent;
    end
  end

  renormalize_round u_round (
      .clk     (clk),
      .enable  (advance),
      .value_i (entry[read_pointer][17:0]),
      .value_q (entry[read_pointer][35:18]),
      .shift   (active_shift),
      .exponent(active_exponent),
      .weight  (weight)
  );

  // Pairs of weights to the output bank
  always_ff @(posedge clk) begin
    if (weight_valid && !weight_element[0]) begin
      even_weight <= weight;
    end
  end

  assign write_valid = weight_valid && weight_element[0];
  assign write_index = weight_element[3:1];
  assign write_data  = {weight, even_weight};


  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(value_valid && value_last && pending_valid && !start));
      assert (!(start && (reading || round_valid || weight_valid)));
    end
  end

endmodule
