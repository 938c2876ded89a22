// Beam buffer
//
// Two 64x28 banks of four 16-beam slots hold the broadcast beam words. The
// writer fills the slots of its bank in order, and the reader copies one vector
// at a time into the beam register, in the order the vectors were written. Once
// the reader has emptied its own bank it moves on to the writer's bank and reads
// the complete vectors there, even while a later vector is still open, and the
// writer leaves for the empty bank at its next vector boundary, returning a
// credit for every vector it wrote there. An aborted vector is rewound at once
// and its credit returned.
module beam_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [29:0] word_data,
    output logic        credit,
    output logic        read_available,
    output logic [4:0]  read_count,
    output logic [3:0]  read_bin,
    output logic [3:0]  read_exponent,
    input  logic        load_start,
    output logic        load_write,
    output logic [3:0]  load_index,
    output logic [27:0] load_data
);

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_BEAM   = 2'b10;
  localparam logic [1:0] KIND_ABORT  = 2'b11;

  logic [1:0] kind;
  logic       header;
  logic       beam;
  logic       abort;

  logic       writer_bank;
  logic [1:0] write_slot;
  logic [2:0] written;
  logic       open;
  logic [3:0] write_beam;
  logic [4:0] open_count;

  logic       read_bank;
  logic [2:0] read_slot;
  logic [2:0] read_filled;
  logic       shared;
  logic       reader_done;
  logic       vector_available;
  logic       writer_leave;
  logic       reader_move;

  logic       loading;
  logic       load_shared;
  logic [1:0] load_slot;
  logic [3:0] load_step;
  logic [3:0] load_beam;
  logic [4:0] load_count;
  logic       load_blocked;
  logic       load_read;

  logic [3:0] slot_bin      [8];
  logic [4:0] slot_count    [8];
  logic [3:0] slot_exponent [8];

  logic       header_bank;
  logic [1:0] header_slot;
  logic       beam_write;
  logic       vector_closed;
  logic       rewind;
  logic [2:0] credit_add;
  logic [2:0] credits_pending;

  logic        bank_enable [2];
  logic        bank_write  [2];
  logic [5:0]  bank_address [2];
  logic [27:0] bank_read_data [2];
  logic        read_valid;
  logic        read_valid_bank;
  logic [3:0]  read_valid_index;

  // Word decode
  assign kind   = word_data[29:28];
  assign header = word_valid && (kind == KIND_HEADER);
  assign beam   = word_valid && (kind == KIND_BEAM);
  assign abort  = word_valid && (kind == KIND_ABORT);

  // Bank ownership
  // The reader shares the writer's bank once its own is empty. The writer then
  // leaves for the other bank between vectors, and when both happen in one cycle
  // the two simply trade banks.
  assign shared           = (read_bank == writer_bank);
  assign reader_done      = !shared && (read_slot == read_filled) && !loading;
  assign vector_available = shared ? (read_slot < written) : (read_slot < read_filled);
  assign writer_leave     = (shared || reader_done) && !open && (written != '0);
  assign reader_move      = reader_done;

  assign header_bank = writer_leave ? !writer_bank : writer_bank;
  assign header_slot = writer_leave ? 2'd0 : write_slot;

  // Writer. A header that finds a vector still open drops that vector as an
  // abort marker would.
  assign beam_write    = beam && open;
  assign vector_closed = beam_write && (5'(write_beam) + 5'd1 == open_count);
  assign rewind        = open && (abort || header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_bank <= 1'b0;
      write_slot  <= '0;
      written     <= '0;
      open        <= 1'b0;
      write_beam  <= '0;
    end else begin
      if (writer_leave) begin
        writer_bank <= !writer_bank;
        write_slot  <= '0;
        written     <= '0;
      end else if (vector_closed) begin
        write_slot <= write_slot + 2'd1;
        written    <= written + 3'd1;
      end

      if (header) begin
        open       <= 1'b1;
        write_beam <= '0;
      end else if (abort || vector_closed) begin
        open <= 1'b0;
      end else if (beam_write) begin
        write_beam <= write_beam + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      open_count <= word_data[8:4];
      slot_bin[{header_bank, header_slot}]      <= word_data[15:12];
      slot_count[{header_bank, header_slot}]    <= word_data[8:4];
      slot_exponent[{header_bank, header_slot}] <= word_data[3:0];
    end
  end

  // Credits, one pulse a cycle
  assign credit_add = writer_leave ? written : {2'b00, rewind};
  assign credit     = credits_pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_pending <= '0;
    end else begin
      credits_pending <= credits_pending + credit_add - {2'b00, credit};
    end
  end

  // Reader
  assign read_available = vector_available && !loading;
  assign read_count     = slot_count[{read_bank, read_slot[1:0]}];
  assign read_bin       = slot_bin[{read_bank, read_slot[1:0]}];
  assign read_exponent  = slot_exponent[{read_bank, read_slot[1:0]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank   <= 1'b1;
      read_slot   <= '0;
      read_filled <= '0;
    end else begin
      if (reader_move) begin
        read_bank <= writer_bank;
        read_slot <= '0;
      end else if (load_start) begin
        read_slot <= read_slot + 3'd1;
      end

      if (writer_leave) begin
        read_filled <= written;
      end
    end
  end

  // Copy into the beam register
  // A vector read from the bank that the writer still fills gives way to every
  // beam write, so its words can come with gaps. Such a copy takes beam 0 last,
  // because the lanes start on a vector once its beam 0 is in the register.
  assign load_blocked = load_shared && beam_write && (writer_bank == read_bank);
  assign load_read    = loading && !load_blocked;
  assign load_beam    = !load_shared ? load_step
                      : (5'(load_step) + 5'd1 == load_count) ? 4'd0
                      : load_step + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      load_shared <= 1'b0;
      load_step   <= '0;
    end else begin
      if (load_start) begin
        loading     <= 1'b1;
        load_shared <= shared && open;
        load_step   <= '0;
      end else if (load_read) begin
        loading   <= 5'(load_step) + 5'd1 != load_count;
        load_step <= load_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_slot  <= read_slot[1:0];
      load_count <= read_count;
    end
  end

  // Banks, the writer's written and the reader's read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank]  = 1'b0;
      bank_write[bank]   = 1'b0;
      bank_address[bank] = {load_slot, load_beam};
      if (beam_write && (writer_bank == bank[0])) begin
        bank_enable[bank]  = 1'b1;
        bank_write[bank]   = 1'b1;
        bank_address[bank] = {write_slot, write_beam};
      end else if (load_read && (read_bank == bank[0])) begin
        bank_enable[bank] = 1'b1;
      end
    end
  end

  sram_64x28 u_bank0 (
      .clk       (clk),
      .enable    (bank_enable[0]),
      .write     (bank_write[0]),
      .address   (bank_address[0]),
      .write_data(word_data[27:0]),
      .read_data (bank_read_data[0])
  );

  sram_64x28 u_bank1 (
      .clk       (clk),
      .enable    (bank_enable[1]),
      .write     (bank_write[1]),
      .address   (bank_address[1]),
      .write_data(word_data[27:0]),
      .read_data (bank_read_data[1])
  );

  // Read data straight into the load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      load_write <= 1'b0;
    end else begin
      read_valid <= load_read;
      load_write <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_valid_bank  <= read_bank;
    read_valid_index <= load_beam;
    load_index       <= read_valid_index;
    load_data        <= bank_read_data[read_valid_bank];
  end

  // Ownership and credit invariants
  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(header && !writer_leave && written == 3'd4));
      assert (!(load_start && !read_available));
      assert (!(load_read && beam_write && (writer_bank == read_bank)));
      assert (credits_pending <= 3'd4);
    end
  end

endmodule
