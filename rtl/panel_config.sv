// Panel configuration and lane sequencing
//
// We keep the panel's copies of the codebook and the panel map, and fold the
// panel's own column and row into a phase offset for every codebook entry.
// Table accesses are decoded here, and a calibration entry is held as its low
// half and written in one piece with its high half, in a cycle the staging
// buffer can spare. The sequencer copies each vector into the beam register and
// walks the lanes through its passes, never further ahead of calibration than
// the lanes can hold sums for.
module panel_config #(
    parameter int LANES      = 4,
    parameter bit SPLIT_LAST = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [2:0]           panel_id,

    input  logic                 cfg_valid,
    input  logic                 cfg_write,
    input  logic [10:0]          cfg_addr,
    input  logic [23:0]          cfg_wdata,
    output logic                 cfg_done,
    output logic [31:0]          cfg_rdata,

    output logic [16*5-1:0]      codebook_kx,
    output logic [16*4-1:0]      codebook_ky,
    output logic [16*5-1:0]      codebook_offset,

    input  logic                 fetch_wanted,
    input  logic                 staging_empty,
    output logic                 table_access,
    output logic                 table_write,
    output logic [7:0]           table_address,
    output logic [33:0]          table_write_data,
    input  logic [33:0]          table_read_data,

    input  logic                 read_available,
    input  logic [4:0]           read_count,
    input  logic [3:0]           read_bin,
    input  logic [3:0]           read_exponent,
    output logic                 load_start,
    input  logic                 load_write,
    input  logic [3:0]           load_index,

    output logic [LANES-1:0]     issue_valid,
    output logic [LANES-1:0]     issue_first,
    output logic [LANES-1:0]     issue_last,
    output logic [LANES-1:0]     issue_skip,
    output logic [LANES*4-1:0]   issue_beam,
    output logic [LANES*4-1:0]   issue_element,

    output logic                 vector_start,
    output logic [3:0]           vector_bin,
    output logic [3:0]           vector_exponent,
    input  logic                 group_taken
);

  localparam logic [1:0] REGION_CODEBOOK    = 2'b00;
  localparam logic [1:0] REGION_MAP         = 2'b01;
  localparam logic [1:0] REGION_CALIBRATION = 2'b10;

  // A pass may start while the two result registers of each lane are taken,
  // since its own sum then waits in the accumulator
  localparam int         PASSES          = (16 + LANES - 1) / LANES;
  localparam logic [2:0] LAST_PASS       = 3'(PASSES - 1);
  localparam logic [1:0] MAX_OUTSTANDING = 2'd3;

  logic config_clk;
  logic config_enable;

  logic [4:0] kx     [16];
  logic [3:0] ky     [16];
  logic [2:0] map    [8];
  logic [4:0] offset [16];
  logic       refresh;

  logic [2:0] position;
  logic [1:0] column;
  logic       row;

  logic [1:0] region;
  logic       codebook_write;
  logic       map_write;
  logic       low_write;
  logic       high_write;
  logic       high_match;
  logic       table_read_request;

  logic        held_valid;
  logic [7:0]  held_entry;
  logic [23:0] held_data;

  logic       table_pending;
  logic       table_read_half;
  logic       write_complete;
  logic [1:0] read_wait;

  logic        immediate_done;
  logic [31:0] immediate_rdata;
  logic [31:0] table_rdata;

  logic       current_active;
  logic [4:0] current_count;
  logic [2:0] pass;
  logic [4:0] beam;
  logic       issuing;
  logic       loaded_valid;
  logic [4:0] loaded_count;
  logic       loaded_ready;
  logic [1:0] outstanding;

  logic       split_pass;
  logic [4:0] beam_step;
  logic       issue_now;
  logic       pass_start;
  logic       last_beam;
  logic       vector_end;
  logic       advance_vector;

  // Access decode
  assign region             = cfg_addr[10:9];
  assign codebook_write     = cfg_valid && cfg_write && (region == REGION_CODEBOOK);
  assign map_write          = cfg_valid && cfg_write && (region == REGION_MAP);
  assign low_write          = cfg_valid && cfg_write && (region == REGION_CALIBRATION) && !cfg_addr[0];
  assign high_write         = cfg_valid && cfg_write && (region == REGION_CALIBRATION) && cfg_addr[0];
  assign high_match         = held_valid && (held_entry == cfg_addr[8:1]);
  assign table_read_request = cfg_valid && !cfg_write && (region == REGION_CALIBRATION);

  // Configuration registers, clocked only around a write
  assign config_enable = codebook_write || map_write || low_write || refresh || !rst_n;

  clock_gate u_config_clock_gate (
      .clk        (clk),
      .enable     (config_enable),
      .test_enable(scan_en),
      .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        kx[entry] <= '0;
        ky[entry] <= '0;
      end
      for (int entry = 0; entry < 8; entry++) begin
        map[entry] <= 3'(entry);
      end
    end else begin
      if (codebook_write) begin
        kx[cfg_addr[3:0]] <= cfg_wdata[4:0];
        ky[cfg_addr[3:0]] <= cfg_wdata[11:8];
      end
      if (map_write) begin
        map[cfg_addr[2:0]] <= cfg_wdata[2:0];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (low_write) begin
      held_entry <= cfg_addr[8:1];
      held_data  <= cfg_wdata[23:0];
    end
  end

  // Own position and folded phase offsets
  always_comb begin
    position = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (map[entry] == panel_id) begin
        position = 3'(entry);
      end
    end
  end

  assign column = position[1:0];
  assign row    = position[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
    end else begin
      refresh <= codebook_write || map_write;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        offset[entry] <= '0;
      end
    end else if (refresh) begin
      for (int entry = 0; entry < 16; entry++) begin
        offset[entry] <= {3'(kx[entry][2:0] * 3'(column)), 2'b00}
                       + {ky[entry][1:0] & {2{row}}, 3'b000};
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_codebook
    assign codebook_kx[entry*5 +: 5]     = kx[entry];
    assign codebook_ky[entry*4 +: 4]     = ky[entry];
    assign codebook_offset[entry*5 +: 5] = offset[entry];
  end

  // Held low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (low_write) begin
      held_valid <= 1'b1;
    end else if (high_write && high_match) begin
      held_valid <= 1'b0;
    end
  end

  // Table access, waiting for a cycle the staging buffer can spare
  assign table_access = table_pending && !(fetch_wanted && staging_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending  <= 1'b0;
      write_complete <= 1'b0;
      read_wait      <= '0;
    end else begin
      if ((high_write && high_match) || table_read_request) begin
        table_pending <= 1'b1;
      end else if (table_access) begin
        table_pending <= 1'b0;
      end
      write_complete <= table_access && table_write;
      read_wait      <= {read_wait[0], table_access && !table_write};
    end
  end

  always_ff @(posedge clk) begin
    if ((high_write && high_match) || table_read_request) begin
      table_write      <= cfg_write;
      table_address    <= cfg_addr[8:1];
      table_read_half  <= cfg_addr[0];
      table_write_data <= {cfg_wdata[9:0], held_data};
    end
  end

  // Answers
  always_comb begin
    immediate_done  = cfg_valid;
    immediate_rdata = '0;
    case (region)
      REGION_CODEBOOK: begin
        if (!cfg_write) begin
          immediate_rdata = {20'd0, ky[cfg_addr[3:0]], 3'd0, kx[cfg_addr[3:0]]};
        end
      end
      REGION_MAP: begin
        if (!cfg_write) begin
          immediate_rdata = {29'd0, map[cfg_addr[2:0]]};
        end
      end
      REGION_CALIBRATION: begin
        immediate_done  = low_write || (high_write && !high_match);
        immediate_rdata = {31'd0, high_write && !high_match};
      end
      default: begin
      end
    endcase
  end

  assign table_rdata = table_read_half ? {22'd0, table_read_data[33:24]} : {8'd0, table_read_data[23:0]};

  assign cfg_done  = immediate_done || write_complete || read_wait[1];
  assign cfg_rdata = read_wait[1] ? table_rdata : (immediate_done ? immediate_rdata : '0);

  // Lane sequencer
  assign split_pass = SPLIT_LAST && (pass == LAST_PASS);
  assign beam_step  = split_pass ? 5'(LANES) : 5'd1;
  assign issue_now  = current_active && (issuing || (outstanding < MAX_OUTSTANDING));
  assign pass_start = issue_now && !issuing;
  assign last_beam  = split_pass ? (beam + beam_step >= current_count) : (beam + 5'd1 == current_count);
  assign vector_end = issue_now && last_beam && (pass == LAST_PASS);

  assign advance_vector = loaded_valid && loaded_ready && (!current_active || vector_end);
  assign load_start     = read_available && !loaded_valid
                       && (!current_active || ((pass == LAST_PASS) && issue_now));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      pass           <= '0;
      beam           <= '0;
      issuing        <= 1'b0;
    end else if (advance_vector) begin
      current_active <= 1'b1;
      pass           <= '0;
      beam           <= '0;
      issuing        <= 1'b0;
    end else if (vector_end) begin
      current_active <= 1'b0;
      issuing        <= 1'b0;
    end else if (issue_now) begin
      if (last_beam) begin
        pass    <= pass + 3'd1;
        beam    <= '0;
        issuing <= 1'b0;
      end else begin
        beam    <= beam + beam_step;
        issuing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_vector) begin
      current_count <= loaded_count;
    end
    if (load_start) begin
      loaded_count <= read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
      loaded_ready <= 1'b0;
    end else if (load_start) begin
      loaded_valid <= 1'b1;
      loaded_ready <= 1'b0;
    end else if (advance_vector) begin
      loaded_valid <= 1'b0;
      loaded_ready <= 1'b0;
    end else if (loaded_valid && load_write && (load_index == 4'd0)) begin
      loaded_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, pass_start} - {1'b0, group_taken};
    end
  end

  // Lane issue
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic [4:0] lane_beam;
    logic [5:0] element;

    assign lane_beam = split_pass ? beam + 5'(lane) : beam;
    assign element   = split_pass ? 6'd15 : 6'(pass) * 6'(LANES) + 6'(lane);

    assign issue_valid[lane]           = issue_now && (element < 6'd16);
    assign issue_first[lane]           = !issuing;
    assign issue_last[lane]            = last_beam;
    assign issue_skip[lane]            = split_pass && (lane_beam >= current_count);
    assign issue_beam[lane*4 +: 4]     = lane_beam[3:0];
    assign issue_element[lane*4 +: 4]  = element[3:0];
  end

  // Calibration of the vector being loaded
  assign vector_start    = load_start;
  assign vector_bin      = read_bin;
  assign vector_exponent = read_exponent;


  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(group_taken && outstanding == 2'd0));
    end
  end

endmodule
