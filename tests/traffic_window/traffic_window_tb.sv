// Times of the steady traffic of the expander bench's workload run
//
// The workload run drives 40 back-to-back vectors after its register setup. The
// bench measures its throughput from the first word of vector 8 to the first word
// of the last vector on output 0, when every unit runs at the full rate of one
// vector in 64 cycles. This wrapper runs the bench unchanged and prints the
// simulation times of those two words, so that power can be measured over the
// same window. It fails if the window is not a whole number of 64-cycle vectors.
module traffic_window_tb;
  expander_tb bench();

  localparam int MaxCycles = 65536;
  localparam int FirstVector = 8;

  realtime cycle_time[MaxCycles];
  realtime reset_release;

  initial reset_release = -1.0;

  always @(posedge bench.core_clk) begin
    if (bench.core_cycle < MaxCycles) cycle_time[bench.core_cycle] = $realtime;
  end

  always @(posedge bench.core_rst_n) reset_release = $realtime;

  final begin
    longint last;
    longint first_cycle;
    longint last_cycle;
    last = longint'(bench.vectors_out[0]) - 1;
    if (bench.test_name != "workload") begin
      $display("TRAFFIC WINDOW FAIL: run %s is not the workload run", bench.test_name);
    end else if (last <= FirstVector) begin
      $display("TRAFFIC WINDOW FAIL: only %0d vectors came out", last + 1);
    end else begin
      first_cycle = bench.first_word_cycle[0][FirstVector];
      last_cycle = bench.first_word_cycle[0][last];
      if (last_cycle >= MaxCycles || first_cycle <= 0) begin
        $display("TRAFFIC WINDOW FAIL: cycles %0d and %0d are out of range", first_cycle, last_cycle);
      end else if (last_cycle - first_cycle != 64 * (last - FirstVector)) begin
        $display("TRAFFIC WINDOW FAIL: %0d cycles for %0d vectors", last_cycle - first_cycle, last - FirstVector);
      end else begin
        $display("core reset released at %0.3f ns", reset_release);
        $display("vector %0d first word at cycle %0d, %0.3f ns", FirstVector, first_cycle, cycle_time[first_cycle]);
        $display("vector %0d first word at cycle %0d, %0.3f ns", last, last_cycle, cycle_time[last_cycle]);
        $display("run ends at %0.3f ns", $realtime);
        $display("TRAFFIC WINDOW %0.3f %0.3f", cycle_time[first_cycle], cycle_time[last_cycle]);
      end
    end
  end
endmodule
