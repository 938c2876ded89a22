// Self-checking testbench of the expander
`timescale 1ns / 1ps

module expander_tb;

  // Memory limits, as in model/gen_cases.py
  localparam int MaxInputWords = 4096;
  localparam int MaxSegments = 16;
  localparam int MaxRegWrites = 2048;
  localparam int MaxIndex = 32768;
  localparam int MaxGroupWords = 65536;
  localparam int QueueSize = 256;
  localparam int MaxVectorsOut = 1024;

  localparam int RegTimeout = 250;
  localparam int DrainTimeout = 30000;
  localparam int MaxConfigWindow = 8;

  // Register map
  localparam logic [15:0] Control = 16'h0000;
  localparam logic [15:0] Status = 16'h0001;
  localparam logic [15:0] InputErrors = 16'h0002;
  localparam logic [15:0] CodebookBase = 16'h0010;
  localparam logic [15:0] MapBase = 16'h0020;
  localparam logic [15:0] TableBase = 16'h1000;

  localparam int Enabled = 0;
  localparam int Drained = 1;
  localparam int RefusedWrite = 8;
  localparam int RefusedEnable = 9;
  localparam int CalHalfError = 10;

  localparam logic [31:0] LoMask = 32'h00ff_ffff;
  localparam logic [31:0] HiMask = 32'h0000_03ff;
  localparam logic [31:0] CodebookMask = 32'h0000_0f1f;
  localparam logic [31:0] MapMask = 32'h0000_0007;

  // Ports
  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [63:0] weight_in_data;
  logic        weight_in_valid;
  logic        weight_in_ready;
  logic [31:0] weight_out0_data;
  logic        weight_out0_valid;
  logic        weight_out0_ready;
  logic [31:0] weight_out1_data;
  logic        weight_out1_valid;
  logic        weight_out1_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  expander dut (
      .core_clk         (core_clk),
      .reg_clk          (reg_clk),
      .core_rst_n       (core_rst_n),
      .reg_rst_n        (reg_rst_n),
      .weight_in_data   (weight_in_data),
      .weight_in_valid  (weight_in_valid),
      .weight_in_ready  (weight_in_ready),
      .weight_out0_data (weight_out0_data),
      .weight_out0_valid(weight_out0_valid),
      .weight_out0_ready(weight_out0_ready),
      .weight_out1_data (weight_out1_data),
      .weight_out1_valid(weight_out1_valid),
      .weight_out1_ready(weight_out1_ready),
      .reg_req          (reg_req),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_ack          (reg_ack),
      .reg_rdata        (reg_rdata),
      .scan_en          (scan_en),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  logic [1:0] out_ready;
  logic [1:0] out_valid;
  logic [31:0] out_data[2];

  assign weight_out0_ready = out_ready[0];
  assign weight_out1_ready = out_ready[1];
  assign out_valid = {weight_out1_valid, weight_out0_valid};
  assign out_data[0] = weight_out0_data;
  assign out_data[1] = weight_out1_data;

  // Case data
  logic [31:0] sizes[16];
  logic [63:0] input_words[MaxInputWords];
  logic [31:0] input_tags[MaxInputWords];
  logic [31:0] segments[3*MaxSegments];
  logic [47:0] setup_writes[MaxRegWrites];
  logic [47:0] traffic_writes[MaxRegWrites];
  logic [31:0] group_index[MaxIndex];
  logic [31:0] group_words[MaxGroupWords];
  int vector_count;
  int config_count;

  string test_name;
  string data_folder;
  int seed;
  int vector_cycles;
  real period_ns;
  real reg_phase_ns;
  real watchdog_ns;
  int errors;
  bit checking;

  // Random numbers from +seed, one xorshift stream for each process so that
  // the order in which processes wake at an edge cannot change the sequences
  localparam int StreamInput = 0;
  localparam int StreamReady = 1;
  localparam int StreamTest = 2;
  localparam int StreamScanCore = 3;
  localparam int StreamScanReg = 4;

  int unsigned random_state[5];

  function automatic int unsigned random_next(int stream = StreamTest);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(int limit, int stream = StreamTest);
    return int'(random_next(stream) % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
  endtask

  longint core_cycle;
  realtime core_edge_time;
  realtime reg_edge_time;

  // Clocks, started once the plusargs are read
  // Each rising edge is stamped by the process that makes it, before any process
  // that the edge wakes can run. With clocks_on cleared each clock ends its high
  // phase and then stays low.
  bit clocks_on;
  real core_half_ns;
  real reg_half_ns;

  task automatic run_clocks();
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    clocks_on = 1'b1;
    core_half_ns = period_ns / 2.0;
    reg_half_ns = 2.5;
    fork
      forever begin
        #(core_half_ns);
        if (core_clk || clocks_on) core_clk = ~core_clk;
        if (core_clk) core_edge_time = $realtime;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_half_ns);
          if (reg_clk || clocks_on) reg_clk = ~reg_clk;
          if (reg_clk) reg_edge_time = $realtime;
        end
      end
    join_none
  endtask

  task automatic stop_clocks();
    clocks_on = 1'b0;
    wait (core_clk === 1'b0 && reg_clk === 1'b0);
    #(10.0);
  endtask

  // Sampling and driving away from the active edge
  // A process woken by a clock edge may run before or after the flops that the same
  // edge updates, and simulators order them differently. The bench therefore reads
  // the design's outputs as they were at the falling edge before, and drives its
  // inputs at the falling edge, so that every simulator sees the same cycles.
  logic seen_in_ready;
  logic [1:0] seen_valid;
  logic [31:0] seen_data[2];
  logic seen_ack;
  logic [31:0] seen_rdata;

  logic next_in_valid;
  logic [63:0] next_in_data;
  logic [1:0] next_ready;
  logic next_req;
  logic next_write;
  logic [15:0] next_addr;
  logic [31:0] next_wdata;

  always @(negedge core_clk) begin
    seen_in_ready = weight_in_ready;
    seen_valid = out_valid;
    seen_data[0] = out_data[0];
    seen_data[1] = out_data[1];
    weight_in_valid = next_in_valid;
    weight_in_data = next_in_data;
    out_ready = next_ready;
    if (scan_en) scan_in[15:0] = 16'(random_next(StreamScanCore));
  end

  always @(negedge reg_clk) begin
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;
    reg_req = next_req;
    reg_write = next_write;
    reg_addr = next_addr;
    reg_wdata = next_wdata;
    if (scan_en) scan_in[16] = random_next(StreamScanReg) % 2 == 1;
  end

  // Outputs change only on their own clock
  always @(weight_in_ready or weight_out0_valid or weight_out0_data or weight_out1_valid or weight_out1_data) begin
    if (checking && $realtime != core_edge_time) fail("a core_clk output changed between core_clk edges");
  end

  always @(reg_ack or reg_rdata) begin
    if (checking && $realtime != reg_edge_time) fail("a reg_clk output changed between reg_clk edges");
  end

  // Configurations a vector may have been computed with. A vector takes
  // config_low when its header is taken, and may also use any configuration up
  // to config_high at the time its words leave, which covers table writes that
  // complete while the vector is in flight.
  int config_low;
  int config_high;
  int config_after_reset;
  int pending_step_config;

  // Expected vectors, one queue per output
  int queue_vector[2][QueueSize];
  int queue_config[2][QueueSize];
  int queue_head[2];
  int queue_tail[2];
  int word_index[2];
  int group_low[2];
  int group_high[2];
  logic [31:0] candidates[2];
  int vectors_out[2];
  longint first_word_cycle[2][MaxVectorsOut];
  longint last_word_cycle[2][MaxVectorsOut];
  int vectors_pushed;
  int groups_after_write;
  int words_lost;

  function automatic int queue_length(int output_number);
    return queue_tail[output_number] - queue_head[output_number];
  endfunction

  function automatic logic [31:0] expected_word(int config_number, int vector, int position, int element);
    int group;
    group = int'(group_index[(config_number * vector_count + vector) * 8 + position]);
    return group_words[group*16+element];
  endfunction

  task automatic push_vector(input int vector);
    for (int o = 0; o < 2; o++) begin
      if (queue_length(o) >= QueueSize) fail("expected-vector queue overflow");
      queue_vector[o][queue_tail[o]%QueueSize] = vector;
      queue_config[o][queue_tail[o]%QueueSize] = config_low;
      queue_tail[o]++;
    end
    vectors_pushed++;
  endtask

  task automatic flush_output(input int output_number);
    queue_head[output_number] = queue_tail[output_number];
    word_index[output_number] = 0;
  endtask

  task automatic check_word(input int o, input logic [31:0] data);
    int vector;
    int position;
    int element;
    logic [31:0] expected;
    vector = queue_vector[o][queue_head[o]%QueueSize];
    position = 4 * o + word_index[o] / 16;
    element = word_index[o] % 16;

    if (element == 0) begin
      group_low[o] = queue_config[o][queue_head[o]%QueueSize];
      group_high[o] = config_high < group_low[o] ? group_low[o] : config_high;
      if (group_high[o] >= config_count) group_high[o] = config_count - 1;
      if (group_high[o] - group_low[o] >= MaxConfigWindow)
        fail($sformatf("vector %0d may use %0d table states, more than the bench resolves",
                       vector, group_high[o] - group_low[o] + 1));
      candidates[o] = '0;
      for (int c = group_low[o]; c <= group_high[o]; c++) candidates[o][c-group_low[o]] = 1'b1;
    end

    // the 16 words of a position must all match one configuration
    for (int c = group_low[o]; c <= group_high[o]; c++) begin
      if (candidates[o][c-group_low[o]] && expected_word(c, vector, position, element) !== data)
        candidates[o][c-group_low[o]] = 1'b0;
    end
    if (candidates[o] == '0) begin
      expected = expected_word(group_low[o], vector, position, element);
      if (group_high[o] > group_low[o])
        fail($sformatf("output %0d vector %0d word %0d: got %08h, expected %08h or a later table state", o, vector,
                       word_index[o], data, expected));
      else
        fail($sformatf("output %0d vector %0d word %0d: got %08h, expected %08h", o, vector, word_index[o], data,
                       expected));
    end
    if (element == 15 && !candidates[o][0]) groups_after_write++;

    if (word_index[o] == 0 && vectors_out[o] < MaxVectorsOut) first_word_cycle[o][vectors_out[o]] = core_cycle;
    word_index[o]++;
    if (word_index[o] == 64) begin
      if (vectors_out[o] < MaxVectorsOut) last_word_cycle[o][vectors_out[o]] = core_cycle;
      word_index[o] = 0;
      queue_head[o]++;
      vectors_out[o]++;
    end
  endtask

  // Input driver
  int drive_pointer;
  int drive_end;
  int drive_limit;
  longint taken_cycle[MaxInputWords];
  int drive_gap_percent;
  int segment_request;
  int reset_segment;
  bit vector_open;
  bit no_new_vectors;
  int max_outstanding;
  int flood_count;
  bit flood_offered;
  int segment_vectors;

  task automatic start_segment(input int segment, input int gap_percent);
    drive_gap_percent = gap_percent;
    segment_request = segment;
  endtask

  function automatic int segment_start(int segment);
    return int'(segments[3*segment]);
  endfunction

  function automatic int segment_length(int segment);
    return int'(segments[3*segment+1]);
  endfunction

  function automatic int segment_errors(int segment);
    return int'(segments[3*segment+2]);
  endfunction

  // Core reset tracking. An output may finish words of vectors from before the
  // reset until its valid first falls (state 1), and must then stay silent
  // (state 2) until weight_in_ready rises again.
  bit core_reset_tracking;
  int edges_since_fall;
  int ready_low_run;
  int output_reset_state[2];
  realtime core_fall_time;
  realtime reset_end_time;
  realtime last_ack_rise;
  int resets_done;

  always @(negedge core_rst_n) begin
    if (checking) begin
      core_reset_tracking = 1'b1;
      edges_since_fall = 0;
      ready_low_run = 0;
      output_reset_state[0] = 1;
      output_reset_state[1] = 1;
      core_fall_time = $realtime;
    end
  end


  task automatic core_reset_end();
    if (ready_low_run < 16)
      fail($sformatf("weight_in_ready was low for %0d cycles in a core reset, under 16", ready_low_run));
    if (core_rst_n !== 1'b1) fail("weight_in_ready rose while core_rst_n was low");
    if (last_ack_rise > $realtime - 16.0 * period_ns && last_ack_rise > core_fall_time)
      fail("reg_ack rose while the core domain was in reset");
    for (int o = 0; o < 2; o++) begin
      if (output_reset_state[o] == 1) fail($sformatf("weight_out%0d_valid stayed high through a core reset", o));
      flush_output(o);
      output_reset_state[o] = 0;
    end
    core_reset_tracking = 1'b0;
    vector_open = 1'b0;
    if (config_after_reset >= 0) begin
      config_low = config_after_reset;
      config_high = config_after_reset;
    end
    reset_end_time = $realtime;
    resets_done++;
    $display("core reset %0d: weight_in_ready low for %0d cycles", resets_done, ready_low_run);
  endtask

  // Flow-control observations
  int input_blocked_run;
  realtime idle_since;
  bit access_active;
  bit access_saw_idle;
  bit access_saw_busy;
  bit access_saw_reset;
  bit [1:0] hold_pending;
  logic [31:0] hold_data[2];

  function automatic int outstanding();
    int pending;
    pending = queue_length(0) > queue_length(1) ? queue_length(0) : queue_length(1);
    return pending + int'(vector_open);
  endfunction

  // Input driver and monitors on core_clk
  always @(posedge core_clk) begin
    logic [31:0] tag;
    bit transfer;
    core_cycle <= core_cycle + 1;

    if (checking) begin
      if ($isunknown(seen_in_ready)) fail("weight_in_ready is unknown");
      transfer = weight_in_valid && seen_in_ready;

      // input side of a core reset
      if (core_reset_tracking) begin
        edges_since_fall++;
        if (seen_in_ready) begin
          if (edges_since_fall >= 4) begin
            if (ready_low_run == 0) fail("weight_in_ready did not fall within 3 cycles of core_rst_n falling");
            core_reset_end();
          end else begin
            ready_low_run = 0;
          end
        end else begin
          ready_low_run++;
        end
      end

      if (transfer && flood_offered) begin
        flood_count--;
      end else if (transfer) begin
        tag = input_tags[drive_pointer];
        if (core_reset_tracking) begin
          // taken before weight_in_ready fell, so lost with the vectors in flight
          words_lost++;
        end else begin
          if (no_new_vectors && !vector_open) fail("a word was taken between vectors while ENABLE was 0");
          vector_open = tag[30];
          if (tag[31]) begin
            push_vector(int'(tag[15:0]));
            segment_vectors++;
          end
        end
        taken_cycle[drive_pointer] = core_cycle;
        drive_pointer++;
      end
      input_blocked_run = (weight_in_valid && !seen_in_ready) ? input_blocked_run + 1 : 0;

      // outputs
      for (int o = 0; o < 2; o++) begin
        if ($isunknown(seen_valid[o])) fail($sformatf("weight_out%0d_valid is unknown", o));
        if (output_reset_state[o] == 1 && !seen_valid[o]) begin
          flush_output(o);
          output_reset_state[o] = 2;
        end
        if (hold_pending[o] && !core_reset_tracking && (!seen_valid[o] || seen_data[o] !== hold_data[o]))
          fail($sformatf("weight_out%0d changed while waiting for ready", o));
        hold_pending[o] = seen_valid[o] && !out_ready[o];
        hold_data[o] = seen_data[o];
        if (seen_valid[o]) begin
          if (queue_length(o) == 0)
            fail($sformatf("weight_out%0d_valid is high with no vector expected", o));
          else if (out_ready[o]) check_word(o, seen_data[o]);
        end
      end

      // idle and busy seen by register accesses
      if (outstanding() == 0) begin
        if (idle_since < 0) idle_since = $realtime;
      end else begin
        idle_since = -1;
      end
      if (access_active) begin
        if (outstanding() == 0) access_saw_idle = 1'b1;
        else access_saw_busy = 1'b1;
        if (core_reset_tracking) access_saw_reset = 1'b1;
      end
    end

    // segment switch on request, or after a core reset has taken hold
    if (core_reset_tracking && edges_since_fall == 4 && reset_segment >= 0) begin
      segment_request = reset_segment;
      reset_segment = -1;
    end
    if (segment_request >= 0) begin
      drive_pointer = segment_start(segment_request);
      drive_end = drive_pointer + segment_length(segment_request);
      segment_vectors = 0;
      segment_request = -1;
    end

    flood_offered <= 1'b0;
    if (drive_pointer < drive_end && (drive_limit < 0 || drive_pointer < drive_limit) &&
        (drive_gap_percent == 0 || random_below(100, StreamInput) >= drive_gap_percent) &&
        (vector_open || outstanding() < max_outstanding)) begin
      next_in_valid = 1'b1;
      next_in_data  = input_words[drive_pointer];
    end else if (flood_count > 0 && drive_pointer >= drive_end) begin
      next_in_valid = 1'b1;
      next_in_data  = {random_next(StreamInput) % 2 == 0 ? 2'b00 : 2'b11, 30'(random_next(StreamInput)),
                       random_next(StreamInput)};
      flood_offered <= 1'b1;
    end else begin
      next_in_valid = 1'b0;
      next_in_data  = {random_next(StreamInput), random_next(StreamInput)};
    end
  end

  // Output ready patterns: 0 held low, 1 held high, 2 random
  int ready_mode[2];
  int ready_percent[2];

  always @(posedge core_clk) begin
    for (int o = 0; o < 2; o++) begin
      case (ready_mode[o])
        0: next_ready[o] = 1'b0;
        1: next_ready[o] = 1'b1;
        default: next_ready[o] = random_below(100, StreamReady) < ready_percent[o];
      endcase
    end
  end

  task automatic set_ready(input int output_number, input int mode, input int percent);
    ready_mode[output_number] = mode;
    ready_percent[output_number] = percent;
  endtask

  // Register port protocol
  bit ack_sampled;
  bit req_sampled;
  bit reg_reset_tracking;
  int reg_edges_since_fall;
  realtime request_time;

  always @(posedge reg_ack) begin
    last_ack_rise = $realtime;
    if (pending_step_config >= 0) begin
      config_low = pending_step_config;
      pending_step_config = -1;
    end
  end

  always @(negedge reg_rst_n) begin
    if (checking) begin
      reg_reset_tracking = 1'b1;
      reg_edges_since_fall = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if ($isunknown(seen_ack)) fail("reg_ack is unknown");
      if (reg_reset_tracking) begin
        reg_edges_since_fall++;
        if (reg_edges_since_fall >= 4 && seen_ack) fail("reg_ack high more than 3 reg_clk cycles into a register reset");
        if (reg_rst_n && reg_req) reg_reset_tracking = 1'b0;
      end else begin
        if (ack_sampled && !seen_ack && req_sampled) fail("reg_ack fell while reg_req was high");
        if (!ack_sampled && seen_ack && !req_sampled) fail("reg_ack rose without reg_req");
      end
    end
    ack_sampled = seen_ack;
    req_sampled = reg_req;
  end

  // Register accesses
  task automatic access_begin();
    access_active = 1'b1;
    access_saw_idle = 1'b0;
    access_saw_busy = 1'b0;
    access_saw_reset = core_reset_tracking;
    request_time = $realtime;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    waited = 0;
    while (seen_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > RegTimeout) begin
        fail("reg_ack stayed high before a request");
        return;
      end
    end
    next_write = write;
    next_addr  = address;
    next_wdata = data;
    next_req   = 1'b1;
    access_begin();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > RegTimeout) begin
        fail($sformatf("no reg_ack for the access to %04h", address));
        return;
      end
    end while (seen_ack !== 1'b1);
    access_active = 1'b0;
    read_data = seen_rdata;
    next_req   = 1'b0;
    next_write = random_next() % 2 == 0;
    next_addr  = 16'(random_next());
    next_wdata = random_next();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > RegTimeout) begin
        fail("reg_ack did not fall after reg_req fell");
        return;
      end
    end while (seen_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h read %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  bit expected_enable;

  // STATUS with ENABLED and DRAINED checked against the traffic seen
  task automatic read_status(output logic [31:0] status);
    reg_read_word(Status, status);
    if (status[Enabled] !== expected_enable) fail($sformatf("STATUS.ENABLED is %0b, ENABLE is %0b", status[Enabled], expected_enable));
    if (!access_saw_reset) begin
      if (status[Drained] && !access_saw_idle) fail("STATUS.DRAINED is 1 while vectors were in flight");
      if (!status[Drained] && !access_saw_busy && idle_since >= 0 && idle_since < request_time - 20.0 * period_ns)
        fail("STATUS.DRAINED is 0 with nothing in flight");
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS read %08h, expected %08h under mask %08h", what, status, expected, mask));
  endtask

  function automatic logic [31:0] flags(bit refused_write, bit refused_enable, bit cal_half_error);
    logic [31:0] value;
    value = '0;
    value[RefusedWrite] = refused_write;
    value[RefusedEnable] = refused_enable;
    value[CalHalfError] = cal_half_error;
    return value;
  endfunction

  localparam logic [31:0] FlagMask = 32'h0000_0700;

  function automatic logic [15:0] lo_address(int panel, int entry);
    return TableBase + 16'(512 * panel + 2 * entry);
  endfunction

  function automatic logic [15:0] hi_address(int panel, int entry);
    return lo_address(panel, entry) + 16'd1;
  endfunction

  task automatic write_entry(input int panel, input int entry, input logic [31:0] lo, input logic [31:0] hi);
    reg_write_word(lo_address(panel, entry), lo);
    reg_write_word(hi_address(panel, entry), hi);
  endtask

  task automatic read_entry(input int panel, input int entry, output logic [31:0] lo, output logic [31:0] hi);
    reg_read_word(lo_address(panel, entry), lo);
    reg_read_word(hi_address(panel, entry), hi);
    lo &= LoMask;
    hi &= HiMask;
  endtask

  task automatic expect_entry(input int panel, input int entry, input logic [31:0] lo, input logic [31:0] hi,
                              input string what);
    logic [31:0] got_lo;
    logic [31:0] got_hi;
    read_entry(panel, entry, got_lo, got_hi);
    if (got_lo !== (lo & LoMask) || got_hi !== (hi & HiMask))
      fail($sformatf("%s: entry %0d of panel %0d reads %06h/%03h, expected %06h/%03h", what, entry, panel, got_lo,
                     got_hi, lo & LoMask, hi & HiMask));
  endtask

  function automatic logic [31:0] random_lo();
    return random_next() & LoMask;
  endfunction

  function automatic logic [31:0] random_hi();
    return random_next() & HiMask;
  endfunction

  // Register writes from a data file
  task automatic play_writes(input bit from_setup, input int first, input int count);
    logic [47:0] item;
    for (int i = first; i < first + count; i++) begin
      item = from_setup ? setup_writes[i] : traffic_writes[i];
      reg_write_word(item[47:32], item[31:0]);
      if (item[47:32] == Control) expected_enable = item[0];
    end
  endtask

  // Waiting
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg_cycles(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_input_done(input int timeout);
    int waited;
    waited = 0;
    while (drive_pointer < drive_end || segment_request >= 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("input stalled at word %0d of %0d", drive_pointer, drive_end));
        return;
      end
    end
  endtask

  task automatic wait_outputs_done(input int timeout);
    int waited;
    waited = 0;
    while (queue_length(0) != 0 || queue_length(1) != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("outputs stalled with %0d and %0d vectors still expected", queue_length(0), queue_length(1)));
        return;
      end
    end
  endtask

  task automatic wait_vectors_out(input int output_number, input int count, input int timeout);
    int waited;
    waited = 0;
    while (vectors_out[output_number] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("output %0d sent %0d vectors, waiting for %0d", output_number, vectors_out[output_number], count));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int timeout);
    int waited;
    waited = 0;
    while (seen_in_ready !== 1'b1 || core_reset_tracking) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("weight_in_ready did not rise");
        return;
      end
    end
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(status);
      if (status[Drained]) return;
    end
    fail("STATUS.DRAINED did not rise");
  endtask

  task automatic run_segment(input int segment, input int gap_percent);
    start_segment(segment, gap_percent);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
  endtask

  task automatic expect_input_errors(input int count, input string what);
    reg_expect(InputErrors, 32'h0000_ffff, count, what);
  endtask

  // Bring-up
  task automatic start_up();
    weight_in_valid = 1'b0;
    weight_in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    next_in_valid = 1'b0;
    next_in_data = '0;
    next_req = 1'b0;
    next_write = 1'b0;
    next_addr = '0;
    next_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20.3);
    core_rst_n = 1'b1;
    #(3.1);
    reg_rst_n = 1'b1;
    checking = 1'b1;
    expected_enable = 1'b1;
    wait_ready(200);
  endtask

  task automatic setup_case();
    play_writes(1'b1, 0, int'(sizes[4]));
    expect_status(FlagMask | 32'h3, 32'h3, "after the setup writes");
  endtask

  task automatic finish_run();
    wait_input_done(DrainTimeout);
    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    wait_outputs_done(DrainTimeout);
    wait_core_cycles(200);
    if (resets_done == 0 && vectors_out[0] != vectors_out[1]) fail("the outputs sent different numbers of vectors");
    if (errors == 0) begin
      $display("vectors checked: %0d on output 0, %0d on output 1", vectors_out[0], vectors_out[1]);
      if (resets_done > 0) $display("core resets: %0d, words taken and lost in them: %0d", resets_done, words_lost);
      if (config_count > 1) $display("panel groups that used a table write before its acknowledge: %0d", groups_after_write);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Runs
  function automatic logic [31:0] setup_value(input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < int'(sizes[4]); i++) begin
      if (setup_writes[i][47:32] == address) value = setup_writes[i][31:0];
    end
    return value;
  endfunction

  task automatic wait_queue(input int output_number, input int length, input int timeout);
    int waited;
    waited = 0;
    while (queue_length(output_number) < length) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("output %0d never had %0d vectors waiting", output_number, length));
        return;
      end
    end
  endtask

  task automatic wait_input_blocked(input int cycles, input int timeout);
    int waited;
    waited = 0;
    while (input_blocked_run < cycles) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout || (drive_pointer >= drive_end && segment_request < 0)) begin
        fail("the input never stopped while an output was held");
        return;
      end
    end
  endtask

  // Sustained traffic with both readys high, for throughput and power
  task automatic run_workload();
    longint first;
    longint last;
    longint span[2];
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    run_segment(0, 0);

    first = 8;
    last = longint'(vectors_out[0]) - 1;
    for (int o = 0; o < 2; o++) span[o] = first_word_cycle[o][last] - first_word_cycle[o][first];
    $display("FIGURE cycles_per_vector %0d", (span[0] + last - first - 1) / (last - first));
    for (int o = 0; o < 2; o++) begin
      if (span[o] != vector_cycles * (last - first))
        fail($sformatf("output %0d took %0d cycles for %0d vectors, expected %0d", o, span[o], last - first,
                       vector_cycles * (last - first)));
    end
  endtask

  // One output held until the input stops, then random ready patterns
  task automatic run_stalls();
    int held;
    int other;
    int percents[4] = '{10, 40, 75, 100};
    setup_case();
    held = seed % 2;
    other = 1 - held;
    set_ready(held, 0, 0);
    set_ready(other, 2, 70);
    start_segment(0, 0);
    wait_input_blocked(400, 30000);
    $display("input stopped after %0d vectors with output %0d held", vectors_pushed, held);
    if (vectors_pushed < 4) fail("fewer than four vectors were taken ahead of a held output");
    if (vectors_out[other] == 0) fail("the free output sent nothing while the other was held");
    expect_status(32'h2, 32'h0, "vectors waiting on a held output");

    drive_gap_percent = 10;
    set_ready(held, 2, 50);
    wait_core_cycles(1500);
    set_ready(other, 0, 0);
    wait_core_cycles(1500);
    for (int phase = 0; phase < 8; phase++) begin
      set_ready(0, 2, percents[random_below(4)]);
      set_ready(1, 2, percents[random_below(4)]);
      wait_core_cycles(700);
    end
    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    wait_drained();
  endtask

  // One table write of writes.hex
  task automatic calibration_step(input int step);
    logic [47:0] lo;
    logic [47:0] hi;
    lo = traffic_writes[2*step];
    hi = traffic_writes[2*step+1];
    reg_write_word(lo[47:32], lo[31:0]);

    // from the CAL_HI request on, a vector in flight may see the new entry
    config_high = step + 1;
    pending_step_config = step + 1;
    reg_write_word(hi[47:32], hi[31:0]);
    if (pending_step_config >= 0) fail("no reg_ack rise seen for a CAL_HI write");
  endtask

  // Table writes during traffic, and the CAL_LO and CAL_HI pairing rules
  task automatic run_calwrite();
    logic [31:0] old_lo;
    logic [31:0] old_hi;
    logic [31:0] new_lo;
    logic [31:0] new_hi;
    logic [31:0] other_lo;
    logic [47:0] item;
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 2, 85);
    max_outstanding = 4;

    start_segment(0, 0);
    wait_vectors_out(0, 1, DrainTimeout);
    for (int step = 0; step < 8; step++) begin
      calibration_step(step);
      wait_reg_cycles(30 + random_below(30));
    end
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);

    // one-beam vectors back to back
    max_outstanding = 6;
    start_segment(1, 0);
    for (int step = 8; step < 16; step++) begin
      calibration_step(step);
      wait_reg_cycles(20 + random_below(30));
    end
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_status(FlagMask, 32'h0, "after the table writes");

    // final table contents
    for (int i = 0; i < 32; i++) begin
      bit rewritten;
      item = traffic_writes[i];
      rewritten = 1'b0;
      for (int j = i + 1; j < 32; j++) rewritten |= traffic_writes[j][47:32] == item[47:32];
      if (!rewritten) reg_expect(item[47:32], i % 2 == 0 ? LoMask : HiMask, item[31:0], "entry after a table write");
    end

    // CAL_HI with no held half
    old_lo = random_lo();
    old_hi = random_hi();
    write_entry(2, 16 * 5 + 12, old_lo, old_hi);
    reg_write_word(hi_address(2, 16 * 5 + 12), ~old_hi & HiMask);
    expect_status(FlagMask, flags(0, 0, 1), "CAL_HI with no held CAL_LO");
    expect_entry(2, 16 * 5 + 12, old_lo, old_hi, "refused CAL_HI");
    reg_write_word(Status, 32'h0);
    expect_status(FlagMask, flags(0, 0, 1), "STATUS written with 0");
    reg_write_word(Status, flags(0, 0, 1));
    expect_status(FlagMask, 32'h0, "CAL_HALF_ERROR cleared");

    // a second CAL_LO replaces the held half
    new_lo = random_lo();
    new_hi = random_hi();
    reg_write_word(lo_address(3, 16 * 9 + 12), random_lo());
    reg_write_word(lo_address(3, 16 * 9 + 12), new_lo);
    reg_write_word(hi_address(3, 16 * 9 + 12), new_hi);
    expect_entry(3, 16 * 9 + 12, new_lo, new_hi, "second CAL_LO before CAL_HI");
    expect_status(FlagMask, 32'h0, "second CAL_LO before CAL_HI");

    // CAL_HI of another entry than the held one
    other_lo = random_lo();
    write_entry(4, 16 * 2 + 12, other_lo, 32'h155);
    reg_write_word(lo_address(4, 16 * 7 + 12), random_lo());
    reg_write_word(hi_address(4, 16 * 2 + 12), 32'h2aa);
    expect_status(FlagMask, flags(0, 0, 1), "CAL_HI of another entry than the held CAL_LO");
    expect_entry(4, 16 * 2 + 12, other_lo, 32'h155, "CAL_HI of another entry");
    reg_write_word(Status, flags(0, 0, 1));

    // halves held in two panels at once
    old_lo = random_lo();
    new_lo = random_lo();
    reg_write_word(lo_address(5, 16 * 4 + 12), old_lo);
    reg_write_word(lo_address(6, 16 * 4 + 12), new_lo);
    reg_write_word(hi_address(5, 16 * 4 + 12), 32'h0f0);
    reg_write_word(hi_address(6, 16 * 4 + 12), 32'h30f);
    expect_entry(5, 16 * 4 + 12, old_lo, 32'h0f0, "CAL_LO held in two panels");
    expect_entry(6, 16 * 4 + 12, new_lo, 32'h30f, "CAL_LO held in two panels");
    expect_status(FlagMask, 32'h0, "CAL_LO held in two panels");
  endtask

  // Refused CODEBOOK, MAP and ENABLE writes, then a reprogrammed codebook and map
  task automatic run_refused();
    logic [47:0] item;
    logic [15:0] unlisted[9] = '{16'h0003, 16'h0008, 16'h000f, 16'h0028, 16'h0030, 16'h0fff, 16'h2000, 16'h8000, 16'hffff};
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 2, 70);
    start_segment(0, 20);
    wait_vectors_out(0, 3, DrainTimeout);

    // writes while running
    reg_write_word(CodebookBase + 5, ~setup_value(CodebookBase + 5));
    reg_write_word(MapBase + 2, 32'd6);
    expect_status(FlagMask, flags(1, 0, 0), "CODEBOOK and MAP writes while running");
    reg_expect(CodebookBase + 5, CodebookMask, setup_value(CodebookBase + 5), "refused CODEBOOK write");
    reg_expect(MapBase + 2, MapMask, 32'd2, "refused MAP write");
    reg_write_word(Status, flags(1, 0, 0));
    expect_status(FlagMask, 32'h0, "REFUSED_WRITE cleared");

    // ENABLE cleared with vectors still in flight
    set_ready(1, 0, 0);
    wait_queue(1, 3, DrainTimeout);
    reg_write_word(Control, 32'h0);
    expected_enable = 1'b0;
    no_new_vectors = 1'b1;
    reg_write_word(CodebookBase + 1, ~setup_value(CodebookBase + 1));
    expect_status(FlagMask | 32'h2, flags(1, 0, 0), "CODEBOOK write while draining");
    reg_expect(CodebookBase + 1, CodebookMask, setup_value(CodebookBase + 1), "CODEBOOK write while draining");
    set_ready(1, 2, 70);
    wait_outputs_done(DrainTimeout);
    wait_drained();
    reg_write_word(Status, flags(1, 0, 0));

    // ENABLE with a map that is not a permutation
    for (int p = 0; p < 8; p++) begin
      item = traffic_writes[p == 7 ? 6 : p];
      reg_write_word(MapBase + 16'(p), item[31:0]);
    end
    reg_write_word(Control, 32'h1);
    reg_expect(Control, 32'h1, 32'h0, "ENABLE with a repeated panel in MAP");
    expect_status(FlagMask, flags(0, 1, 0), "ENABLE with a repeated panel in MAP");
    wait_core_cycles(100);

    // proper map and new codebook while stopped
    play_writes(1'b0, 7, 17);
    expect_status(FlagMask, flags(0, 1, 0), "MAP and CODEBOOK writes while stopped");
    config_low = 1;
    config_high = 1;
    no_new_vectors = 1'b0;
    reg_write_word(Control, 32'h1);
    expected_enable = 1'b1;
    reg_expect(Control, 32'h1, 32'h1, "ENABLE with a permutation");
    reg_write_word(Status, flags(0, 1, 0));
    expect_status(FlagMask, 32'h0, "REFUSED_ENABLE cleared");
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    run_segment(1, 0);

    for (int i = 0; i < 24; i++) begin
      item = traffic_writes[i];
      reg_expect(item[47:32], i < 8 ? MapMask : CodebookMask, item[31:0], "MAP or CODEBOOK read back");
    end
    foreach (unlisted[i]) reg_expect(unlisted[i], 32'hffff_ffff, 32'h0, "unlisted address");
    reg_write_word(16'h0003, 32'hffff_ffff);
    reg_write_word(16'h002f, 32'hffff_ffff);
    reg_expect(16'h0003, 32'hffff_ffff, 32'h0, "unlisted address after a write");
    reg_expect(Control, 32'h1, 32'h1, "CONTROL after a write to an unlisted address");
  endtask

  // Core resets in mid-traffic, with register accesses around them
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] data_a;
    logic [31:0] old_lo;
    logic [31:0] old_hi;
    logic [31:0] value_a;
    logic [31:0] value_b;
    bit request_in_reset;
    int waited;
    setup_case();
    config_after_reset = 1;
    reg_write_word(CodebookBase, 32'h0000_0101);
    expect_status(FlagMask, flags(1, 0, 0), "CODEBOOK write while running");
    set_ready(0, 1, 100);
    set_ready(1, 2, 80);
    start_segment(0, 0);
    wait_vectors_out(0, 6, DrainTimeout);
    expect_input_errors(segment_errors(0), "malformed words before the core reset");
    if (drive_pointer >= drive_end) fail("the input segment ended before the core reset");

    // long reset with a read in flight and valid held high
    reset_segment = 1;
    fork
      reg_read_word(CodebookBase + 3, data);
      begin
        wait (access_active);
        #(2.3);
        core_rst_n = 1'b0;
        #(40.3);
        core_rst_n = 1'b1;
      end
    join
    if ((data & CodebookMask) != 0) fail("a read in flight across a core reset returned the value from before it");
    if (last_ack_rise < reset_end_time) fail("reg_ack rose before the core domain left reset");
    set_ready(1, 2, 30);
    expected_enable = 1'b1;
    reg_expect(Control, 32'h1, 32'h1, "CONTROL after a core reset");
    expect_status(FlagMask, 32'h0, "STATUS after a core reset");
    for (int k = 0; k < 16; k += 3) reg_expect(CodebookBase + 16'(k), CodebookMask, 32'h0, "CODEBOOK after a core reset");
    for (int p = 0; p < 8; p++) reg_expect(MapBase + 16'(p), MapMask, p, "MAP after a core reset");
    wait_vectors_out(0, vectors_out[0] + 2, DrainTimeout);
    if (drive_pointer >= drive_end) fail("the input segment ended before the one-cycle core reset");

    // one-cycle pulse, then a write in the first reg_clk cycle after it
    reset_segment = 2;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    #(period_ns);
    core_rst_n = 1'b1;
    reg_write_word(CodebookBase + 5, 32'h0000_0a07);
    expect_status(FlagMask, flags(1, 0, 0), "a write in the first reg_clk cycle after a core reset");
    reg_expect(CodebookBase + 5, CodebookMask, 32'h0, "a write in the first reg_clk cycle after a core reset");
    reg_write_word(Status, flags(1, 0, 0));
    set_ready(1, 2, 80);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(segment_errors(2), "malformed words after a core reset");

    // a core reset between CAL_LO and CAL_HI
    old_lo = random_lo();
    old_hi = random_hi();
    write_entry(6, 16 * 3 + 13, old_lo, old_hi);
    reg_write_word(lo_address(6, 16 * 3 + 13), ~old_lo & LoMask);
    reset_segment = 3;
    #(0.7);
    core_rst_n = 1'b0;
    #(20.0);
    core_rst_n = 1'b1;
    wait_ready(200);
    reg_write_word(hi_address(6, 16 * 3 + 13), ~old_hi & HiMask);
    expect_status(FlagMask, flags(0, 0, 1), "CAL_HI after a core reset");
    expect_entry(6, 16 * 3 + 13, old_lo, old_hi, "CAL_HI after a core reset");
    reg_write_word(Status, flags(0, 0, 1));

    // a core reset while reg_ack is high, then the next access
    value_a = random_lo();
    value_b = ~value_a & LoMask;
    write_entry(1, 16 * 8 + 13, value_a, 32'h0);
    write_entry(4, 16 * 11 + 13, value_b, 32'h0);
    @(posedge reg_clk);
    next_write = 1'b0;
    next_addr  = lo_address(1, 16 * 8 + 13);
    next_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > RegTimeout) fail("no reg_ack for the read before the core reset");
    end while (seen_ack !== 1'b1 && waited <= RegTimeout);
    data_a = seen_rdata;
    if ((data_a & LoMask) !== value_a) fail($sformatf("read A returned %08h, expected %06h", data_a, value_a));
    reset_segment = 4;
    #(1.7);
    core_rst_n = 1'b0;
    fork
      begin
        #(100.3);
        core_rst_n = 1'b1;
      end
    join_none
    repeat (10) begin
      @(posedge reg_clk);
      if (seen_ack !== 1'b1 || seen_rdata !== data_a) fail("reg_ack or reg_rdata changed in a core reset before reg_req fell");
    end
    next_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > RegTimeout) fail("reg_ack did not fall after reg_req fell");
    end while (seen_ack !== 1'b0 && waited <= RegTimeout);
    request_in_reset = !core_rst_n;
    reg_read_word(lo_address(4, 16 * 11 + 13), data);
    if ((data & LoMask) !== value_b)
      fail($sformatf("the access after a core reset read %08h, expected %06h", data, value_b));
    if (!request_in_reset) fail("the access after the core reset started after the reset had ended");
    if (last_ack_rise < reset_end_time) fail("reg_ack rose before the core domain left reset");
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(segment_errors(4), "malformed words after the fourth core reset");

    // a core reset while output 0 is held and the output banks of its row are full
    set_ready(0, 0, 0);
    set_ready(1, 2, 80);
    start_segment(5, 0);
    wait_input_blocked(200, DrainTimeout);
    $display("input stopped after %0d vectors of segment 5 with output 0 held", segment_vectors);
    reset_segment = 6;
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b0;
    #(period_ns * 3.0);
    core_rst_n = 1'b1;
    wait_ready(200);
    set_ready(0, 2, 60);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    if (segment_vectors == 0) fail("no vector was taken after the core reset with output 0 held");
    expect_input_errors(segment_errors(6), "malformed words after the last core reset");
  endtask

  // A register reset in the middle of an access
  task automatic interrupt_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input int cycles, input bit after_ack);
    int waited;
    @(posedge reg_clk);
    next_write = write;
    next_addr  = address;
    next_wdata = data;
    next_req   = 1'b1;
    if (after_ack) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (seen_ack !== 1'b1 && waited <= RegTimeout);
      if (waited > RegTimeout) fail("no reg_ack before the register reset");
    end else begin
      repeat (cycles) @(posedge reg_clk);
    end
    #(1.1);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    next_req = 1'b0;
    @(posedge reg_clk);
    #(2.2);
    reg_rst_n = 1'b1;
  endtask

  task automatic run_reg_reset();
    logic [31:0] old_lo;
    logic [31:0] old_hi;
    logic [31:0] new_lo;
    logic [31:0] new_hi;
    logic [31:0] next_lo;
    logic [31:0] next_hi;
    logic [31:0] got_lo;
    logic [31:0] got_hi;
    logic [31:0] data;
    int entry;
    setup_case();
    reg_write_word(CodebookBase, 32'h0000_0101);
    expect_status(FlagMask, flags(1, 0, 0), "CODEBOOK write while running");
    set_ready(0, 2, 85);
    set_ready(1, 2, 95);
    start_segment(0, 10);

    // a table write cut by the reset after 1, 3, 5 and 7 reg_clk cycles
    for (int i = 0; i < 4; i++) begin
      entry = 16 * i + 14;
      old_lo = random_lo();
      old_hi = random_hi();
      new_lo = ~old_lo & LoMask;
      new_hi = ~old_hi & HiMask;
      write_entry(i, entry, old_lo, old_hi);
      reg_write_word(lo_address(i, entry), new_lo);
      interrupt_access(1'b1, hi_address(i, entry), new_hi, 2 * i + 1, 1'b0);
      next_lo = random_lo();
      next_hi = random_hi();
      write_entry(7 - i, entry, next_lo, next_hi);
      expect_entry(7 - i, entry, next_lo, next_hi, "the write after a register reset");
      read_entry(i, entry, got_lo, got_hi);
      if (!((got_lo == old_lo && got_hi == old_hi) || (got_lo == new_lo && got_hi == new_hi)))
        fail($sformatf("a table write cut by a register reset left %06h/%03h, neither %06h/%03h nor %06h/%03h", got_lo,
                       got_hi, old_lo, old_hi, new_lo, new_hi));
      expect_status(FlagMask, flags(1, 0, 0), "STATUS after a register reset");
    end

    // a read cut by the reset, before and after its acknowledge
    old_lo = random_lo();
    new_lo = ~old_lo & LoMask;
    write_entry(2, 16 * 10 + 14, old_lo, 32'h0);
    write_entry(5, 16 * 10 + 14, new_lo, 32'h0);
    for (int i = 0; i < 2; i++) begin
      interrupt_access(1'b0, lo_address(2, 16 * 10 + 14), 32'h0, 4, i == 1);
      reg_read_word(lo_address(5, 16 * 10 + 14), data);
      if ((data & LoMask) !== new_lo)
        fail($sformatf("the read after a register reset returned %08h, expected %06h", data, new_lo));
    end

    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(segment_errors(0), "malformed words across register resets");
    reg_expect(Control, 32'h1, 32'h1, "CONTROL after register resets");
  endtask

  // Element values on rounding ties, their neighbours and both clamps
  task automatic run_rounding();
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 2, 70);
    run_segment(0, 0);
    wait_drained();
  endtask

  // INPUT_ERRORS saturates
  task automatic run_saturation();
    flood_count = 65540;
    while (flood_count > 0) wait_core_cycles(64);
    expect_input_errors(65535, "INPUT_ERRORS after 65540 invalid words");
    expect_status(FlagMask | 32'h3, 32'h3, "after 65540 invalid words");
    reg_write_word(InputErrors, 32'h0);
    expect_input_errors(0, "INPUT_ERRORS after a write");
  endtask

  // Malformed input words, runs of aborted vectors and aborts between good vectors
  task automatic run_malformed();
    int waited;
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    run_segment(0, 15);
    expect_input_errors(segment_errors(0), "malformed words of each kind");

    // eight aborted vectors, then good ones while both outputs are held
    set_ready(0, 0, 0);
    set_ready(1, 0, 0);
    start_segment(1, 0);
    waited = 0;
    while (segment_vectors < 4 || segment_request >= 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("fewer than four good vectors taken after eight aborted ones");
        break;
      end
    end
    wait_core_cycles(100);
    set_ready(0, 2, 60);
    set_ready(1, 1, 100);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(segment_errors(0) + segment_errors(1), "after a run of aborted vectors");
    reg_write_word(InputErrors, 32'h0000_1234);
    expect_input_errors(0, "INPUT_ERRORS after a write");

    set_ready(0, 2, 80);
    set_ready(1, 2, 50);
    run_segment(2, 25);
    expect_input_errors(segment_errors(2), "aborted vectors between good ones");
    wait_drained();

    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    reg_write_word(InputErrors, 32'h0);
    disabled_header(3);
  endtask

  // Input held part-way through a segment
  function automatic int header_count(int segment);
    int found;
    found = 0;
    for (int i = segment_start(segment); i < segment_start(segment) + segment_length(segment); i++)
      if (input_words[i][63:62] == 2'b01) found++;
    return found;
  endfunction

  function automatic int header_position(int segment, int number);
    int found;
    found = 0;
    for (int i = segment_start(segment); i < segment_start(segment) + segment_length(segment); i++) begin
      if (input_words[i][63:62] == 2'b01) begin
        if (found == number) return i;
        found++;
      end
    end
    return -1;
  endfunction

  // The driver offers no word from position limit on, and -1 lifts the hold. The
  // limit changes at a falling edge, so that the driver sees it at the next rising edge.
  task automatic hold_input(input int limit);
    @(negedge core_clk);
    drive_limit = limit;
  endtask

  task automatic wait_input_at(input int position, input int timeout);
    int waited;
    waited = 0;
    while (drive_pointer < position) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("input stalled at word %0d, waiting for word %0d", drive_pointer, position));
        return;
      end
    end
  endtask

  // Complete vectors leave the outputs while a later vector stays open
  // A vector taken in full must have left both outputs within LeaveBase cycles of
  // its last beam, and LeaveStep more for each vector ahead of it that has not yet
  // left. The gaps are the cycles the open vector is held.
  localparam int LeaveBase = 250;
  localparam int LeaveStep = 64;
  localparam int LongGap = 20000;
  localparam int ShortGap = 5000;

  task automatic hold_vector_open(input int segment, input int gap, input bit clear_enable);
    int open_header;
    int complete;
    int first_out[2];
    longint last_beam_cycle;
    longint delay[2];
    int leave_bound;
    open_header = header_position(segment, header_count(segment) - 1);
    complete = 0;
    for (int i = segment_start(segment); i < open_header; i++) complete += int'(input_tags[i][31]);
    for (int o = 0; o < 2; o++) begin
      first_out[o] = vectors_out[o];
      delay[o] = -1;
    end

    hold_input(open_header + 2);
    start_segment(segment, 0);
    wait_input_at(open_header + 2, DrainTimeout);
    last_beam_cycle = taken_cycle[open_header-1];
    if (clear_enable) begin
      reg_write_word(Control, 32'h0);
      expected_enable = 1'b0;
      no_new_vectors = 1'b1;
    end

    // The segment starts on a drained block, so at most complete - 1 vectors are ahead.
    leave_bound = LeaveBase + LeaveStep * (complete - 1);
    for (int o = 0; o < 2; o++) begin
      while (vectors_out[o] < first_out[o] + complete && core_cycle <= last_beam_cycle + leave_bound)
        @(negedge core_clk);
      if (vectors_out[o] < first_out[o] + complete)
        fail($sformatf("output %0d sent %0d of %0d complete vectors in the %0d cycles after the last beam, with a later vector open",
                       o, vectors_out[o] - first_out[o], complete, leave_bound));
      else
        delay[o] = last_word_cycle[o][first_out[o]+complete-1] - last_beam_cycle;
    end
    if (delay[0] >= 0 && delay[1] >= 0)
      $display("segment %0d: the last of %0d complete vectors left the outputs %0d and %0d cycles after its last beam",
               segment, complete, delay[0], delay[1]);
    expect_status(32'h2, 32'h0, "a vector open at the input");

    // rest of the open vector after the gap
    while (core_cycle < taken_cycle[open_header+1] + gap) @(negedge core_clk);
    if (vectors_out[0] > first_out[0] + complete || vectors_out[1] > first_out[1] + complete)
      fail("an output sent more than the complete vectors while a vector was open");
    hold_input(-1);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
  endtask

  task automatic run_open_vector();
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 1, 100);
    hold_vector_open(0, LongGap, 1'b1);
    wait_drained();

    no_new_vectors = 1'b0;
    reg_write_word(Control, 32'h1);
    expected_enable = 1'b1;
    hold_vector_open(1, ShortGap, 1'b0);
    wait_drained();

    for (int hold = 0; hold <= 60; hold += 12) trickle_open_vector(2, hold);
    enable_edge(3);
  endtask

  // Each one-beam vector is offered a cycle later after the start of a write that
  // clears ENABLE, so that one of them meets the cycle in which ENABLE falls. A
  // header taken then must still open its vector.
  bit enable_write_done;

  task automatic enable_edge(input int segment);
    int position;
    position = segment_start(segment);
    hold_input(position);
    start_segment(segment, 0);
    for (int offset = 0; offset < header_count(segment); offset++) begin
      enable_write_done = 1'b0;
      fork
        begin
          reg_write_word(Control, 32'h0);
          enable_write_done = 1'b1;
        end
      join_none
      wait_core_cycles(offset);
      hold_input(position + 2);
      wait (enable_write_done);
      wait_core_cycles(20);
      reg_write_word(Control, 32'h1);
      wait_input_at(position + 2, 1000);
      position += 2;
    end
    hold_input(-1);
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(0, "one-beam vectors offered as ENABLE fell");
    wait_drained();
  endtask

  // The open vector resumes with gaps after a short hold, so that its beams arrive
  // while the vector before it is copied from the same bank.
  task automatic trickle_open_vector(input int segment, input int hold);
    int open_header;
    open_header = header_position(segment, header_count(segment) - 1);
    hold_input(open_header + 2);
    start_segment(segment, 0);
    wait_input_at(open_header + 2, DrainTimeout);
    repeat (hold) @(negedge core_clk);
    drive_gap_percent = 70;
    hold_input(-1);
    wait_input_done(DrainTimeout);
    drive_gap_percent = 0;
    wait_outputs_done(DrainTimeout);
    wait_drained();
  endtask

  // A good header inside an open vector while ENABLE is 0 aborts it and opens nothing
  task automatic disabled_header(input int segment);
    int cut;
    cut = header_position(segment, 1);
    hold_input(cut);
    start_segment(segment, 0);
    wait_input_at(cut, 1000);

    reg_write_word(Control, 32'h0);
    expected_enable = 1'b0;
    no_new_vectors = 1'b1;
    repeat (20) @(negedge core_clk);
    hold_input(-1);
    wait_input_at(cut + 1, 20);
    repeat (200) @(negedge core_clk);
    if (drive_pointer != cut + 1) fail("beam words were taken after the header, with ENABLE at 0");
    if (input_blocked_run < 190)
      fail($sformatf("weight_in_ready was high %0d cycles after the header, with ENABLE at 0 and no vector open",
                     input_blocked_run));
    expect_input_errors(1, "a good header inside an open vector with ENABLE at 0");
    expect_status(32'h3, 32'h2, "after a good header aborted the open vector with ENABLE at 0");
    reg_write_word(CodebookBase, setup_value(CodebookBase));
    expect_status(FlagMask, 32'h0, "a CODEBOOK write while stopped");

    // the two waiting beams are stray once ENABLE is set
    no_new_vectors = 1'b0;
    reg_write_word(Control, 32'h1);
    expected_enable = 1'b1;
    wait_input_done(DrainTimeout);
    wait_outputs_done(DrainTimeout);
    expect_input_errors(segment_errors(segment), "stray beams after ENABLE was set again");
    wait_drained();
  endtask

  // Scan shift with vectors in flight, then both resets and the tables again
  localparam int ScanCycles = 2200;

  task automatic run_scan_shift();
    int in_flight;
    setup_case();
    set_ready(0, 1, 100);
    set_ready(1, 0, 0);
    start_segment(0, 0);
    wait_input_blocked(100, DrainTimeout);

    // rest of segment 0 given up, clocks stopped with output 1 held
    @(negedge core_clk);
    drive_end = drive_pointer;
    repeat (2) @(negedge core_clk);
    in_flight = outstanding();
    checking = 1'b0;
    stop_clocks();

    // shift at 100 MHz
    scan_en = 1'b1;
    #(10.0);
    core_half_ns = 5.0;
    reg_half_ns = 5.0;
    clocks_on = 1'b1;
    repeat (ScanCycles) @(posedge core_clk);
    stop_clocks();
    scan_en = 1'b0;
    $display("scan shift: %0d cycles at 100 MHz, %0d vectors in flight", ScanCycles, in_flight);

    // Both resets, 100 ns after the clocks resume. The bench forgets the vectors in
    // flight and resumes its checks only once ready has risen, since the outputs
    // hold shifted data until then.
    #(10.0);
    core_half_ns = period_ns / 2.0;
    reg_half_ns = 2.5;
    clocks_on = 1'b1;
    #(100.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40.3);
    core_rst_n = 1'b1;
    #(3.1);
    reg_rst_n = 1'b1;
    wait_ready(200);
    for (int o = 0; o < 2; o++) begin
      flush_output(o);
      output_reset_state[o] = 0;
    end
    hold_pending = '0;
    vector_open = 1'b0;
    input_blocked_run = 0;
    idle_since = $realtime;
    expected_enable = 1'b1;
    resets_done++;
    checking = 1'b1;

    reg_expect(Control, 32'h1, 32'h1, "CONTROL after the scan shift and resets");
    expect_status(FlagMask | 32'h3, 32'h3, "STATUS after the scan shift and resets");
    expect_input_errors(0, "INPUT_ERRORS after the scan shift and resets");
    for (int p = 0; p < 8; p++) reg_expect(MapBase + 16'(p), MapMask, p, "MAP after the scan shift and resets");
    for (int k = 0; k < 16; k++)
      reg_expect(CodebookBase + 16'(k), CodebookMask, 32'h0, "CODEBOOK after the scan shift and resets");

    setup_case();
    set_ready(0, 2, 80);
    set_ready(1, 1, 100);
    run_segment(1, 0);
    wait_drained();
  endtask

  // Case data
  // $readmemh only warns about a missing or short file, and a run on empty data
  // can pass, so every file is counted against the sizes in sizes.hex first.
  function automatic int data_words(input string path);
    int handle;
    int words;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    words = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line.substr(0, 1) != "//" && line[0] != " " && line[0] != "\n") words++;
    end
    $fclose(handle);
    return words;
  endfunction

  task automatic check_data_file(input string folder, input string name, input int expected);
    int words;
    words = data_words({folder, name});
    if (words < 0) fail({"missing data file ", folder, name});
    else if (words != expected)
      fail($sformatf("data file %s%s holds %0d words, expected %0d", folder, name, words, expected));
  endtask

  task automatic read_case(input string folder);
    check_data_file(folder, "sizes.hex", 7);
    if (errors > 0) return;
    $readmemh({folder, "sizes.hex"}, sizes);
    check_data_file(folder, "input.hex", int'(sizes[0]));
    check_data_file(folder, "tag.hex", int'(sizes[0]));
    check_data_file(folder, "segment.hex", 3 * int'(sizes[1]));
    check_data_file(folder, "setup.hex", int'(sizes[4]));
    check_data_file(folder, "writes.hex", int'(sizes[5]));
    check_data_file(folder, "index.hex", 8 * int'(sizes[2]) * int'(sizes[3]));
    check_data_file(folder, "group.hex", 16 * int'(sizes[6]));
    if (errors > 0) return;
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "tag.hex"}, input_tags);
    $readmemh({folder, "segment.hex"}, segments);
    $readmemh({folder, "setup.hex"}, setup_writes);
    $readmemh({folder, "writes.hex"}, traffic_writes);
    $readmemh({folder, "index.hex"}, group_index);
    $readmemh({folder, "group.hex"}, group_words);
    vector_count = int'(sizes[2]);
    config_count = int'(sizes[3]);
  endtask

  initial begin
    logic [31:0] unused;
    string folder;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // Cycles a vector in the workload run: the specification's 64, or the
    // slower rate of a panel built with fewer MAC lanes
    if (!$value$plusargs("vector_cycles=%d", vector_cycles)) vector_cycles = 64;
    if (!$value$plusargs("cases=%s", data_folder)) data_folder = "tests/cases/half_even";
    for (int stream = 0; stream < 5; stream++) random_state[stream] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + stream + 1);
    reg_phase_ns = 0.13 + 0.07 * (seed % 5);
    errors = 0;
    checking = 1'b0;
    core_cycle = 0;
    config_low = 0;
    config_high = 0;
    config_after_reset = -1;
    pending_step_config = -1;
    for (int o = 0; o < 2; o++) begin
      queue_head[o] = 0;
      queue_tail[o] = 0;
      word_index[o] = 0;
      vectors_out[o] = 0;
      output_reset_state[o] = 0;
      ready_mode[o] = 1;
      ready_percent[o] = 100;
      out_ready[o] = 1'b0;
      next_ready[o] = 1'b0;
    end
    hold_pending = '0;
    vectors_pushed = 0;
    segment_vectors = 0;
    groups_after_write = 0;
    words_lost = 0;
    drive_pointer = 0;
    drive_end = 0;
    drive_limit = -1;
    drive_gap_percent = 0;
    segment_request = -1;
    reset_segment = -1;
    vector_open = 1'b0;
    no_new_vectors = 1'b0;
    max_outstanding = 1000;
    flood_count = 0;
    flood_offered = 1'b0;
    core_reset_tracking = 1'b0;
    reg_reset_tracking = 1'b0;
    input_blocked_run = 0;
    idle_since = 0;
    access_active = 1'b0;
    last_ack_rise = -1000.0;
    core_fall_time = -1000.0;
    reset_end_time = -1000.0;
    resets_done = 0;
    ack_sampled = 1'b0;
    req_sampled = 1'b0;

    folder = {data_folder, "/", test_name, "/"};
    read_case(folder);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // about twice the length of each run
    case (test_name)
      "workload", "stalls": watchdog_ns = 60000.0;
      "saturation": watchdog_ns = 120000.0;
      "rounding": watchdog_ns = 110000.0;
      "open_vector": watchdog_ns = 85000.0;
      "scan_shift": watchdog_ns = 110000.0;
      default: watchdog_ns = 45000.0;
    endcase

    run_clocks();
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "calwrite": run_calwrite();
      "refused": run_refused();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "malformed": run_malformed();
      "saturation": run_saturation();
      "rounding": run_rounding();
      "open_vector": run_open_vector();
      "scan_shift": run_scan_shift();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
