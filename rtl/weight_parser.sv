// Input word checks, vector framing and beam-slot credits
//
// The first stage classifies each accepted word against the framing state, so
// weight_in_ready can follow the word on the port, and the credit counters are
// charged from its register. The second stage forwards headers, beams and abort markers to the broadcast. It holds
// at most one word, which is needed when a good header arrives inside an open vector
// and an abort marker must go out ahead of it. A held word of a vector that is being
// aborted is dropped rather than sent, and a held header that was never sent returns
// its credit at once, so the lag never grows beyond one word.
module weight_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        early_rst_n,
    input  logic        enable,
    // verilator lint_off UNUSEDSIGNAL
    // Bits 61:28 carry no field of any input word.
    input  logic [63:0] weight_in_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        weight_in_valid,
    output logic        weight_in_ready,
    input  logic [7:0]  credit_return,
    input  logic        errors_clear,
    output logic [15:0] input_errors,
    output logic        word_valid,
    output logic [29:0] word_data,
    output logic        vector_sent,
    output logic        idle
);

  localparam logic [1:0] KindHeader = 2'b01;
  localparam logic [1:0] KindBeam = 2'b10;
  localparam logic [1:0] KindAbort = 2'b11;

  typedef enum logic [2:0] {
    WordNone,
    WordHeader,
    WordReplace,
    WordBeam,
    WordAbort,
    WordError
  } word_class_t;

  // Port word decode
  logic [1:0] kind;
  logic [4:0] count;
  logic       take;
  logic       is_header;
  logic       is_beam;
  logic       good_header;

  assign kind        = weight_in_data[63:62];
  assign count       = weight_in_data[8:4];
  assign take        = weight_in_valid & weight_in_ready;
  assign is_header   = (kind == KindHeader);
  assign is_beam     = (kind == KindBeam);
  assign good_header = is_header & (count != 5'd0) & (!count[4] | (count[3:0] == 4'd0));

  // Framing
  logic        vector_open;
  logic [4:0]  beams_left;
  logic        open_next;
  logic [4:0]  left_next;
  word_class_t class_next;
  logic        closing_next;

  always_comb begin
    open_next    = vector_open;
    left_next    = beams_left;
    class_next   = WordNone;
    closing_next = 1'b0;
    if (take) begin
      // With ENABLE clear, a good header inside a vector only aborts it.
      if (good_header && (enable || !vector_open)) begin
        open_next  = 1'b1;
        left_next  = count;
        class_next = vector_open ? WordReplace : WordHeader;
      end else if (is_beam && vector_open) begin
        left_next    = beams_left - 5'd1;
        open_next    = (beams_left != 5'd1);
        closing_next = (beams_left == 5'd1);
        class_next   = WordBeam;
      end else begin
        open_next  = 1'b0;
        class_next = vector_open ? WordAbort : WordError;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_open <= 1'b0;
      beams_left  <= '0;
    end else begin
      vector_open <= open_next;
      beams_left  <= left_next;
    end
  end

  // First stage register
  word_class_t word_class;
  logic        word_closing;
  logic [27:0] word_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_class   <= WordNone;
      word_closing <= 1'b0;
    end else begin
      word_class   <= class_next;
      word_closing <= closing_next;
    end
  end

  // The payload follows the port's valid alone, which keeps its enables off the path
  // to weight_in_ready. word_class tells whether the word was taken.
  always_ff @(posedge clk) begin
    if (weight_in_valid) word_payload <= weight_in_data[27:0];
  end

  // Credit counters
  // A header replacing an open vector is taken without a credit check, because the
  // slot of the aborted vector is freed by the abort marker ahead of it. Its counter
  // then runs below zero until the panel's abort credit comes back, so the counters
  // are signed.
  logic              spend;
  logic              refund;
  logic signed [5:0] credits          [8];
  logic        [7:0] has_one;
  logic        [7:0] has_two;
  logic              credit_available;

  assign spend = (word_class == WordHeader) || (word_class == WordReplace);

  for (genvar panel = 0; panel < 8; panel++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[panel] <= 6'sd4;
      end else begin
        credits[panel] <= credits[panel] + $signed({5'd0, credit_return[panel]})
                          + $signed({5'd0, refund}) - $signed({5'd0, spend});
      end
    end

    assign has_one[panel] = (credits[panel] > 6'sd0);
    assign has_two[panel] = (credits[panel] > 6'sd1);
  end

  // Input ready
  // A header on the port opens a vector, so the credits matter only without one,
  // and then only the header charged in this cycle is still missing from the
  // counters. Credits returned in this cycle count from the next one on.
  assign credit_available = spend ? (&has_two) : (&has_one);

  always_ff @(posedge clk) begin
    if (!early_rst_n) weight_in_ready <= 1'b0;
    else weight_in_ready <= open_next | (enable & credit_available);
  end

  // Held word and forwarding
  logic        held_valid;
  logic        held_header;
  logic        held_closing;
  logic [27:0] held_payload;
  logic        emit;
  logic [29:0] emit_data;
  logic        emit_closing;
  logic        hold_load;
  logic        held_valid_next;

  always_comb begin
    emit            = 1'b0;
    emit_data       = {KindAbort, 28'd0};
    emit_closing    = 1'b0;
    refund          = 1'b0;
    hold_load       = 1'b0;
    held_valid_next = held_valid;
    unique case (word_class)
      WordHeader, WordBeam: begin
        if (held_valid) begin
          emit         = 1'b1;
          emit_data    = {held_header ? KindHeader : KindBeam, held_payload};
          emit_closing = held_closing;
          hold_load    = 1'b1;
        end else begin
          emit         = 1'b1;
          emit_data    = {(word_class == WordHeader) ? KindHeader : KindBeam, word_payload};
          emit_closing = word_closing;
        end
      end
      WordReplace, WordAbort: begin
        // An unsent header is dropped with its credit, otherwise the vector is aborted.
        if (held_valid && held_header) refund = 1'b1;
        else emit = 1'b1;
        hold_load       = (word_class == WordReplace);
        held_valid_next = (word_class == WordReplace);
      end
      default: begin
        if (held_valid) begin
          emit            = 1'b1;
          emit_data       = {held_header ? KindHeader : KindBeam, held_payload};
          emit_closing    = held_closing;
          held_valid_next = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      word_valid  <= 1'b0;
      vector_sent <= 1'b0;
    end else begin
      held_valid  <= held_valid_next;
      word_valid  <= emit;
      vector_sent <= emit & emit_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_header  <= (word_class != WordBeam);
      held_closing <= word_closing;
      held_payload <= word_payload;
    end
    if (emit) word_data <= emit_data;
  end

  // Error count
  logic count_error;

  assign count_error = (word_class == WordReplace) || (word_class == WordAbort)
                       || (word_class == WordError);

  always_ff @(posedge clk) begin
    if (!rst_n || errors_clear) input_errors <= '0;
    else if (count_error && (input_errors != 16'hFFFF)) input_errors <= input_errors + 16'd1;
  end

  assign idle = !vector_open && (word_class == WordNone) && !held_valid && !word_valid;

endmodule
