// Output-bank reads through the panel map, merge and east-end buffers
//
// Each output walks its four positions in order and reads sixteen weights from the
// panel that the map puts there, starting a position only when that panel reports a
// whole vector and issuing only against free places in the east-end buffer. A weight
// passes a capture register above its column, a merge register in the middle and the
// output register at the east end, and the first and last bits are set at the merge.
// The unit also counts, per output, the vectors sent to the panels that have not yet
// left that output, which gives DRAINED.
module panel_crossbar #(
    parameter int BUFFER_WEIGHTS = 10
) (
    input  logic             clk,
    input  logic [3:0]       rst_n,
    input  logic             scan_en,
    input  logic [7:0][2:0]  panel_map,
    input  logic [7:0]       bank_ready,
    output logic [7:0]       bank_read,
    input  logic [7:0]       bank_valid,
    input  logic [7:0][27:0] bank_data,
    output logic [31:0]      weight_out0_data,
    output logic             weight_out0_valid,
    input  logic             weight_out0_ready,
    output logic [31:0]      weight_out1_data,
    output logic             weight_out1_valid,
    input  logic             weight_out1_ready,
    input  logic             vector_sent,
    input  logic             parser_idle,
    output logic             drained
);

  localparam int MiddleColumn = 1;
  localparam int EastColumn = 3;
  localparam int RoomBits = $clog2(BUFFER_WEIGHTS + 1);

  logic middle_rst_n;
  logic east_rst_n;

  assign middle_rst_n = rst_n[MiddleColumn];
  assign east_rst_n   = rst_n[EastColumn];

  // Panel side registers above the columns
  logic [7:0] ready_capture;
  logic [7:0] ready_seen;
  logic [7:0] owner;
  logic [7:0] read_request;

  for (genvar panel = 0; panel < 8; panel++) begin : gen_panel
    always_ff @(posedge clk) begin
      if (!rst_n[panel % 4]) begin
        ready_capture[panel] <= 1'b0;
        bank_read[panel]     <= 1'b0;
        owner[panel]         <= (panel >= 4);
      end else begin
        ready_capture[panel] <= bank_ready[panel];
        bank_read[panel]     <= read_request[panel];
        owner[panel]         <= (panel_map[4] == 3'(panel)) || (panel_map[5] == 3'(panel))
                                || (panel_map[6] == 3'(panel)) || (panel_map[7] == 3'(panel));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!middle_rst_n) ready_seen <= '0;
    else ready_seen <= ready_capture;
  end

  // Read issue
  // ready_seen lags the panel by several cycles, which is safe because a panel is
  // checked only at the start of a position, at least 64 cycles after its last start.
  logic [1:0]      issue;
  logic [1:0]      returned;
  logic [1:0][2:0] selected;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_issue
    logic [1:0]          position;
    logic [3:0]          element;
    logic                reading;
    logic [RoomBits-1:0] room;

    assign selected[output_index] = panel_map[4 * output_index + int'(position)];
    assign issue[output_index]    = (room != '0) && (reading || ready_seen[selected[output_index]]);

    always_ff @(posedge clk) begin
      if (!middle_rst_n) begin
        position <= '0;
        element  <= '0;
        reading  <= 1'b0;
        room     <= RoomBits'(BUFFER_WEIGHTS);
      end else begin
        if (issue[output_index]) begin
          element <= element + 4'd1;
          reading <= (element != 4'd15);
          if (element == 4'd15) position <= position + 2'd1;
        end
        room <= room - RoomBits'(issue[output_index]) + RoomBits'(returned[output_index]);
      end
    end
  end

  always_comb begin
    read_request = '0;
    for (int output_index = 0; output_index < 2; output_index++) begin
      if (issue[output_index]) read_request[selected[output_index]] = 1'b1;
    end
  end

  // Column capture
  logic [3:0][1:0]       capture_valid;
  logic [3:0][1:0][27:0] capture_data;

  for (genvar column = 0; column < 4; column++) begin : gen_column
    for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_output
      logic south_hit;
      logic north_hit;

      assign south_hit = bank_valid[column] && (owner[column] == 1'(output_index));
      assign north_hit = bank_valid[column + 4] && (owner[column + 4] == 1'(output_index));

      always_ff @(posedge clk) begin
        if (!rst_n[column]) capture_valid[column][output_index] <= 1'b0;
        else capture_valid[column][output_index] <= south_hit || north_hit;
      end

      always_ff @(posedge clk) begin
        capture_data[column][output_index] <= north_hit ? bank_data[column + 4] : bank_data[column];
      end
    end
  end

  // Merge and framing
  logic [1:0]       merge_valid;
  logic [1:0][29:0] merge_data;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_merge
    logic        any_valid;
    logic [27:0] merged;
    logic [5:0]  weight_index;

    always_comb begin
      any_valid = 1'b0;
      merged    = '0;
      for (int column = 0; column < 4; column++) begin
        any_valid = any_valid | capture_valid[column][output_index];
        if (capture_valid[column][output_index]) merged = merged | capture_data[column][output_index];
      end
    end

    always_ff @(posedge clk) begin
      if (!middle_rst_n) begin
        merge_valid[output_index] <= 1'b0;
        weight_index              <= '0;
      end else begin
        merge_valid[output_index] <= any_valid;
        if (any_valid) weight_index <= weight_index + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      merge_data[output_index] <= {weight_index == 6'd63, weight_index == 6'd0, merged};
    end
  end

  // East-end buffers
  logic [1:0]       out_valid;
  logic [1:0][29:0] out_data;
  logic [1:0]       out_ready;
  logic [1:0]       vector_left;

  assign out_ready = {weight_out1_ready, weight_out0_ready};

  for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_buffer
    output_buffer #(
        .DEPTH(BUFFER_WEIGHTS - 1),
        .WIDTH(30)
    ) u_buffer (
        .clk      (clk),
        .rst_n    (east_rst_n),
        .scan_en  (scan_en),
        .in_valid (merge_valid[output_index]),
        .in_data  (merge_data[output_index]),
        .out_valid(out_valid[output_index]),
        .out_data (out_data[output_index]),
        .out_ready(out_ready[output_index]),
        .taken    (returned[output_index])
    );

    always_ff @(posedge clk) begin
      if (!east_rst_n) vector_left[output_index] <= 1'b0;
      else vector_left[output_index] <= out_valid[output_index] && out_ready[output_index]
                                         && out_data[output_index][29];
    end
  end

  assign weight_out0_valid = out_valid[0];
  assign weight_out0_data  = {2'b00, out_data[0]};
  assign weight_out1_valid = out_valid[1];
  assign weight_out1_data  = {2'b00, out_data[1]};

  // Vectors in flight
  logic [1:0][5:0] pending;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_pending
    always_ff @(posedge clk) begin
      if (!middle_rst_n) pending[output_index] <= '0;
      else pending[output_index] <= pending[output_index] + 6'(vector_sent)
                                     - 6'(vector_left[output_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!middle_rst_n) drained <= 1'b1;
    else drained <= parser_idle && (pending[0] == '0) && (pending[1] == '0);
  end

endmodule
