// Launceston-BWE expander: spine logic and the eight panel partitions
module expander (
    input  logic        core_clk,
    input  logic        reg_clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n,

    input  logic [63:0] weight_in_data,
    input  logic        weight_in_valid,
    output logic        weight_in_ready,

    output logic [31:0] weight_out0_data,
    output logic        weight_out0_valid,
    input  logic        weight_out0_ready,
    output logic [31:0] weight_out1_data,
    output logic        weight_out1_valid,
    input  logic        weight_out1_ready,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    // verilator lint_off UNUSEDSIGNAL
    // No register holds data above bit 23.
    input  logic [31:0] reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // Scan chains are stitched after placement.
    input  logic [16:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [16:0] scan_out
);

  localparam int RelayDepth = 3;

  // Resets
  logic [7:0] panel_rst_n;
  logic [3:0] spine_rst_n;
  logic       early_rst_n;
  logic       core_running;
  logic       reg_sync_rst_n;

  reset_control #(
      .RELAY_DEPTH(RelayDepth)
  ) u_reset_control (
      .core_clk      (core_clk),
      .reg_clk       (reg_clk),
      .core_rst_n    (core_rst_n),
      .reg_rst_n     (reg_rst_n),
      .panel_rst_n   (panel_rst_n),
      .spine_rst_n   (spine_rst_n),
      .early_rst_n   (early_rst_n),
      .core_running  (core_running),
      .reg_sync_rst_n(reg_sync_rst_n)
  );

  // Input parser
  logic        enable;
  logic [7:0]  credit_return;
  logic        errors_clear;
  logic [15:0] input_errors;
  logic        word_valid;
  logic [29:0] word_data;
  logic        vector_sent;
  logic        parser_idle;

  weight_parser u_weight_parser (
      .clk            (core_clk),
      .rst_n          (spine_rst_n[0]),
      .early_rst_n    (early_rst_n),
      .enable         (enable),
      .weight_in_data (weight_in_data),
      .weight_in_valid(weight_in_valid),
      .weight_in_ready(weight_in_ready),
      .credit_return  (credit_return),
      .errors_clear   (errors_clear),
      .input_errors   (input_errors),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .vector_sent    (vector_sent),
      .idle           (parser_idle)
  );

  // Broadcast
  logic [3:0]       beam_valid;
  logic [3:0][29:0] beam_data;
  logic [7:0]       beam_credit;

  beam_broadcast #(
      .RELAY_DEPTH(RelayDepth)
  ) u_beam_broadcast (
      .clk          (core_clk),
      .rst_n        (spine_rst_n),
      .word_valid   (word_valid),
      .word_data    (word_data),
      .beam_valid   (beam_valid),
      .beam_data    (beam_data),
      .beam_credit  (beam_credit),
      .credit_return(credit_return)
  );

  // Crossbar
  logic [7:0][2:0]  panel_map;
  logic [7:0]       bank_ready;
  logic [7:0]       bank_read;
  logic [7:0]       bank_valid;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 31:28 of a bank word are zero; the crossbar sets the framing bits.
  logic [7:0][31:0] bank_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][27:0] bank_weight;
  logic             drained;

  for (genvar panel = 0; panel < 8; panel++) begin : gen_bank_weight
    assign bank_weight[panel] = bank_data[panel][27:0];
  end

  panel_crossbar u_panel_crossbar (
      .clk              (core_clk),
      .rst_n            (spine_rst_n),
      .scan_en          (scan_en),
      .panel_map        (panel_map),
      .bank_ready       (bank_ready),
      .bank_read        (bank_read),
      .bank_valid       (bank_valid),
      .bank_data        (bank_weight),
      .weight_out0_data (weight_out0_data),
      .weight_out0_valid(weight_out0_valid),
      .weight_out0_ready(weight_out0_ready),
      .weight_out1_data (weight_out1_data),
      .weight_out1_valid(weight_out1_valid),
      .weight_out1_ready(weight_out1_ready),
      .vector_sent      (vector_sent),
      .parser_idle      (parser_idle),
      .drained          (drained)
  );

  // Register port
  logic [7:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][10:0] cfg_addr;
  logic [3:0][23:0] cfg_wdata;
  logic [7:0]       cfg_done;
  // verilator lint_off UNUSEDSIGNAL
  // No table entry is wider than 24 bits.
  logic [7:0][31:0] cfg_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][23:0] cfg_answer;
  logic [23:0]      reg_data;

  for (genvar panel = 0; panel < 8; panel++) begin : gen_cfg_answer
    assign cfg_answer[panel] = cfg_rdata[panel][23:0];
  end

  register_port u_register_port (
      .scan_en     (scan_en),
      .reg_clk     (reg_clk),
      .reg_rst_n   (reg_sync_rst_n),
      .reg_req     (reg_req),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata[23:0]),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_data),
      .core_running(core_running),
      .core_clk    (core_clk),
      .rst_n       (spine_rst_n),
      .early_rst_n (early_rst_n),
      .enable      (enable),
      .panel_map   (panel_map),
      .drained     (drained),
      .input_errors(input_errors),
      .errors_clear(errors_clear),
      .cfg_valid   (cfg_valid),
      .cfg_write   (cfg_write),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_done    (cfg_done),
      .cfg_rdata   (cfg_answer)
  );

  assign reg_rdata = {8'd0, reg_data};

  // Panels
  // verilator lint_off UNUSEDSIGNAL
  // Panel scan outputs are stitched after placement.
  logic [7:0][1:0] panel_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // South row, west to east
  panel u_panel0 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[0]),
      .panel_id   (3'd0),
      .beam_valid (beam_valid[0]),
      .beam_data  (beam_data[0]),
      .beam_credit(beam_credit[0]),
      .cfg_valid  (cfg_valid[0]),
      .cfg_write  (cfg_write[0]),
      .cfg_addr   (cfg_addr[0]),
      .cfg_wdata  ({8'd0, cfg_wdata[0]}),
      .cfg_done   (cfg_done[0]),
      .cfg_rdata  (cfg_rdata[0]),
      .bank_read  (bank_read[0]),
      .bank_ready (bank_ready[0]),
      .bank_valid (bank_valid[0]),
      .bank_data  (bank_data[0]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[0])
  );

  panel u_panel1 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[1]),
      .panel_id   (3'd1),
      .beam_valid (beam_valid[1]),
      .beam_data  (beam_data[1]),
      .beam_credit(beam_credit[1]),
      .cfg_valid  (cfg_valid[1]),
      .cfg_write  (cfg_write[1]),
      .cfg_addr   (cfg_addr[1]),
      .cfg_wdata  ({8'd0, cfg_wdata[1]}),
      .cfg_done   (cfg_done[1]),
      .cfg_rdata  (cfg_rdata[1]),
      .bank_read  (bank_read[1]),
      .bank_ready (bank_ready[1]),
      .bank_valid (bank_valid[1]),
      .bank_data  (bank_data[1]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[1])
  );

  panel u_panel2 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[2]),
      .panel_id   (3'd2),
      .beam_valid (beam_valid[2]),
      .beam_data  (beam_data[2]),
      .beam_credit(beam_credit[2]),
      .cfg_valid  (cfg_valid[2]),
      .cfg_write  (cfg_write[2]),
      .cfg_addr   (cfg_addr[2]),
      .cfg_wdata  ({8'd0, cfg_wdata[2]}),
      .cfg_done   (cfg_done[2]),
      .cfg_rdata  (cfg_rdata[2]),
      .bank_read  (bank_read[2]),
      .bank_ready (bank_ready[2]),
      .bank_valid (bank_valid[2]),
      .bank_data  (bank_data[2]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[2])
  );

  panel u_panel3 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[3]),
      .panel_id   (3'd3),
      .beam_valid (beam_valid[3]),
      .beam_data  (beam_data[3]),
      .beam_credit(beam_credit[3]),
      .cfg_valid  (cfg_valid[3]),
      .cfg_write  (cfg_write[3]),
      .cfg_addr   (cfg_addr[3]),
      .cfg_wdata  ({8'd0, cfg_wdata[3]}),
      .cfg_done   (cfg_done[3]),
      .cfg_rdata  (cfg_rdata[3]),
      .bank_read  (bank_read[3]),
      .bank_ready (bank_ready[3]),
      .bank_valid (bank_valid[3]),
      .bank_data  (bank_data[3]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[3])
  );

  // North row, west to east
  panel u_panel4 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[4]),
      .panel_id   (3'd4),
      .beam_valid (beam_valid[0]),
      .beam_data  (beam_data[0]),
      .beam_credit(beam_credit[4]),
      .cfg_valid  (cfg_valid[4]),
      .cfg_write  (cfg_write[0]),
      .cfg_addr   (cfg_addr[0]),
      .cfg_wdata  ({8'd0, cfg_wdata[0]}),
      .cfg_done   (cfg_done[4]),
      .cfg_rdata  (cfg_rdata[4]),
      .bank_read  (bank_read[4]),
      .bank_ready (bank_ready[4]),
      .bank_valid (bank_valid[4]),
      .bank_data  (bank_data[4]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[4])
  );

  panel u_panel5 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[5]),
      .panel_id   (3'd5),
      .beam_valid (beam_valid[1]),
      .beam_data  (beam_data[1]),
      .beam_credit(beam_credit[5]),
      .cfg_valid  (cfg_valid[5]),
      .cfg_write  (cfg_write[1]),
      .cfg_addr   (cfg_addr[1]),
      .cfg_wdata  ({8'd0, cfg_wdata[1]}),
      .cfg_done   (cfg_done[5]),
      .cfg_rdata  (cfg_rdata[5]),
      .bank_read  (bank_read[5]),
      .bank_ready (bank_ready[5]),
      .bank_valid (bank_valid[5]),
      .bank_data  (bank_data[5]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[5])
  );

  panel u_panel6 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[6]),
      .panel_id   (3'd6),
      .beam_valid (beam_valid[2]),
      .beam_data  (beam_data[2]),
      .beam_credit(beam_credit[6]),
      .cfg_valid  (cfg_valid[6]),
      .cfg_write  (cfg_write[2]),
      .cfg_addr   (cfg_addr[2]),
      .cfg_wdata  ({8'd0, cfg_wdata[2]}),
      .cfg_done   (cfg_done[6]),
      .cfg_rdata  (cfg_rdata[6]),
      .bank_read  (bank_read[6]),
      .bank_ready (bank_ready[6]),
      .bank_valid (bank_valid[6]),
      .bank_data  (bank_data[6]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[6])
  );

  panel u_panel7 (
      .core_clk   (core_clk),
      .rst_n      (panel_rst_n[7]),
      .panel_id   (3'd7),
      .beam_valid (beam_valid[3]),
      .beam_data  (beam_data[3]),
      .beam_credit(beam_credit[7]),
      .cfg_valid  (cfg_valid[7]),
      .cfg_write  (cfg_write[3]),
      .cfg_addr   (cfg_addr[3]),
      .cfg_wdata  ({8'd0, cfg_wdata[3]}),
      .cfg_done   (cfg_done[7]),
      .cfg_rdata  (cfg_rdata[7]),
      .bank_read  (bank_read[7]),
      .bank_ready (bank_ready[7]),
      .bank_valid (bank_valid[7]),
      .bank_data  (bank_data[7]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (panel_scan_out[7])
  );

  assign scan_out = '0;

endmodule
