// Event packer from the trigger queue and the partitions into the output buffer.
module packer (
  input  wire         clk,
  input  wire         rst_n,

  // TRIGGER QUEUE
  input  wire [8:0]   event_count,    // low bits of the next event number
  input  wire         queue_write,
  output reg          queue_rd_en,
  output wire [7:0]   queue_rd_addr,
  input  wire [31:0]  queue_rdata,    // registered at the macro pins

  // PARTITIONS
  output reg  [3:0]   rd_valid,
  output reg  [39:0]  rd_addr,        // 10 bits per partition
  input  wire [127:0] rd_return,      // band return registers
  input  wire [43:0]  wr_ptr,         // 11 bits per partition, through the band
  output reg  [43:0]  rel_ptr,

  // OUTPUT BUFFER
  input  wire         write_turn,
  input  wire [9:0]   buf_rd_ptr,
  output reg  [9:0]   buf_wr_ptr,
  output reg          buf_wr_en,
  output reg  [31:0]  buf_wr_data
);

  localparam FIFO_DEPTH = 4'd8;

  localparam WRITE_HEADER0 = 2'd0;
  localparam WRITE_HEADER1 = 2'd1;
  localparam WRITE_DATA    = 2'd2;

  integer ready_part;
  integer update_part;
  integer release_part;
  integer request_part;

  // QUEUE READ
  reg  [8:0]  queue_ptr;
  reg         queue_stage1;
  reg         queue_stage2;
  wire        queue_grant;
  wire        queue_available;

  // PLANNER
  reg         collecting;
  reg         need_entry;
  reg         got_entry;
  reg  [3:0]  header_need;
  reg  [3:0]  header_back;
  reg  [43:0] header_ptr;       // next header address of each partition
  reg  [31:0] next_header0;
  reg  [7:0]  next_words;       // data words of the event, partition headers included
  reg  [23:0] next_length;      // segment length per partition
  reg         next_header_valid;
  reg         next_segment_valid;
  reg  [31:0] held_header0;     // header of the event the writer takes next
  reg  [7:0]  held_words;
  reg         held_valid;
  reg  [3:0]  header_ready;
  reg         header_issue;
  reg  [1:0]  header_part;
  wire        planner_start;
  wire        planner_done;
  wire        hand_header;
  wire        take_header;
  wire        take_segment;

  // DATA ISSUE
  reg         issue_active;
  reg  [1:0]  issue_part;
  reg  [5:0]  segment_left;
  reg  [10:0] issue_addr;
  reg  [23:0] event_length;
  reg  [3:0]  credit;
  wire        data_issue;
  wire        segment_end;
  wire [1:0]  following_part;

  // RETURN PIPELINE
  reg  [5:0]  tag_valid;
  reg  [5:0]  tag_header;
  reg  [11:0] tag_part;
  wire [1:0]  return_part;
  reg  [31:0] return_word;
  wire        return_data;
  wire [5:0]  data_tag;
  wire        return_header;
  wire [5:0]  return_length;
  reg         header_return;      // header word returned one edge ago
  reg  [1:0]  header_return_part;
  reg  [5:0]  header_return_length;

  // STAGING FIFO
  reg  [31:0] fifo_word [0:7];
  reg  [2:0]  fifo_head;
  reg  [2:0]  fifo_tail;
  reg  [3:0]  fifo_count;
  wire        fifo_push;
  wire        fifo_pop;

  // WRITER
  reg  [1:0]  write_state;
  reg  [7:0]  words_left;
  wire        buf_space;
  wire        write_slot;

  // QUEUE READ
  // A queue write in the same cycle takes the port, so the request is
  // simply held and repeated in the next cycle.
  assign queue_grant     = queue_rd_en & ~queue_write;
  assign queue_available = (event_count != queue_ptr);
  assign queue_rd_addr   = queue_ptr[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd_en  <= 1'b0;
      queue_ptr    <= 9'd0;
      queue_stage1 <= 1'b0;
      queue_stage2 <= 1'b0;
    end else begin
      queue_stage1 <= queue_grant;
      queue_stage2 <= queue_stage1;
      if (queue_grant) begin
        queue_rd_en <= 1'b0;
        queue_ptr   <= queue_ptr + 9'd1;
      end else if (collecting & need_entry & queue_available) begin
        queue_rd_en <= 1'b1;
      end
    end
  end

  // HEADER SELECT
  always @(*) begin
    for (ready_part = 0; ready_part < 4; ready_part = ready_part + 1) begin
      header_ready[ready_part] = header_need[ready_part] & (wr_ptr[11*ready_part +: 11] != header_ptr[11*ready_part +: 11]);
    end
    header_issue = |header_ready;
    if (header_ready[0]) begin
      header_part = 2'd0;
    end else if (header_ready[1]) begin
      header_part = 2'd1;
    end else if (header_ready[2]) begin
      header_part = 2'd2;
    end else begin
      header_part = 2'd3;
    end
  end

  // RETURN SELECT
  assign return_part   = tag_part[11:10];
  assign return_data   = tag_valid[5] & ~tag_header[5];
  assign return_header = tag_valid[5] & tag_header[5];
  assign data_tag      = tag_valid & ~tag_header;

  always @(*) begin
    case (return_part)
      2'd0:    return_word = rd_return[31:0];
      2'd1:    return_word = rd_return[63:32];
      2'd2:    return_word = rd_return[95:64];
      default: return_word = rd_return[127:96];
    endcase
  end

  assign return_length = return_word[5:0];

  // Header returns are booked one edge late. The word select behind the
  // band register and the pointer add do not fit in one cycle together.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_return      <= 1'b0;
      header_return_part <= 2'd0;
    end else begin
      header_return      <= return_header;
      header_return_part <= return_part;
    end
  end

  always @(posedge clk) begin
    header_return_length <= return_length;
  end

  // PLANNER
  // The planner hands each event header to a one-entry hold and starts the
  // next collection at the same edge, so that it collects one event ahead of
  // the writer. Collecting takes 12 cycles, as long as the drain of the
  // smallest event, so it must never wait for the writer to start an event.
  assign take_header   = write_slot & (write_state == WRITE_HEADER0) & held_valid;
  assign hand_header   = next_header_valid & (~held_valid | take_header);
  assign take_segment  = ~issue_active & next_segment_valid;
  assign planner_start = ~collecting & (~next_header_valid | hand_header) & (~next_segment_valid | take_segment);
  assign planner_done  = collecting & got_entry & (&(header_back | ({3'd0, header_return} << header_return_part)));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting     <= 1'b0;
      need_entry     <= 1'b0;
      got_entry      <= 1'b0;
      header_need    <= 4'd0;
      header_back    <= 4'd0;
      next_words     <= 8'd0;
      next_length    <= 24'd0;
      next_header_valid <= 1'b0;
      next_segment_valid <= 1'b0;
      header_ptr     <= 44'd0;
    end else begin
      if (planner_start) begin
        collecting  <= 1'b1;
        need_entry  <= 1'b1;
        got_entry   <= 1'b0;
        header_need <= 4'hF;
        header_back <= 4'd0;
        next_words  <= 8'd0;
      end

      if (queue_grant) begin
        need_entry <= 1'b0;
      end
      if (queue_stage2) begin
        got_entry <= 1'b1;
      end

      if (header_issue) begin
        for (update_part = 0; update_part < 4; update_part = update_part + 1) begin
          if (header_part == update_part[1:0]) begin
            header_need[update_part] <= 1'b0;
          end
        end
      end

      if (header_return) begin
        next_words <= next_words + {2'b00, header_return_length};
        for (update_part = 0; update_part < 4; update_part = update_part + 1) begin
          if (header_return_part == update_part[1:0]) begin
            header_back[update_part]         <= 1'b1;
            next_length[6*update_part +: 6]  <= header_return_length;
            header_ptr[11*update_part +: 11] <= header_ptr[11*update_part +: 11] + {5'd0, header_return_length};
          end
        end
      end

      if (planner_done) begin
        collecting     <= 1'b0;
        next_header_valid <= 1'b1;
        next_segment_valid <= 1'b1;
      end

      if (hand_header) begin
        next_header_valid <= 1'b0;
      end
      if (take_segment) begin
        next_segment_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (queue_stage2) begin
      next_header0 <= queue_rdata;
    end
  end

  // HEADER HOLD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_words <= 8'd0;
    end else if (hand_header) begin
      held_valid <= 1'b1;
      held_words <= next_words;
    end else if (take_header) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (hand_header) begin
      held_header0 <= next_header0;
    end
  end

  // DATA ISSUE
  // Header reads go first. Data reads need a credit, so every read in
  // flight has a FIFO entry waiting for it.
  assign data_issue     = issue_active & (credit != 4'd0) & ~header_issue;
  assign segment_end    = (segment_left == 6'd1);
  assign following_part = issue_part + 2'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_part   <= 2'd0;
      segment_left <= 6'd0;
      issue_addr   <= 11'd0;
      event_length <= 24'd0;
      rel_ptr      <= 44'd0;
    end else if (!issue_active) begin
      if (next_segment_valid) begin
        issue_active <= 1'b1;
        issue_part   <= 2'd0;
        segment_left <= next_length[5:0];
        issue_addr   <= rel_ptr[10:0];
        event_length <= next_length;
      end
    end else if (data_issue) begin
      if (segment_end) begin
        for (release_part = 0; release_part < 4; release_part = release_part + 1) begin
          if (issue_part == release_part[1:0]) begin
            rel_ptr[11*release_part +: 11] <= issue_addr + 11'd1;
          end
        end
        issue_part                   <= following_part;
        segment_left                 <= event_length[6*following_part +: 6];
        issue_addr                   <= rel_ptr[11*following_part +: 11];
        if (issue_part == 2'd3) begin
          issue_active <= 1'b0;
        end
      end else begin
        segment_left <= segment_left - 6'd1;
        issue_addr   <= issue_addr + 11'd1;
      end
    end
  end

  // PARTITION REQUEST
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 4'd0;
      rd_addr  <= 40'd0;
    end else begin
      for (request_part = 0; request_part < 4; request_part = request_part + 1) begin
        rd_valid[request_part] <= (header_issue & (header_part == request_part[1:0])) | (data_issue & (issue_part == request_part[1:0]));
        if (header_issue & (header_part == request_part[1:0])) begin
          rd_addr[10*request_part +: 10] <= header_ptr[11*request_part +: 10];
        end else if (data_issue & (issue_part == request_part[1:0])) begin
          rd_addr[10*request_part +: 10] <= issue_addr[9:0];
        end
      end
    end
  end

  // RETURN PIPELINE
  // Stage k holds the tag of the read issued k edges ago. Stage 5 names
  // the band register that holds the word at edge 6.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= 6'd0;
      tag_header <= 6'd0;
      tag_part   <= 12'd0;
    end else begin
      tag_valid  <= {tag_valid[4:0], header_issue | data_issue};
      tag_header <= {tag_header[4:0], header_issue};
      tag_part   <= {tag_part[9:0], (header_issue ? header_part : issue_part)};
    end
  end

  // STAGING FIFO
  assign fifo_push = return_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= 3'd0;
      fifo_tail  <= 3'd0;
      fifo_count <= 4'd0;
      credit     <= FIFO_DEPTH;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
      if (data_issue & ~fifo_pop) begin
        credit <= credit - 4'd1;
      end else if (fifo_pop & ~data_issue) begin
        credit <= credit + 4'd1;
      end
    end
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
    if (seen_reset && rst_n) begin
      // Credits, FIFO words and data reads in flight always add up to the depth
      assert (!(fifo_push && (fifo_count == FIFO_DEPTH)));
      assert (!(fifo_pop && (fifo_count == 4'd0)));
      assert ({1'b0, credit} + {1'b0, fifo_count} + {4'd0, data_tag[0]} + {4'd0, data_tag[1]} + {4'd0, data_tag[2]}
              + {4'd0, data_tag[3]} + {4'd0, data_tag[4]} + {4'd0, data_tag[5]} == {1'b0, FIFO_DEPTH});

      // One read a cycle, and each tag matches its request and its use
      assert (!(header_issue && data_issue));
      assert ((rd_valid == 4'd0) == !tag_valid[0]);
      assert (!tag_valid[0] || rd_valid[tag_part[1:0]]);
      assert (!header_return || (collecting && !header_back[header_return_part]));
    end
  end
`endif

  always @(posedge clk) begin
    if (fifo_push) begin
      fifo_word[fifo_tail] <= return_word;
    end
  end

  // WRITER
  assign buf_space  = ~((buf_wr_ptr[9] != buf_rd_ptr[9]) & (buf_wr_ptr[8:0] == buf_rd_ptr[8:0]));
  assign write_slot = write_turn & buf_space;
  assign fifo_pop   = write_slot & (write_state == WRITE_DATA) & (fifo_count != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_HEADER0;
      words_left  <= 8'd0;
      buf_wr_en   <= 1'b0;
      buf_wr_ptr  <= 10'd0;
    end else begin
      buf_wr_en <= 1'b0;
      if (buf_wr_en) begin
        buf_wr_ptr <= buf_wr_ptr + 10'd1;
      end
      if (write_slot) begin
        case (write_state)
          WRITE_HEADER0: begin
            if (take_header) begin
              buf_wr_en   <= 1'b1;
              words_left  <= held_words;
              write_state <= WRITE_HEADER1;
            end
          end
          WRITE_HEADER1: begin
            buf_wr_en   <= 1'b1;
            write_state <= WRITE_DATA;
          end
          default: begin
            if (fifo_pop) begin
              buf_wr_en  <= 1'b1;
              words_left <= words_left - 8'd1;
              if (words_left == 8'd1) begin
                write_state <= WRITE_HEADER0;
              end
            end
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (write_slot) begin
      case (write_state)
        WRITE_HEADER0: buf_wr_data <= held_header0;
        WRITE_HEADER1: buf_wr_data <= {8'hA5, 16'h0000, words_left + 8'd2};
        default: buf_wr_data <= fifo_word[fifo_head];
      endcase
    end
  end

endmodule
