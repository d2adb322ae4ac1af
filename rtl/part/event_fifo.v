// Event FIFO between the clustering pipeline and the cluster writer.
module event_fifo #(
  parameter STRIPS_PER_CYCLE = 16,
  parameter EVENT_SLOTS      = 8,
  parameter SLOT_BITS        = 3
) (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            scan_en,

  input  wire                            amp_valid,
  input  wire [1:0]                      amp_index,
  input  wire                            amp_last,
  input  wire [8*STRIPS_PER_CYCLE-1:0]   amp_data,
  input  wire [8:0]                      amp_common_mode,

  input  wire                            info_valid,
  input  wire [31:0]                     info_starts,
  input  wire [31:0]                     info_ends,
  input  wire [4:0]                      info_clusters,
  input  wire [5:0]                      info_words,

  input  wire [SLOT_BITS-1:0]            issue_ptr,
  output wire                            issue_ready,
  output wire [31:0]                     issue_starts,

  output wire [255:0]                    head_amplitudes,
  output wire [31:0]                     head_ends,
  output wire [8:0]                      head_common_mode,
  output wire [4:0]                      head_clusters,
  output wire [5:0]                      head_words,
  input  wire                            pop
);

  localparam W      = STRIPS_PER_CYCLE;
  localparam CHUNKS = 32 / W;
  localparam [SLOT_BITS-1:0] LAST_SLOT = EVENT_SLOTS[SLOT_BITS-1:0] - 1'b1;

  wire [256*EVENT_SLOTS-1:0] all_amplitudes;
  wire [9*EVENT_SLOTS-1:0]   all_common_modes;
  wire [32*EVENT_SLOTS-1:0]  all_starts;
  wire [32*EVENT_SLOTS-1:0]  all_ends;
  wire [5*EVENT_SLOTS-1:0]   all_clusters;
  wire [6*EVENT_SLOTS-1:0]   all_words;
  reg  [EVENT_SLOTS-1:0]     ready;

  reg  [SLOT_BITS-1:0]       amp_ptr;
  reg  [SLOT_BITS-1:0]       info_ptr;
  reg  [SLOT_BITS-1:0]       head_ptr;

  genvar e;
  genvar c;

  // ENTRY STORAGE
  generate
    for (e = 0; e < EVENT_SLOTS; e = e + 1) begin : g_entry
      localparam [SLOT_BITS-1:0] SLOT = e;
      reg  [31:0] starts;
      reg  [31:0] ends;
      reg  [4:0]  clusters;
      reg  [5:0]  words;
      wire        info_clk;

      for (c = 0; c < CHUNKS; c = c + 1) begin : g_chunk
        localparam [1:0] CHUNK = c;
        reg  [8*W-1:0] amplitudes;
        wire           chunk_clk;

        clock_gate u_chunk_gate (
          .clk         (clk),
          .enable      (amp_valid && amp_ptr == SLOT && amp_index == CHUNK),
          .test_enable (scan_en),
          .gated_clk   (chunk_clk)
        );

        always @(posedge chunk_clk) begin
          amplitudes <= amp_data;
        end

        assign all_amplitudes[256*e + 8*W*c +: 8*W] = amplitudes;

        // The common mode is known with the first chunk and rides on its gate
        if (c == 0) begin : g_common_mode
          reg [8:0] common_mode;

          always @(posedge chunk_clk) begin
            common_mode <= amp_common_mode;
          end

          assign all_common_modes[9*e +: 9] = common_mode;
        end
      end

      clock_gate u_info_gate (
        .clk         (clk),
        .enable      (info_valid && info_ptr == SLOT),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
      );

      always @(posedge info_clk) begin
        starts   <= info_starts;
        ends     <= info_ends;
        clusters <= info_clusters;
        words    <= info_words;
      end

      assign all_starts[32*e +: 32]  = starts;
      assign all_ends[32*e +: 32]    = ends;
      assign all_clusters[5*e +: 5]  = clusters;
      assign all_words[6*e +: 6]     = words;
    end
  endgenerate

  // POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_ptr  <= {SLOT_BITS{1'b0}};
      info_ptr <= {SLOT_BITS{1'b0}};
      head_ptr <= {SLOT_BITS{1'b0}};
      ready    <= {EVENT_SLOTS{1'b0}};
    end else begin
      if (amp_valid && amp_last)
        amp_ptr <= (amp_ptr == LAST_SLOT) ? {SLOT_BITS{1'b0}} : amp_ptr + 1'b1;
      if (info_valid)
        info_ptr <= (info_ptr == LAST_SLOT) ? {SLOT_BITS{1'b0}} : info_ptr + 1'b1;
      if (pop)
        head_ptr <= (head_ptr == LAST_SLOT) ? {SLOT_BITS{1'b0}} : head_ptr + 1'b1;
      ready <= (ready & ~({{(EVENT_SLOTS-1){1'b0}}, pop} << head_ptr))
                     |  ({{(EVENT_SLOTS-1){1'b0}}, info_valid} << info_ptr);
    end
  end

  // READ PORTS
  assign issue_ready      = ready[issue_ptr];
  assign issue_starts     = all_starts[32*issue_ptr +: 32];
  assign head_amplitudes  = all_amplitudes[256*head_ptr +: 256];
  assign head_ends        = all_ends[32*head_ptr +: 32];
  assign head_common_mode = all_common_modes[9*head_ptr +: 9];
  assign head_clusters    = all_clusters[5*head_ptr +: 5];
  assign head_words       = all_words[6*head_ptr +: 6];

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
  // room keeps accepted but uncommitted events within EVENT_SLOTS, so an entry
  // is always free by the time its event arrives.
  always @(posedge clk) begin
    if (seen_reset && rst_n && amp_valid && amp_index == 2'd0)
      assert (!ready[amp_ptr]);
    if (seen_reset && rst_n && info_valid)
      assert (!ready[info_ptr]);
    if (seen_reset && rst_n && pop)
      assert (ready[head_ptr]);
  end
`endif

endmodule
