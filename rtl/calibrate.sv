// Element calibration
//
// We take the lane sums one element a cycle, scale them to the beamspace value
// B and apply the element's calibration entry for the vector's bin, a complex
// multiply by the calibration value and a real multiply by the taper. The
// entries come from the 256x34 table through a four-entry staging buffer that a
// fetcher keeps filled ahead of use, and register-port accesses take the table
// in the other cycles. Each multiply is split over two stages on the upper and
// lower bits of the entry.
module calibrate #(
    parameter int LANES      = 4,
    parameter bit SPLIT_LAST = 1'b0
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic                      vector_start,
    input  logic [3:0]                vector_bin,
    input  logic [3:0]                vector_exponent,

    input  logic [LANES-1:0]          result_valid,
    input  logic [LANES*28-1:0]       result_i,
    input  logic [LANES*28-1:0]       result_q,
    output logic [LANES-1:0]          result_release,
    output logic                      group_taken,

    output logic                      fetch_wanted,
    output logic                      staging_empty,
    input  logic                      table_access,
    input  logic                      table_write,
    input  logic [7:0]                table_address,
    input  logic [33:0]               table_write_data,
    output logic [33:0]               table_read_data,

    output logic                      value_valid,
    output logic signed [17:0]        value_i,
    output logic signed [17:0]        value_q,
    output logic                      value_last,
    output logic [3:0]                value_exponent,
    input  logic                      entry_freed
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [3:0] queue_bin      [2];
  logic [3:0] queue_exponent [2];
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       queue_push_index;

  logic       fetch_vector;
  logic [3:0] fetch_element;
  logic       fetch;
  logic       fetch_last;
  logic       fetch_delayed;
  logic       access_read_delayed;

  logic        table_enable;
  logic [7:0]  table_sram_address;
  logic [33:0] table_sram_read_data;

  logic        staging_clk;
  logic [33:0] staging [4];
  logic [1:0]  staging_write_pointer;
  logic [1:0]  staging_read_pointer;
  logic [2:0]  staging_ready;
  logic [2:0]  staging_reserved;

  logic [3:0]           element;
  logic [LANE_BITS-1:0] lane;
  logic [LANES-1:0]     lane_select;
  logic                 split_element;
  logic                 lane_ready;
  logic                 group_end;
  logic                 take;
  logic [4:0]           credit;
  logic signed [27:0]   sum_i;
  logic signed [27:0]   sum_q;

  logic datapath_clk;
  logic [4:0] valid;
  logic [4:0] last;
  logic [3:0] exponent [5];

  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic signed [11:0] cal_i;
  logic signed [11:0] cal_q;
  logic [9:0]         taper1;
  logic [9:0]         taper2;
  logic [9:0]         taper3;
  logic signed [5:0]  cal_i_high;
  logic signed [5:0]  cal_q_high;
  logic signed [6:0]  cal_i_low;
  logic signed [6:0]  cal_q_low;
  logic signed [23:0] k_i_high;
  logic signed [23:0] k_i_low;
  logic signed [23:0] k_q_high;
  logic signed [23:0] k_q_low;
  logic signed [18:0] k_i;
  logic signed [18:0] k_q;
  logic signed [5:0]  taper_high;
  logic signed [5:0]  taper_low;
  logic signed [23:0] v_i_high;
  logic signed [23:0] v_i_low;
  logic signed [23:0] v_q_high;
  logic signed [23:0] v_q_low;

  // Vectors waiting for calibration
  assign queue_push_index = queue_count[1] || (queue_count[0] && !queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, vector_start} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_bin[0]      <= queue_bin[1];
      queue_exponent[0] <= queue_exponent[1];
    end
    if (vector_start) begin
      queue_bin[queue_push_index]      <= vector_bin;
      queue_exponent[queue_push_index] <= vector_exponent;
    end
  end

  // Fetcher, up to four entries ahead
  assign fetch_wanted  = (queue_count > {1'b0, fetch_vector}) && (staging_reserved < 3'd4);
  assign fetch         = fetch_wanted && !table_access;
  assign fetch_last    = fetch && (fetch_element == 4'd15);
  assign staging_empty = staging_reserved == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_vector        <= 1'b0;
      fetch_element       <= '0;
      fetch_delayed       <= 1'b0;
      access_read_delayed <= 1'b0;
    end else begin
      fetch_vector        <= fetch_vector + fetch_last - queue_pop;
      fetch_delayed       <= fetch;
      access_read_delayed <= table_access && !table_write;
      if (fetch) begin
        fetch_element <= fetch_element + 4'd1;
      end
    end
  end

  // Calibration and taper table
  assign table_enable       = table_access || fetch;
  assign table_sram_address = table_access ? table_address : {fetch_element, queue_bin[fetch_vector]};

  sram_256x34 u_table (
      .clk       (clk),
      .enable    (table_enable),
      .write     (table_access && table_write),
      .address   (table_sram_address),
      .write_data(table_write_data),
      .read_data (table_sram_read_data)
  );

  // Staging buffer and access register, loaded straight from the table
  clock_gate u_staging_clock_gate (
      .clk        (clk),
      .enable     (fetch_delayed || access_read_delayed),
      .test_enable(scan_en),
      .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (fetch_delayed) begin
      staging[staging_write_pointer] <= table_sram_read_data;
    end
    if (access_read_delayed) begin
      table_read_data <= table_sram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write_pointer <= '0;
      staging_read_pointer  <= '0;
      staging_ready         <= '0;
      staging_reserved      <= '0;
    end else begin
      staging_write_pointer <= staging_write_pointer + 2'(fetch_delayed);
      staging_read_pointer  <= staging_read_pointer + 2'(take);
      staging_ready         <= staging_ready + 3'(fetch_delayed) - 3'(take);
      staging_reserved      <= staging_reserved + 3'(fetch) - 3'(take);
    end
  end

  // Lane results in element order
  assign split_element = SPLIT_LAST && (element == 4'd15);
  assign lane_ready    = split_element ? (&result_valid) : |(result_valid & lane_select);
  assign group_end     = split_element || (lane == LANE_BITS'(LANES - 1)) || (element == 4'd15);
  assign take          = (queue_count != '0) && (staging_ready != '0) && (credit != '0) && lane_ready;
  assign group_taken   = take && group_end;
  assign queue_pop     = take && (element == 4'd15);

  for (genvar index = 0; index < LANES; index++) begin : g_release
    assign lane_select[index]    = lane == LANE_BITS'(index);
    assign result_release[index] = group_taken && (split_element || (int'(lane) >= index));
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane_select[index]) begin
        sum_i = result_i[index*28 +: 28];
        sum_q = result_q[index*28 +: 28];
      end
    end
    if (split_element) begin
      sum_i = '0;
      sum_q = '0;
      for (int index = 0; index < LANES; index++) begin
        sum_i = sum_i + result_i[index*28 +: 28];
        sum_q = sum_q + result_q[index*28 +: 28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= '0;
      lane    <= '0;
      credit  <= 5'd16;
    end else begin
      if (take) begin
        element <= element + 4'd1;
        lane    <= group_end ? '0 : lane + 1'b1;
      end
      credit <= credit - 5'(take) + 5'(entry_freed);
    end
  end

  // Datapath clock, running while an element is in the pipeline
  clock_gate u_calibrate_clock_gate (
      .clk        (clk),
      .enable     (take || (|valid[3:0])),
      .test_enable(scan_en),
      .gated_clk  (datapath_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last  <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        exponent[stage] <= '0;
      end
    end else begin
      valid       <= {valid[3:0], take};
      last        <= {last[3:0], element == 4'd15};
      exponent[0] <= queue_exponent[0];
      for (int stage = 1; stage < 5; stage++) begin
        exponent[stage] <= exponent[stage-1];
      end
    end
  end

  // Stage 0: B and the calibration entry
  always_ff @(posedge datapath_clk) begin
    b_i    <= sum_i[27:11];
    b_q    <= sum_q[27:11];
    cal_i  <= staging[staging_read_pointer][11:0];
    cal_q  <= staging[staging_read_pointer][23:12];
    taper1 <= staging[staging_read_pointer][33:24];
  end

  // Stage 1: complex multiply on the upper and lower six bits
  assign cal_i_high = cal_i[11:6];
  assign cal_q_high = cal_q[11:6];
  assign cal_i_low  = {1'b0, cal_i[5:0]};
  assign cal_q_low  = {1'b0, cal_q[5:0]};

  always_ff @(posedge datapath_clk) begin
    k_i_high <= 24'(b_i) * 24'(cal_i_high) - 24'(b_q) * 24'(cal_q_high);
    k_i_low  <= 24'(b_i) * 24'(cal_i_low) - 24'(b_q) * 24'(cal_q_low);
    k_q_high <= 24'(b_i) * 24'(cal_q_high) + 24'(b_q) * 24'(cal_i_high);
    k_q_low  <= 24'(b_i) * 24'(cal_q_low) + 24'(b_q) * 24'(cal_i_low);
    taper2   <= taper1;
  end

  // Stage 2: K = (B CAL) >> 11
  always_ff @(posedge datapath_clk) begin
    k_i    <= 19'(((30'(k_i_high) <<< 6) + 30'(k_i_low)) >>> 11);
    k_q    <= 19'(((30'(k_q_high) <<< 6) + 30'(k_q_low)) >>> 11);
    taper3 <= taper2;
  end

  // Stage 3: taper multiply on the upper and lower five bits
  assign taper_high = {1'b0, taper3[9:5]};
  assign taper_low  = {1'b0, taper3[4:0]};

  always_ff @(posedge datapath_clk) begin
    v_i_high <= 24'(k_i) * 24'(taper_high);
    v_i_low  <= 24'(k_i) * 24'(taper_low);
    v_q_high <= 24'(k_q) * 24'(taper_high);
    v_q_low  <= 24'(k_q) * 24'(taper_low);
  end

  // Stage 4: V = (K TAPER) >> 10
  always_ff @(posedge datapath_clk) begin
    value_i <= 18'(((28'(v_i_high) <<< 5) + 28'(v_i_low)) >>> 10);
    value_q <= 18'(((28'(v_q_high) <<< 5) + 28'(v_q_low)) >>> 10);
  end

  assign value_valid    = valid[4];
  assign value_last     = last[4];
  assign value_exponent = exponent[4];


  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(vector_start && queue_count == 2'd2 && !queue_pop));
      assert (!(fetch_last && fetch_vector));
      assert (!(queue_pop && !fetch_vector));
      assert (credit <= 5'd16);
    end
  end

endmodule
