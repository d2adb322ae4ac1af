// ADC beat input register and the split of each event into chunks of W strips.
module beat_in #(
  parameter STRIPS_PER_CYCLE = 16,
  parameter BUFFER_BEATS     = 9
) (
  input  wire                            clk,
  input  wire                            rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                            scan_en,         // clock gates at W = 8 and 32
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire                            adc_valid,
  input  wire                            adc_first,
  input  wire [127:0]                    adc_data,

  output wire                            chunk_valid,
  output wire [1:0]                      chunk_index,
  output wire                            chunk_last,
  output wire [8*STRIPS_PER_CYCLE-1:0]   chunk_data
);

  reg         beat_valid;
  reg         beat_first;
  reg [127:0] beat_data;
  reg         first_seen;

  wire        beat_taken;

  // INPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      first_seen <= 1'b0;
    end else begin
      beat_valid <= adc_valid;
      beat_first <= adc_first;
      first_seen <= beat_valid && beat_first;
    end
  end

  always @(posedge clk) begin
    beat_data <= adc_data;
  end

  // A second beat counts only right after a first beat, so a lone half event
  // left over from a reset never reaches the pipeline.
  assign beat_taken = beat_valid && (beat_first || first_seen);

  generate
    if (STRIPS_PER_CYCLE == 16) begin : g_direct
      assign chunk_valid = beat_taken;
      assign chunk_index = {1'b0, !beat_first};
      assign chunk_last  = !beat_first;
      assign chunk_data  = beat_data;
    end else if (STRIPS_PER_CYCLE == 32) begin : g_pair
      reg [127:0] held_data;
      wire        held_clk;

      clock_gate u_held_gate (
        .clk         (clk),
        .enable      (beat_valid && beat_first),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held_data <= beat_data;
      end

      assign chunk_valid = beat_taken && !beat_first;
      assign chunk_index = 2'd0;
      assign chunk_last  = 1'b1;
      assign chunk_data  = {beat_data, held_data};
    end else begin : g_buffered
      // Beat pairs may arrive back to back while each pair takes four cycles
      // here. room caps the events in flight, and the buffer holds all of them
      // arriving back to back.
      localparam BEAT_BITS = (BUFFER_BEATS > 8) ? 4 : (BUFFER_BEATS > 4) ? 3 : 2;
      localparam [BEAT_BITS:0]   BEATS     = BUFFER_BEATS[BEAT_BITS:0];
      localparam [BEAT_BITS-1:0] LAST_BEAT = BUFFER_BEATS[BEAT_BITS-1:0] - 1'b1;

      wire [128*BUFFER_BEATS-1:0] buffer;
      reg  [BUFFER_BEATS-1:0]     buffer_first;
      reg  [BEAT_BITS-1:0]        write_ptr;
      reg  [BEAT_BITS-1:0]        read_ptr;
      reg  [BEAT_BITS:0]          stored;
      reg                         half;
      reg                         out_valid;
      reg  [1:0]                  out_index;
      reg                         out_last;
      reg  [63:0]                 out_data;

      wire                        release_beat;
      genvar                      b;

      for (b = 0; b < BUFFER_BEATS; b = b + 1) begin : g_beat
        localparam [BEAT_BITS-1:0] BEAT = b;
        reg  [127:0] strips;
        wire         beat_clk;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (beat_taken && write_ptr == BEAT),
          .test_enable (scan_en),
          .gated_clk   (beat_clk)
        );

        always @(posedge beat_clk) begin
          strips <= beat_data;
        end

        assign buffer[128*b +: 128] = strips;
      end

      assign release_beat = (stored != 0) && half;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer_first <= {BUFFER_BEATS{1'b0}};
          write_ptr    <= {BEAT_BITS{1'b0}};
          read_ptr     <= {BEAT_BITS{1'b0}};
          stored       <= {(BEAT_BITS+1){1'b0}};
          half         <= 1'b0;
          out_valid    <= 1'b0;
          out_index    <= 2'd0;
          out_last     <= 1'b0;
        end else begin
          if (beat_taken) begin
            buffer_first[write_ptr] <= beat_first;
            write_ptr <= (write_ptr == LAST_BEAT) ? {BEAT_BITS{1'b0}} : write_ptr + 1'b1;
          end
          if (release_beat)
            read_ptr <= (read_ptr == LAST_BEAT) ? {BEAT_BITS{1'b0}} : read_ptr + 1'b1;
          stored    <= stored + {{BEAT_BITS{1'b0}}, beat_taken} - {{BEAT_BITS{1'b0}}, release_beat};
          out_valid <= (stored != 0);
          if (stored != 0) begin
            half      <= !half;
            out_index <= {!buffer_first[read_ptr], half};
            out_last  <= !buffer_first[read_ptr] && half;
          end
        end
      end

      always @(posedge clk) begin
        out_data <= buffer[128*read_ptr + 64*half +: 64];
      end

      assign chunk_valid = out_valid;
      assign chunk_index = out_index;
      assign chunk_last  = out_last;
      assign chunk_data  = out_data;

`ifndef SYNTHESIS
      // A simulation from a random start can hold rst_n at 0 from time zero,
      // with no edge, and the asynchronously reset registers then keep their
      // random values until the first clock edge. The check starts after an
      // edge that finds this block in reset.
      reg seen_reset = 1'b0;

      always @(posedge clk) begin
        if (!rst_n)
          seen_reset <= 1'b1;
      end

      always @(posedge clk) begin
        if (seen_reset && rst_n && beat_taken)
          assert (stored < BEATS || release_beat);
      end
`endif
    end
  endgenerate

endmodule
