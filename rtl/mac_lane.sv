// Multiply-accumulate lane
//
// A lane takes one beam a cycle and sums, over a pass, the products of the
// beam coefficients with the twiddles of one element. The complex multiply is
// split over two stages on the upper and lower six bits of the twiddle. A
// finished sum waits in one of two result registers until calibration takes
// it, so the lane can already finish the next pass.
module mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               issue_valid,
    input  logic               issue_first,
    input  logic               issue_last,
    input  logic               issue_skip,
    input  logic [3:0]         issue_element,
    input  logic [27:0]        issue_beam,
    input  logic [16*5-1:0]    codebook_kx,
    input  logic [16*4-1:0]    codebook_ky,
    input  logic [16*5-1:0]    codebook_offset,
    input  logic               result_release,
    output logic               result_valid,
    output logic signed [27:0] result_i,
    output logic signed [27:0] result_q
);

  logic lane_clk;
  logic lane_enable;

  logic [3:0] valid;
  logic [3:0] first;
  logic [3:0] last;
  logic [3:0] skip;

  logic [27:0] beam;
  logic [3:0]  element;

  logic signed [11:0] coefficient_i1;
  logic signed [11:0] coefficient_q1;
  logic signed [11:0] coefficient_i2;
  logic signed [11:0] coefficient_q2;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic signed [5:0]  cosine_high;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_low;
  logic signed [18:0] real_high;
  logic signed [18:0] real_low;
  logic signed [18:0] imag_high;
  logic signed [18:0] imag_low;

  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [27:0] term_i;
  logic signed [27:0] term_q;
  logic               sum_done;
  logic               transfer;

  logic signed [27:0] slot_i [2];
  logic signed [27:0] slot_q [2];
  logic               write_slot;
  logic               read_slot;
  logic [1:0]         held;

  // Lane clock gate
  assign transfer    = sum_done && ((held != 2'd2) || result_release);
  assign lane_enable = issue_valid || (|valid) || transfer;

  clock_gate u_lane_clock_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
  );

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
      skip  <= '0;
    end else begin
      valid <= {valid[2:0], issue_valid};
      first <= {first[2:0], issue_first};
      last  <= {last[2:0], issue_last};
      skip  <= {skip[2:0], issue_skip};
    end
  end

  // Beam and element
  always_ff @(posedge lane_clk) begin
    beam    <= issue_beam;
    element <= issue_element;
  end

  twiddle u_twiddle (
      .clk            (lane_clk),
      .index          (beam[27:24]),
      .element_x      (element[1:0]),
      .element_y      (element[3:2]),
      .codebook_kx    (codebook_kx),
      .codebook_ky    (codebook_ky),
      .codebook_offset(codebook_offset),
      .cosine         (cosine),
      .sine           (sine)
  );

  // Coefficient alongside the twiddle
  always_ff @(posedge lane_clk) begin
    coefficient_i1 <= beam[11:0];
    coefficient_q1 <= beam[23:12];
    coefficient_i2 <= coefficient_i1;
    coefficient_q2 <= coefficient_q1;
  end

  // Complex multiply, upper and lower twiddle bits
  assign cosine_high = cosine[11:6];
  assign sine_high   = sine[11:6];
  assign cosine_low  = {1'b0, cosine[5:0]};
  assign sine_low    = {1'b0, sine[5:0]};

  always_ff @(posedge lane_clk) begin
    real_high <= 19'(coefficient_i2) * 19'(cosine_high) - 19'(coefficient_q2) * 19'(sine_high);
    real_low  <= 19'(coefficient_i2) * 19'(cosine_low) - 19'(coefficient_q2) * 19'(sine_low);
    imag_high <= 19'(coefficient_i2) * 19'(sine_high) + 19'(coefficient_q2) * 19'(cosine_high);
    imag_low  <= 19'(coefficient_i2) * 19'(sine_low) + 19'(coefficient_q2) * 19'(cosine_low);
  end

  // Accumulation over the pass
  assign term_i = skip[3] ? '0 : (28'(real_high) <<< 6) + 28'(real_low);
  assign term_q = skip[3] ? '0 : (28'(imag_high) <<< 6) + 28'(imag_low);

  always_ff @(posedge lane_clk) begin
    if (valid[3]) begin
      sum_i <= (first[3] ? '0 : sum_i) + term_i;
      sum_q <= (first[3] ? '0 : sum_q) + term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else if (valid[3] && last[3]) begin
      sum_done <= 1'b1;
    end else if (transfer) begin
      sum_done <= 1'b0;
    end
  end

  // Result registers
  always_ff @(posedge lane_clk) begin
    if (transfer) begin
      slot_i[write_slot] <= sum_i;
      slot_q[write_slot] <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      held       <= '0;
    end else begin
      if (transfer) begin
        write_slot <= !write_slot;
      end
      if (result_release) begin
        read_slot <= !read_slot;
      end
      held <= held + 2'(transfer) - 2'(result_release);
    end
  end

  assign result_valid = held != '0;
  assign result_i     = slot_i[read_slot];
  assign result_q     = slot_q[read_slot];

  // The schedule never lets a pass end while the previous sum still waits
  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(valid[3] && sum_done && !transfer));
      assert (!(result_release && !result_valid));
    end
  end

endmodule
