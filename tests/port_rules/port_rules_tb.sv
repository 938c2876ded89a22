// Input ready and register access times of one bench run, against the interface
// specification's rules
//
// Runs the bench unchanged and prints what scripts/port_rules.py judges:
//
// - READY_LATE N: a cycle in which weight_in_ready was low while ENABLE was 1, no
//   vector was open at the input and fewer than five vectors taken had still to
//   leave both outputs, N cycles after the last rising edge that took the last
//   beam of a vector or a word that aborted one (or since ENABLE rose, or since
//   the core domain left reset). READY_HELD counts the cycles in which the
//   condition held, and READY_HELD_FOUR those of them with four vectors waiting.
// - ACCESS KIND N: an access that took N reg_clk rising edges from reg_req rising
//   to reg_ack rising, KIND 'top' for CONTROL, STATUS and INPUT_ERRORS and reads of
//   MAP, 'panel' for the rest. ACCESS_EXCLUDED REASON: one the rule leaves out,
//   because a core reset, a register reset or scan shift fell inside it, or it
//   was the first after a register reset.
//
// The design's outputs are read at the falling edge, as the bench does, so that a
// transfer is the one the next rising edge makes.
`timescale 1ns / 1ps
module port_rules_tb;
  expander_tb bench();

  // Input framing and vectors in flight, seen at the ports
  bit     open;
  int     beams_left;
  longint cycle;
  longint last_event;
  longint completed;
  longint left_out[2];
  longint waiting;
  longint held;
  longint held_four;
  bit     enable_before;

  initial begin
    open = 0;
    beams_left = 0;
    cycle = 0;
    last_event = 0;
    completed = 0;
    left_out = '{0, 0};
    held = 0;
    held_four = 0;
    enable_before = 0;
  end

  always @(negedge bench.core_clk) begin
    logic [63:0] word;
    logic [4:0] count;
    bit good_header;
    bit enable;
    cycle++;
    enable = bench.dut.enable;
    if (!bench.core_rst_n || !bench.dut.early_rst_n || !bench.dut.spine_rst_n[0] || bench.scan_en !== 1'b0) begin
      // The reset discards every vector in flight.
      open = 0;
      completed = 0;
      left_out = '{0, 0};
      last_event = cycle;
    end else begin
      if (enable && !enable_before) last_event = cycle;
      waiting = completed - ((left_out[0] < left_out[1]) ? left_out[0] : left_out[1]);
      if (enable && !open && waiting < 5) begin
        held++;
        if (waiting == 4) held_four++;
        if (bench.weight_in_ready !== 1'b1) $display("READY_LATE %0d at %0t", cycle - last_event, $realtime);
      end
      if (bench.weight_in_valid && bench.weight_in_ready) begin
        word = bench.weight_in_data;
        count = word[8:4];
        good_header = (word[63:62] == 2'b01) && (count != 0) && (count <= 16);
        if (good_header && (enable || !open)) begin
          if (open) last_event = cycle + 1;
          open = 1;
          beams_left = count;
        end else if (word[63:62] == 2'b10 && open) begin
          beams_left--;
          if (beams_left == 0) begin
            open = 0;
            completed++;
            last_event = cycle + 1;
          end
        end else begin
          if (open) last_event = cycle + 1;
          open = 0;
        end
      end
      if (bench.weight_out0_valid && bench.weight_out0_ready && bench.weight_out0_data[29]) left_out[0]++;
      if (bench.weight_out1_valid && bench.weight_out1_ready && bench.weight_out1_data[29]) left_out[1]++;
    end
    enable_before = enable;
  end

  // Register accesses
  int  reg_edges;
  int  request_edge;
  bit  excluded;
  bit  after_reg_reset;
  int  accesses;
  string reason;
  string kind;

  initial begin
    reg_edges = 0;
    excluded = 0;
    after_reg_reset = 1;
    accesses = 0;
    reason = "";
  end

  always @(posedge bench.reg_clk) reg_edges++;

  always @(posedge bench.reg_req) begin
    request_edge = reg_edges;
    excluded = 0;
    if (after_reg_reset) begin
      excluded = 1;
      reason = "first_after_register_reset";
      after_reg_reset = 0;
    end
  end

  always @(negedge bench.reg_rst_n) begin
    after_reg_reset = 1;
    excluded = 1;
    reason = "register_reset";
  end

  always @(negedge bench.core_clk) begin
    if (bench.reg_req && !excluded) begin
      if (!bench.core_rst_n || !bench.dut.early_rst_n) begin
        excluded = 1;
        reason = "core_reset";
      end else if (bench.scan_en !== 1'b0) begin
        excluded = 1;
        reason = "scan_shift";
      end
    end
  end

  always @(posedge bench.reg_ack) begin
    #0.001;
    if (bench.checking) begin
      accesses++;
      if (excluded) begin
        $display("ACCESS_EXCLUDED %s", reason);
      end else begin
        kind = top_register(bench.reg_addr, bench.reg_write) ? "top" : "panel";
        $display("ACCESS %s %0d address %04h write %0b", kind, reg_edges - request_edge, bench.reg_addr,
                 bench.reg_write);
      end
    end
  end

  function automatic bit top_register(logic [15:0] address, logic write);
    if (address <= 16'h0002) return 1'b1;
    return !write && (address[15:3] == 13'h0004);
  endfunction

  final begin
    $display("READY_HELD %0d", held);
    $display("READY_HELD_FOUR %0d", held_four);
    $display("ACCESSES %0d", accesses);
  end
endmodule
