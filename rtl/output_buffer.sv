// East-end weight buffer with the output register
//
// Every arriving word is written into a circular storage of DEPTH entries, and the
// output register, which drives the port, takes the oldest stored word, or the
// arriving one straight away while the storage is empty. The port's ready arrives late
// in the cycle, so every update is prepared for both of its values and ready only
// selects, and it never reaches the storage enables. The crossbar issues reads against
// DEPTH + 1 places, so the storage never overflows, and the registered taken pulse
// returns one place per word sent.
module output_buffer #(
    parameter int DEPTH = 9,
    parameter int WIDTH = 30
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready,
    output logic             taken
);

  localparam int IndexBits = $clog2(DEPTH);
  localparam int FillBits = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     storage[DEPTH];
  logic [IndexBits-1:0] head;
  logic [IndexBits-1:0] tail;
  logic [FillBits-1:0]  fill;
  logic                 stored;
  logic                 has_word;
  logic                 refill;
  logic [IndexBits-1:0] head_next;
  logic [IndexBits-1:0] head_waiting;
  logic [FillBits-1:0]  fill_kept;
  logic [FillBits-1:0]  fill_taken;
  logic [FillBits-1:0]  fill_waiting;
  logic [WIDTH-1:0]     oldest;
  logic [WIDTH-1:0]     next_word;
  logic [WIDTH-1:0]     held_word;

  // Both outcomes of ready
  assign stored       = (fill != '0);
  assign has_word     = stored || in_valid;
  assign refill       = !out_valid && has_word;
  assign head_next    = (head == IndexBits'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign head_waiting = refill ? head_next : head;
  assign fill_kept    = fill + FillBits'(in_valid);
  assign fill_taken   = fill_kept - 1'b1;
  assign fill_waiting = refill ? fill_taken : fill_kept;
  assign next_word    = stored ? oldest : in_data;
  assign held_word    = out_valid ? out_data : next_word;

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (in_valid) tail <= (tail == IndexBits'(DEPTH - 1)) ? '0 : tail + 1'b1;
      if (out_ready) begin
        if (has_word) head <= head_next;
        fill <= has_word ? fill_taken : fill_kept;
      end else begin
        head <= head_waiting;
        fill <= fill_waiting;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (in_valid) storage[tail] <= in_data;
  end

  always_comb begin
    oldest = storage[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (head == IndexBits'(index)) oldest = storage[index];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) out_valid <= 1'b0;
    else out_valid <= out_ready ? has_word : (out_valid || has_word);
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? next_word : held_word;
  end

  // Returned place
  always_ff @(posedge clk) begin
    if (!rst_n) taken <= 1'b0;
    else taken <= out_valid && out_ready;
  end

  // Held off while the reset is still unknown at power-up, before the reset
  // synchronizers have filled, so that a four-state run does not fail on X, and
  // during scan shift, which leaves the fill count random.
  overflow_check :
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (scan_en !== 1'b0))
                   !(in_valid && (fill == FillBits'(DEPTH)) && out_valid && !out_ready));

endmodule
