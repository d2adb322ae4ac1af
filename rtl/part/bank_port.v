// Bank access: packer reads at fixed latency, writer words into the free bank.
module bank_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        rd_valid,
  input  wire [9:0]  rd_addr,
  output reg  [31:0] rd_data,

  input  wire [31:0] write_word0,      // word at write_address
  input  wire [31:0] write_word1,      // word at write_address + 1
  input  wire [1:0]  write_available,
  input  wire [9:0]  write_address,
  output reg  [1:0]  write_taken,

  input  wire        bist_busy,

  output wire        bank0_men,
  output wire        bank0_wen,
  output wire        bank0_ren,
  output wire [8:0]  bank0_addr,
  output wire [31:0] bank0_din,
  input  wire [31:0] bank0_dout,
  output wire        bank1_men,
  output wire        bank1_wen,
  output wire        bank1_ren,
  output wire [8:0]  bank1_addr,
  output wire [31:0] bank1_din,
  input  wire [31:0] bank1_dout,

  output reg  [31:0] read_data0,       // registers at the macro pins
  output reg  [31:0] read_data1
);

  reg        read_valid;
  reg  [9:0] read_addr;
  reg        read_bank_d1;
  reg        read_bank_d2;

  wire       read_bank;
  wire       first_bank;
  wire [8:0] first_row;
  wire [8:0] next_row;
  wire [1:0] bank_read;
  reg  [1:0] bank_write;

  // REQUEST INPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr  <= 10'd0;
    end else begin
      read_valid <= rd_valid;
      read_addr  <= rd_addr;
    end
  end

  assign read_bank = read_addr[0];
  assign bank_read = {read_valid && read_bank, read_valid && !read_bank};

  // WRITER ARBITRATION
  // The read always wins. The writer keeps its order, so it writes one word when
  // its first word goes to the other bank and none when it goes to the read bank.
  assign first_bank = write_address[0];

  always @(*) begin
    if (bist_busy)
      write_taken = 2'd0;
    else if (read_valid)
      write_taken = (first_bank != read_bank && write_available != 2'd0) ? 2'd1 : 2'd0;
    else
      write_taken = write_available;

    bank_write = 2'b00;
    if (write_taken != 2'd0)
      bank_write[first_bank] = 1'b1;
    if (write_taken == 2'd2)
      bank_write[!first_bank] = 1'b1;
  end

  // Word n sits in bank n mod 2 at row n / 2, so bank 0 takes the next row when
  // the writer starts on an odd word.
  assign first_row = write_address[9:1];
  assign next_row  = write_address[9:1] + 9'd1;

  // MACRO PINS
  assign bank0_men  = !bist_busy && (bank_read[0] || bank_write[0]);
  assign bank0_wen  = !bist_busy && bank_write[0];
  assign bank0_ren  = !bist_busy && bank_read[0];
  assign bank0_addr = bank_read[0] ? read_addr[9:1] : (first_bank ? next_row : first_row);
  assign bank0_din  = first_bank ? write_word1 : write_word0;

  assign bank1_men  = !bist_busy && (bank_read[1] || bank_write[1]);
  assign bank1_wen  = !bist_busy && bank_write[1];
  assign bank1_ren  = !bist_busy && bank_read[1];
  assign bank1_addr = bank_read[1] ? read_addr[9:1] : first_row;
  assign bank1_din  = first_bank ? write_word0 : write_word1;

  // READ CAPTURE
  // Nothing may sit between A_DOUT and these registers, not even an enable.
  always @(posedge clk) begin
    read_data0 <= bank0_dout;
    read_data1 <= bank1_dout;
  end

  // READ RETURN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_d1 <= 1'b0;
      read_bank_d2 <= 1'b0;
    end else begin
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
    end
  end

  always @(posedge clk) begin
    rd_data <= read_bank_d2 ? read_data1 : read_data0;
  end

`ifndef SYNTHESIS
  // A simulation from a random start can hold rst_n at 0 from time zero, with
  // no edge, and the asynchronously reset registers then keep their random
  // values until the first clock edge. The checks start after an edge that
  // finds this block in reset.
  reg seen_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      seen_reset <= 1'b1;
  end

  // CHECKS
  always @(posedge clk) begin
    if (seen_reset && rst_n && read_valid && !read_bank)
      assert (bank0_men && bank0_ren && !bank0_wen && bank0_addr == read_addr[9:1]);
    if (seen_reset && rst_n && read_valid && read_bank)
      assert (bank1_men && bank1_ren && !bank1_wen && bank1_addr == read_addr[9:1]);
  end
`endif

endmodule
