// Output banks
//
// Two 128x64 banks of 16 vector slots each hold the finished vectors, vector n
// of the panel in bank n mod 2, two weights to a word. The crossbar reads the
// weights of the oldest vector in element order: an even element reads its
// word from the bank, and the odd element that follows comes from the upper
// half kept from that read. A write waits for any cycle in which its bank is
// read.
module output_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic [2:0]  write_index,
    input  logic [63:0] write_data,
    output logic        write_ready,
    output logic        write_space,

    input  logic        read_request,
    output logic        read_valid,
    output logic [31:0] read_data,
    output logic        ready
);

  logic       write_bank;
  logic [3:0] write_slot [2];
  logic [4:0] occupancy  [2];
  logic       read_bank;
  logic [3:0] read_slot  [2];
  logic [3:0] read_element;
  logic [5:0] ready_count;

  logic       bank_read;
  logic       write;
  logic       vector_written;
  logic       vector_read;

  logic        bank_enable     [2];
  logic        bank_write      [2];
  logic [6:0]  bank_address    [2];
  logic [63:0] bank_read_data  [2];

  logic        data_valid;
  logic        data_odd;
  logic        data_bank;
  logic [31:0] upper_half;

  // Bank access this cycle
  assign bank_read      = read_request && !read_element[0];
  assign write_ready    = !(bank_read && (read_bank == write_bank));
  assign write          = write_valid && write_ready;
  assign vector_written = write && (write_index == 3'd7);
  assign vector_read    = read_request && (read_element == 4'd15);
  assign write_space    = occupancy[write_bank] != 5'd16;
  assign ready          = ready_count != '0;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank]  = 1'b0;
      bank_write[bank]   = 1'b0;
      bank_address[bank] = {write_slot[bank], write_index};
      if (bank_read && (read_bank == bank[0])) begin
        bank_enable[bank]  = 1'b1;
        bank_address[bank] = {read_slot[bank], read_element[3:1]};
      end else if (write && (write_bank == bank[0])) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank]  = 1'b1;
      end
    end
  end

  sram_128x64 u_bank0 (
      .clk       (clk),
      .enable    (bank_enable[0]),
      .write     (bank_write[0]),
      .address   (bank_address[0]),
      .write_data(write_data),
      .read_data (bank_read_data[0])
  );

  sram_128x64 u_bank1 (
      .clk       (clk),
      .enable    (bank_enable[1]),
      .write     (bank_write[1]),
      .address   (bank_address[1]),
      .write_data(write_data),
      .read_data (bank_read_data[1])
  );

  // Slot accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank   <= 1'b0;
      read_bank    <= 1'b0;
      read_element <= '0;
      ready_count  <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        write_slot[bank] <= '0;
        read_slot[bank]  <= '0;
        occupancy[bank]  <= '0;
      end
    end else begin
      if (vector_written) begin
        write_bank             <= !write_bank;
        write_slot[write_bank] <= write_slot[write_bank] + 4'd1;
      end
      if (read_request) begin
        read_element <= read_element + 4'd1;
      end
      if (vector_read) begin
        read_bank            <= !read_bank;
        read_slot[read_bank] <= read_slot[read_bank] + 4'd1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        occupancy[bank] <= occupancy[bank]
                         + 5'(vector_written && (write_bank == bank[0]))
                         - 5'(vector_read && (read_bank == bank[0]));
      end
      ready_count <= ready_count + 6'(vector_written) - 6'(read_request && (read_element == 4'd0));
    end
  end

  // Read data, the lower half straight from the bank, the upper half kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    data_odd  <= read_element[0];
    data_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (data_valid && !data_odd) begin
      upper_half <= bank_read_data[data_bank][63:32];
    end
  end

  assign read_valid = data_valid;
  assign read_data  = data_odd ? upper_half : bank_read_data[data_bank][31:0];


  logic checks_armed;

  check_arming u_check_arming (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(read_request && (read_element == 4'd0) && (ready_count == '0)));
      assert (!(bank_enable[0] && bank_write[0] && bank_read && (read_bank == 1'b0)));
      assert (!(bank_enable[1] && bank_write[1] && bank_read && (read_bank == 1'b1)));
    end
  end

endmodule
