// Panel partition
//
// One panel expands every broadcast vector over its own 4x4 elements: the beam
// buffer stores the vector, the MAC lanes sum the beams at each element with
// its twiddle, calibrate applies the element's calibration and taper for the
// vector's bin, renormalize gives the 16 weights one block exponent, and the
// output bank holds them for the crossbar. Every port is registered here at
// the partition boundary.
module panel #(
    parameter int LANES = 5
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic [2:0]  panel_id,

    input  logic        beam_valid,
    input  logic [29:0] beam_data,
    output logic        beam_credit,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [10:0] cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,

    input  logic        bank_read,
    output logic        bank_ready,
    output logic        bank_valid,
    output logic [31:0] bank_data,

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]  scan_out
);

  if (LANES < 3 || LANES > 5) begin : g_lanes_check
    $error("panel: LANES must be 3, 4 or 5");
  end

  // Pass plan: full passes of LANES elements, then the remaining elements.
  // A single remaining element is split over all lanes where a pass of its
  // own would take the vector past 64 cycles.
  localparam int FULL_PASSES = 16 / LANES;
  localparam int REMAINDER   = 16 % LANES;
  localparam bit SPLIT_LAST  = (REMAINDER == 1) && ((FULL_PASSES + 1) * 16 > 64);

  logic        reset_n;
  logic [2:0]  panel_id_q;
  logic        beam_valid_q;
  logic [29:0] beam_data_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [10:0] cfg_addr_q;
  logic [23:0] cfg_wdata_q;
  logic        bank_read_q;

  logic        credit;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        weight_ready;
  logic        weight_valid;
  logic [31:0] weight_data;

  logic [16*5-1:0] codebook_kx;
  logic [16*4-1:0] codebook_ky;
  logic [16*5-1:0] codebook_offset;

  logic        fetch_wanted;
  logic        staging_empty;
  logic        table_access;
  logic        table_write;
  logic [7:0]  table_address;
  logic [33:0] table_write_data;
  logic [33:0] table_read_data;

  logic        read_available;
  logic [4:0]  read_count;
  logic [3:0]  read_bin;
  logic [3:0]  read_exponent;
  logic        load_start;
  logic        load_write;
  logic [3:0]  load_index;
  logic [27:0] load_data;

  logic [LANES-1:0]    issue_valid;
  logic [LANES-1:0]    issue_first;
  logic [LANES-1:0]    issue_last;
  logic [LANES-1:0]    issue_skip;
  logic [LANES*4-1:0]  issue_beam;
  logic [LANES*4-1:0]  issue_element;
  logic [LANES*28-1:0] issue_word;

  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_release;
  logic [LANES*28-1:0] result_i;
  logic [LANES*28-1:0] result_q;
  logic                group_taken;

  logic        vector_start;
  logic [3:0]  vector_bin;
  logic [3:0]  vector_exponent;

  logic               value_valid;
  logic signed [17:0] value_i;
  logic signed [17:0] value_q;
  logic               value_last;
  logic [3:0]         value_exponent;
  logic               entry_freed;

  logic        write_space;
  logic        write_ready;
  logic        write_valid;
  logic [2:0]  write_index;
  logic [63:0] write_data;

  // Input registers
  always_ff @(posedge core_clk) begin
    reset_n     <= rst_n;
    panel_id_q  <= panel_id;
    beam_data_q <= beam_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[23:0];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beam_valid_q <= 1'b0;
      cfg_valid_q  <= 1'b0;
      bank_read_q  <= 1'b0;
    end else begin
      beam_valid_q <= beam_valid;
      cfg_valid_q  <= cfg_valid;
      bank_read_q  <= bank_read;
    end
  end

  // Output registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beam_credit <= 1'b0;
      cfg_done    <= 1'b0;
      bank_ready  <= 1'b0;
      bank_valid  <= 1'b0;
    end else begin
      beam_credit <= credit;
      cfg_done    <= access_done;
      bank_ready  <= weight_ready;
      bank_valid  <= weight_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_rdata <= access_rdata;
    bank_data <= weight_data;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  panel_config #(
      .LANES     (LANES),
      .SPLIT_LAST(SPLIT_LAST)
  ) u_panel_config (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .panel_id        (panel_id_q),
      .cfg_valid       (cfg_valid_q),
      .cfg_write       (cfg_write_q),
      .cfg_addr        (cfg_addr_q),
      .cfg_wdata       (cfg_wdata_q),
      .cfg_done        (access_done),
      .cfg_rdata       (access_rdata),
      .codebook_kx     (codebook_kx),
      .codebook_ky     (codebook_ky),
      .codebook_offset (codebook_offset),
      .fetch_wanted    (fetch_wanted),
      .staging_empty   (staging_empty),
      .table_access    (table_access),
      .table_write     (table_write),
      .table_address   (table_address),
      .table_write_data(table_write_data),
      .table_read_data (table_read_data),
      .read_available  (read_available),
      .read_count      (read_count),
      .read_bin        (read_bin),
      .read_exponent   (read_exponent),
      .load_start      (load_start),
      .load_write      (load_write),
      .load_index      (load_index),
      .issue_valid     (issue_valid),
      .issue_first     (issue_first),
      .issue_last      (issue_last),
      .issue_skip      (issue_skip),
      .issue_beam      (issue_beam),
      .issue_element   (issue_element),
      .vector_start    (vector_start),
      .vector_bin      (vector_bin),
      .vector_exponent (vector_exponent),
      .group_taken     (group_taken)
  );

  beam_buffer u_beam_buffer (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .word_valid    (beam_valid_q),
      .word_data     (beam_data_q),
      .credit        (credit),
      .read_available(read_available),
      .read_count    (read_count),
      .read_bin      (read_bin),
      .read_exponent (read_exponent),
      .load_start    (load_start),
      .load_write    (load_write),
      .load_index    (load_index),
      .load_data     (load_data)
  );

  beam_register #(
      .LANES(LANES)
  ) u_beam_register (
      .clk       (core_clk),
      .scan_en   (scan_en),
      .load_write(load_write),
      .load_index(load_index),
      .load_data (load_data),
      .read_index(issue_beam),
      .read_data (issue_word)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mac_lane u_mac_lane (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid[lane]),
        .issue_first    (issue_first[lane]),
        .issue_last     (issue_last[lane]),
        .issue_skip     (issue_skip[lane]),
        .issue_element  (issue_element[lane*4 +: 4]),
        .issue_beam     (issue_word[lane*28 +: 28]),
        .codebook_kx    (codebook_kx),
        .codebook_ky    (codebook_ky),
        .codebook_offset(codebook_offset),
        .result_release (result_release[lane]),
        .result_valid   (result_valid[lane]),
        .result_i       (result_i[lane*28 +: 28]),
        .result_q       (result_q[lane*28 +: 28])
    );
  end

  calibrate #(
      .LANES     (LANES),
      .SPLIT_LAST(SPLIT_LAST)
  ) u_calibrate (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .vector_start    (vector_start),
      .vector_bin      (vector_bin),
      .vector_exponent (vector_exponent),
      .result_valid    (result_valid),
      .result_i        (result_i),
      .result_q        (result_q),
      .result_release  (result_release),
      .group_taken     (group_taken),
      .fetch_wanted    (fetch_wanted),
      .staging_empty   (staging_empty),
      .table_access    (table_access),
      .table_write     (table_write),
      .table_address   (table_address),
      .table_write_data(table_write_data),
      .table_read_data (table_read_data),
      .value_valid     (value_valid),
      .value_i         (value_i),
      .value_q         (value_q),
      .value_last      (value_last),
      .value_exponent  (value_exponent),
      .entry_freed     (entry_freed)
  );

  renormalize u_renormalize (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .value_valid   (value_valid),
      .value_i       (value_i),
      .value_q       (value_q),
      .value_last    (value_last),
      .value_exponent(value_exponent),
      .entry_freed   (entry_freed),
      .write_space   (write_space),
      .write_ready   (write_ready),
      .write_valid   (write_valid),
      .write_index   (write_index),
      .write_data    (write_data)
  );

  output_bank u_output_bank (
      .clk         (core_clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .write_valid (write_valid),
      .write_index (write_index),
      .write_data  (write_data),
      .write_ready (write_ready),
      .write_space (write_space),
      .read_request(bank_read_q),
      .read_valid  (weight_valid),
      .read_data   (weight_data),
      .ready       (weight_ready)
  );

endmodule
