// Trigger flow control: room for more accepts, in bank words and in event slots.
module flow_control #(
  parameter EVENT_SLOTS = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        trig_accept,
  input  wire [10:0] rel_ptr,
  input  wire [10:0] wr_ptr,
  input  wire [1:0]  commit_count,

  output reg         room
);

  // An accept at edge A is registered at A+1, counted at A+2 and seen in room
  // at A+3, and the top's trig_ready register takes room at A+4. An accept at
  // edge X therefore sees the count only up to X-5, and at the minimum spacing
  // of three cycles at most two accepts fall in X-4 to X.
  localparam [10:0] UNSEEN       = 11'd2;
  localparam [10:0] EVENT_WORDS  = 11'd33;
  localparam [10:0] BUFFER_WORDS = 11'd1024;
  localparam [10:0] SLOTS        = EVENT_SLOTS;

  reg        accept;
  reg [10:0] released;
  reg [3:0]  pending;              // accepted, not yet committed
  wire [10:0] word_limit;

  wire [10:0] used;
  wire        events_fit;
  wire        words_fit;

  // INPUT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept   <= 1'b0;
      released <= 11'd0;
    end else begin
      accept   <= trig_accept;
      released <= rel_ptr;
    end
  end

  // COUNT
  // pending falls in the same edge in which wr_ptr moves past the segment.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 4'd0;
    else
      pending <= pending + {3'd0, accept} - {2'd0, commit_count};
  end

  // ROOM
  assign word_limit = BUFFER_WORDS - EVENT_WORDS * ({7'd0, pending} + UNSEEN);
  assign used       = wr_ptr - released;
  assign events_fit = ({7'd0, pending} + UNSEEN <= SLOTS);
  assign words_fit  = (used <= word_limit);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      room <= 1'b0;
    else
      room <= events_fit && words_fit;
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
    if (seen_reset && rst_n && accept)
      assert ({7'd0, pending} < SLOTS && used <= BUFFER_WORDS);
  end
`endif

endmodule
