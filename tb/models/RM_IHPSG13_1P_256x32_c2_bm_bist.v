// Kit model of the 256x32 RAM with a bit-line fault for the memory test.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [7:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [7:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;

  reg        fault_enable;
  reg        enable_seen = 1'b1;
  reg [1:0]  test_count = 2'd0;    // held at 3
  reg [31:0] bist_din;

  initial fault_enable = $test$plusargs("sram_fault");

  // MEMORY TEST COUNT
  // A_BIST_EN is sampled on the clock and enable_seen starts high, so a random
  // start state of the engine and its reset never count as a test.
  always @(posedge A_BIST_CLK) begin
    enable_seen <= A_BIST_EN;
    if (A_BIST_EN && !enable_seen && test_count != 2'd3)
      test_count <= test_count + 2'd1;
  end

  // BIT-LINE FAULT
  // With +sram_fault, a 1 written on bit 0 of the BIST port forces bit 1 low in
  // the first test, which only the solid background shows, and high in the
  // second, which only the checkerboard shows. Later tests and the functional
  // port see a good memory.
  always @(*) begin
    bist_din = A_BIST_DIN;
    if (fault_enable && A_BIST_EN && A_BIST_DIN[0]) begin
      if (test_count == 2'd1)
        bist_din[1] = 1'b0;
      else if (test_count == 2'd2)
        bist_din[1] = 1'b1;
    end
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
