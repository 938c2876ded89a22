// Register accesses of the expander bench, one line each with its reg_clk cycle
//
// Runs the bench unchanged and prints, for every access, the reg_clk cycle in
// which reg_req rose and the one in which reg_ack rose. The cycle is counted
// from the time of the change, not from an edge counter, so that the order in
// which a simulator wakes processes within a time step cannot move it.
module reg_access_tb;
  expander_tb bench();

  int accesses;
  realtime request_time;

  initial accesses = 0;

  function automatic longint reg_cycle(realtime at);
    return longint'($floor((at - bench.reg_phase_ns - 2.5) / 5.0)) + 1;
  endfunction

  always @(posedge bench.reg_req) request_time = $realtime;

  always @(posedge bench.reg_ack) begin
    if (bench.checking) begin
      $display("ACCESS %0d address %04h write %0b request cycle %0d acknowledge cycle %0d", accesses, bench.reg_addr,
               bench.reg_write, reg_cycle(request_time), reg_cycle($realtime));
      accesses++;
    end
  end

  final $display("ACCESSES %0d", accesses);
endmodule
