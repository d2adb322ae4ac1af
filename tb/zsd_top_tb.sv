// Self-checking top-level testbench of zsd_top against the reference model's cases.
`timescale 1ns/1ps

// Every loop carries unroll_disable: unrolled and inlined, the bench took
// twenty minutes to compile in Verilator, and with loops kept it takes one.
module zsd_top_tb;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic [3:0]   adc_valid = 4'd0;
  logic [3:0]   adc_first = 4'd0;
  logic [511:0] adc_data = 512'd0;
  logic         trig_valid = 1'b0;
  logic [11:0]  trig_bcid = 12'd0;
  wire          trig_ready;
  wire          out_valid;
  wire  [15:0]  out_data;
  logic         out_ready = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd0;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'd0;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = 32'd0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [63:0]  bias_code;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [29:0]  scan_in = 30'd0;
  wire  [29:0]  scan_out;

  // The bench is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  zsd_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .adc_valid     (adc_valid),
    .adc_first     (adc_first),
    .adc_data      (adc_data),
    .trig_valid    (trig_valid),
    .trig_bcid     (trig_bcid),
    .trig_ready    (trig_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bias_code     (bias_code),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] BIAS_CODE0    = 12'h000;
  localparam logic [11:0] BIAS_CODE1    = 12'h004;
  localparam logic [11:0] BRIDGE_STATUS = 12'h008;
  localparam logic [11:0] CONTROL       = 12'h100;
  localparam logic [11:0] STATUS        = 12'h104;
  localparam logic [11:0] EVENT_COUNT   = 12'h108;
  localparam logic [11:0] BIST_CONTROL  = 12'h10C;
  localparam logic [11:0] BIST_STATUS   = 12'h110;

  function automatic logic [11:0] pedestal_addr(int p, int s);
    return 12'h400 + 12'(p * 'h100) + 12'(4 * s);
  endfunction

  function automatic logic [11:0] mask_addr(int p);
    return 12'h480 + 12'(p * 'h100);
  endfunction

  function automatic logic [11:0] seed_addr(int p);
    return 12'h484 + 12'(p * 'h100);
  endfunction

  function automatic logic [11:0] neighbor_addr(int p);
    return 12'h488 + 12'(p * 'h100);
  endfunction

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  localparam int TRIGGER_SPACING = 3;
  localparam int BEAT_EARLY = 2;
  localparam int BEAT_LATE = 16;
  localparam int BIST_LIMIT = 20000;
  localparam real BIST_SLIP = 2.0;      // start jitter of the bridge crossing, core cycles
  localparam real RESET_NS = 200.0;

  // RUN SETTINGS
  string test_name = "";
  int    seed = 1;
  real   core_period = 8.333;
  real   fab_period = 25.0;
  real   fab_phase = 3.1;
  real   watchdog_us = 400.0;
  bit    garbage_when_idle = 1'b0;

  longint core_cycle = 0;
  longint fab_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (t = %0.3f ns, core cycle %0d, fab cycle %0d)",
             test_name, message, $realtime, core_cycle, fab_cycle);
    $finish;
  endtask

  // CASE FILES
  logic [31:0] config_mem [0:1023];
  logic [31:0] event_mem [0:8191];
  logic [31:0] expect_mem [0:8191];
  int          event_total = 0;
  int          config_total = 0;

  task automatic load_case(input string name);
    /*verilator unroll_disable*/ for (int i = 0; i < 1024; i++) config_mem[i] = 32'd0;
    /*verilator unroll_disable*/ for (int i = 0; i < 8192; i++) begin
      event_mem[i] = 32'd0;
      expect_mem[i] = 32'd0;
    end
    $readmemh({"tests/cases/", name, "_config.hex"}, config_mem);
    $readmemh({"tests/cases/", name, "_events.hex"}, event_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem);
    current_config = -1;
    config_total = int'(config_mem[0]);
    event_total = int'(event_mem[0]);
    if (config_total < 1 || event_total < 1 || expect_mem[0] == 0 || 1 + 34 * event_total > 8192)
      fail({"case ", name, " is empty or too large"});
  endtask

  function automatic logic [11:0] event_bcid(int index);
    return event_mem[1 + 34 * index][11:0];
  endfunction

  function automatic int event_config(int index);
    return int'(event_mem[1 + 34 * index][23:16]);
  endfunction

  function automatic int event_offset(int index);
    return int'(event_mem[2 + 34 * index]);
  endfunction

  function automatic int event_length(int index);
    return int'(expect_mem[2 + event_offset(index)][7:0]);
  endfunction

  function automatic logic [31:0] expected_word(int index, int word);
    return expect_mem[1 + event_offset(index) + word];
  endfunction

  function automatic logic [127:0] event_beat(int index, int p, int half);
    int base = 3 + 34 * index + 8 * p + 4 * half;
    return {event_mem[base + 3], event_mem[base + 2], event_mem[base + 1], event_mem[base]};
  endfunction

  function automatic logic [31:0] config_word(int set, int p, int item);
    return config_mem[1 + 140 * set + 35 * p + item];
  endfunction

  // TRIGGER SOURCE, FRONT END AND STREAM CHECKER
  typedef enum int {BEAT_RANDOM, BEAT_EARLIEST, BEAT_LATEST, BEAT_CHAIN} beat_mode_t;
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;

  bit          source_on = 1'b0;
  int          source_first = 0;
  int          source_span = 1;
  int          source_offset = 0;
  int          source_remaining = 0;
  int          source_gap = 0;
  int          gap_min = 0;
  int          gap_max = 0;
  int          drop_percent = 0;
  beat_mode_t  beat_mode = BEAT_RANDOM;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;

  int          expect_event [$];
  int          expect_number [$];
  int          beat_event [$];
  longint      beat_start [$];
  longint      beat_free = 0;
  int          word_index = 0;
  bit          have_half = 1'b0;
  logic [15:0] first_half = 16'd0;
  bit          hold_pending = 1'b0;
  logic [15:0] held_data = 16'd0;

  int          event_number = 0;
  int          accepted_total = 0;
  int          accepted_since_reset = 0;
  int          completed_total = 0;
  int          words_checked = 0;
  longint      last_accept_edge = -100;
  int          min_accept_gap = 1000000;
  int          throttled_cycles = 0;
  int          back_to_back_pairs = 0;
  longint      done_edge [0:4095];
  int          done_words [0:4095];
  longint      done_idle [0:4095];
  longint      idle_cycles = 0;          // cycles with out_valid at 0 out of reset
  bit          checks_on = 1'b0;
  bit          in_core_reset = 1'b0;
  int          core_resets_seen = 0;
  bit          acq_off_known = 1'b1;
  bit          ready_shuffle = 1'b0;
  bit          read_while_running = 1'b0;
  longint      bist_first_ready = -1;
  real         bist_ready_time = 0.0;

  function automatic int next_source_index();
    return source_first + (source_offset % source_span);
  endfunction

  task automatic take_half(input logic [15:0] half, input longint edge_index);
    logic [31:0] word;
    logic [31:0] expected;
    int index;
    if (!have_half) begin
      first_half = half;
      have_half = 1'b1;
      return;
    end
    have_half = 1'b0;
    word = {first_half, half};
    if (expect_event.size() == 0)
      fail($sformatf("word %08h on out_data with no accepted event outstanding", word));
    index = expect_event[0];
    if (word_index == 0)
      expected = {expect_number[0][19:0], event_bcid(index)};
    else
      expected = expected_word(index, word_index);
    if (word !== expected)
      fail($sformatf("event %0d (case event %0d) word %0d: expected %08h, got %08h",
                     expect_number[0], index, word_index, expected, word));
    words_checked++;
    word_index++;
    if (word_index == event_length(index)) begin
      void'(expect_event.pop_front());
      void'(expect_number.pop_front());
      word_index = 0;
      if (completed_total < 4096) begin
        done_edge[completed_total] = edge_index;
        done_words[completed_total] = event_length(index);
        done_idle[completed_total] = idle_cycles;
      end
      completed_total++;
    end
  endtask

  task automatic accept_trigger(input longint edge_index);
    int index = next_source_index();
    longint earliest;
    longint latest;
    longint start;
    expect_event.push_back(index);
    expect_number.push_back(event_number);
    event_number = (event_number + 1) % (1 << 20);
    accepted_total++;
    accepted_since_reset++;
    if (last_accept_edge >= 0 && edge_index - last_accept_edge < min_accept_gap)
      min_accept_gap = int'(edge_index - last_accept_edge);
    last_accept_edge = edge_index;

    // Pick the first beat inside [accept + 2, accept + 16], after the previous pair
    earliest = edge_index + BEAT_EARLY;
    if (beat_free > earliest)
      earliest = beat_free;
    latest = edge_index + BEAT_LATE;
    if (earliest > latest)
      fail("front-end model cannot place the beats");
    case (beat_mode)
      BEAT_EARLIEST: start = earliest;
      BEAT_LATEST:   start = latest;
      BEAT_CHAIN:    start = (beat_free > edge_index + BEAT_EARLY) ? earliest : latest;
      default:       start = earliest + longint'($urandom_range(int'(latest - earliest)));
    endcase
    if (start == beat_free)
      back_to_back_pairs++;
    beat_event.push_back(index);
    beat_start.push_back(start);
    beat_free = start + 2;

    source_offset++;
    source_remaining--;
    source_gap = (gap_max > gap_min) ? int'($urandom_range(gap_max, gap_min)) : gap_min;
  endtask

  task automatic drive_beats(input longint edge_index);
    adc_valid = 4'd0;
    adc_first = 4'd0;
    if (garbage_when_idle)
      /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) adc_data[32 * i +: 32] = $urandom;
    if (beat_start.size() == 0)
      return;
    if (beat_start[0] < edge_index - 1)
      fail("front-end model missed a beat");
    if (beat_start[0] == edge_index || beat_start[0] + 1 == edge_index) begin
      int half = (beat_start[0] == edge_index) ? 0 : 1;
      /*verilator unroll_disable*/ for (int p = 0; p < 4; p++)
        adc_data[128 * p +: 128] = event_beat(beat_event[0], p, half);
      adc_valid = 4'hF;
      adc_first = (half == 0) ? 4'hF : 4'h0;
      if (half == 1) begin
        void'(beat_event.pop_front());
        void'(beat_start.pop_front());
      end
    end
  endtask

  task automatic forget_stream();
    expect_event.delete();
    expect_number.delete();
    word_index = 0;
    have_half = 1'b0;
    hold_pending = 1'b0;
    event_number = 0;
    accepted_since_reset = 0;
  endtask

  always @(negedge core_clk) begin
    longint edge_index;
    bit offer;

    edge_index = core_cycle + 1;

    if (!checks_on) begin
      out_ready = 1'b0;
      trig_valid = 1'b0;
    end else if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        core_resets_seen++;
        forget_stream();
        forget_config();
        acq_off_known = 1'b1;
      end
      if (trig_ready !== 1'b0 || out_valid !== 1'b0)
        fail("trig_ready or out_valid is not 0 during the core reset");
      trig_valid = 1'b0;
      out_ready = $urandom_range(1);
      // Beats of triggers accepted before the reset still arrive, and must be dropped
      drive_beats(edge_index);
    end else if (core_resets_seen == 0) begin
      out_ready = 1'b0;
    end else begin
      in_core_reset = 1'b0;

      // STREAM
      if (ready_shuffle && edge_index % 400 == 0)
        case ($urandom_range(4))
          0: ready_percent = 100;
          1: ready_percent = 95;
          2: ready_percent = 60;
          3: ready_percent = 25;
          default: ready_percent = 5;
        endcase
      case (ready_mode)
        READY_ALWAYS: out_ready = 1'b1;
        READY_NEVER:  out_ready = 1'b0;
        default:      out_ready = ($urandom_range(99) < ready_percent);
      endcase
      if (out_valid !== 1'b1)
        idle_cycles++;
      if (hold_pending && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("out_valid or out_data changed before the half word %04h was taken", held_data));
      if (out_valid === 1'b1 && out_ready)
        take_half(out_data, edge_index);
      hold_pending = (out_valid === 1'b1) && !out_ready;
      held_data = out_data;

      // TRIGGERS
      if (trig_ready === 1'b1) begin
        if (acq_off_known)
          fail("trig_ready is 1 while ACQ_ENABLE is 0");
        if (edge_index - last_accept_edge < TRIGGER_SPACING)
          fail($sformatf("trig_ready is 1 %0d cycles after an accept", edge_index - last_accept_edge));
        if (bist_first_ready < 0) begin
          bist_first_ready = edge_index;
          bist_ready_time = $realtime;
        end
      end

      offer = 1'b0;
      if (source_on && source_remaining > 0) begin
        if (trig_valid && (drop_percent == 0 || $urandom_range(99) >= drop_percent))
          offer = 1'b1;
        else if (trig_valid)
          source_gap = $urandom_range(6);
        else if (source_gap > 0)
          source_gap--;
        else
          offer = 1'b1;
      end
      trig_valid = offer;
      if (offer)
        trig_bcid = event_bcid(next_source_index());
      else if (garbage_when_idle)
        trig_bcid = $urandom;
      if (trig_valid && trig_ready === 1'b1)
        accept_trigger(edge_index);
      else if (trig_valid && edge_index - last_accept_edge >= TRIGGER_SPACING)
        throttled_cycles++;

      drive_beats(edge_index);
    end
  end

  // CONFIGURATION SHADOW
  logic [7:0]  shadow_pedestal [0:3][0:31];
  logic [31:0] shadow_mask [0:3];
  logic [7:0]  shadow_seed [0:3];
  logic [7:0]  shadow_neighbor [0:3];
  logic [31:0] shadow_bias [0:1];
  int          current_config = -1;

  task automatic forget_config();
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 32; s++) shadow_pedestal[p][s] = 8'd0;
      shadow_mask[p] = 32'd0;
      shadow_seed[p] = 8'hFF;
      shadow_neighbor[p] = 8'hFF;
    end
    current_config = -1;
  endtask

  // AHB-LITE MASTER
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_busy = 1'b0;
  bit           data_busy = 1'b0;
  bit           data_error = 1'b0;
  int           data_waits = 0;
  int unsigned  ahb_posted = 0;
  int unsigned  ahb_completed = 0;
  logic [31:0]  result_data [0:1023];
  int           result_resp [0:1023];
  int           result_waits [0:1023];
  real          result_start [0:1023];
  real          result_end [0:1023];
  int           fab_reset_request = 0;
  int           fab_reset_left = 0;
  int           fab_reset_cycles = 0;
  bit           fab_checks_on = 1'b0;
  int           bias_write_age = 10;
  int           core_wait_min = 1000;
  int           core_wait_max = 0;
  int           ahb_wait_limit = 40;

  // 0 fabric register, 1 core register, 2 answered with ERROR
  function automatic int address_class(logic [11:0] addr, logic [2:0] size);
    if (size != 3'd2 || addr[1:0] != 2'd0)
      return 2;
    if (addr == BIAS_CODE0 || addr == BIAS_CODE1 || addr == BRIDGE_STATUS)
      return 0;
    if (addr >= CONTROL && addr <= BIST_STATUS)
      return 1;
    if (addr >= 12'h400 && addr < 12'h800 && addr[7:0] <= 8'h88)
      return 1;
    return 2;
  endfunction

  task automatic complete_transfer(input ahb_request_t request, input logic [31:0] rdata,
                                   input int resp, input int waits);
    int slot = int'(request.id % 1024);
    result_data[slot] = rdata;
    result_resp[slot] = resp;
    result_waits[slot] = waits;
    result_end[slot] = $realtime;
    if (resp != RESP_ABORT && request.sel && request.trans[1]) begin
      case (address_class(request.addr, request.size))
        0: if (resp != RESP_OKAY || waits != 0)
             fail($sformatf("fabric register %03h answered resp %0d after %0d waits", request.addr, resp, waits));
        1: if (resp == RESP_OKAY) begin
             if (waits == 0)
               fail($sformatf("core register %03h answered with no wait state", request.addr));
             if (waits < core_wait_min) core_wait_min = waits;
             if (waits > core_wait_max) core_wait_max = waits;
           end
        default: if (resp != RESP_ERROR || waits != 1)
             fail($sformatf("address %03h size %0d answered resp %0d after %0d waits, not a two-cycle ERROR",
                            request.addr, request.size, resp, waits));
      endcase
      if (resp == RESP_OKAY && request.write && request.addr == BIAS_CODE0 && request.size == 3'd2) begin
        shadow_bias[0] = request.wdata;
        bias_write_age = 0;
      end
      if (resp == RESP_OKAY && request.write && request.addr == BIAS_CODE1 && request.size == 3'd2) begin
        shadow_bias[1] = request.wdata;
        bias_write_age = 0;
      end
    end else if (resp != RESP_ABORT && (resp != RESP_OKAY || waits != 0)) begin
      fail($sformatf("IDLE, BUSY or unselected transfer answered resp %0d after %0d waits", resp, waits));
    end
    ahb_completed++;
  endtask

  task automatic abort_transfers();
    if (data_busy) complete_transfer(data_phase, 32'd0, RESP_ABORT, data_waits);
    if (address_busy) complete_transfer(address_phase, 32'd0, RESP_ABORT, 0);
    while (ahb_queue.size() > 0) complete_transfer(ahb_queue.pop_front(), 32'd0, RESP_ABORT, 0);
    data_busy = 1'b0;
    address_busy = 1'b0;
  endtask

  task automatic drive_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom);
    ahb_hsize = 3'd2;
  endtask

  always @(negedge fab_clk) begin
    logic hready_now;
    logic hresp_now;
    logic [31:0] hrdata_now;
    bit drive;

    hready_now = ahb_hreadyout;
    hresp_now = ahb_hresp;
    hrdata_now = ahb_hrdata;
    drive = 1'b1;

    // FABRIC RESET
    if (fab_reset_request > 0 && fab_rst_n) begin
      fab_rst_n = 1'b0;
      fab_reset_left = fab_reset_request;
      fab_reset_request = 0;
      fab_reset_cycles = 0;
      abort_transfers();
      drive_idle_bus();
      drive = 1'b0;
    end else if (!fab_rst_n) begin
      fab_reset_cycles++;
      if (fab_reset_cycles >= 2 && checks_on) begin
        fab_checks_on = 1'b1;
        if (hready_now !== 1'b1 || hresp_now !== 1'b0)
          fail($sformatf("AHB-Lite slave not idle during the fabric reset (hreadyout %b, hresp %b)", hready_now, hresp_now));
        if (bias_code !== {8{8'h80}})
          fail($sformatf("bias_code %016h during the fabric reset", bias_code));
      end
      shadow_bias[0] = 32'h80808080;
      shadow_bias[1] = 32'h80808080;
      fab_reset_left--;
      if (fab_reset_left > 0) begin
        drive_idle_bus();
        drive = 1'b0;
      end else begin
        fab_rst_n = 1'b1;
      end
    end

    if (drive) begin
      // DATA PHASE
      ahb_hwdata = data_busy ? data_phase.wdata : $urandom;
      if (data_busy) begin
        if (hready_now !== 1'b1) begin
          if (hresp_now === 1'b1) begin
            if (data_error)
              fail("first ERROR cycle lasts more than one cycle");
            data_error = 1'b1;
          end else if (data_error) begin
            fail("hresp fell before the second ERROR cycle");
          end
          data_waits++;
          if (data_waits > ahb_wait_limit)
            fail($sformatf("AHB-Lite transfer to %03h not answered after %0d cycles", data_phase.addr, data_waits));
        end else begin
          if (hresp_now === 1'b1 && !data_error)
            fail($sformatf("ERROR response to %03h without its first cycle", data_phase.addr));
          if (hresp_now !== 1'b1 && data_error)
            fail($sformatf("ERROR response to %03h without its second cycle", data_phase.addr));
          complete_transfer(data_phase, hrdata_now, hresp_now ? RESP_ERROR : RESP_OKAY, data_waits);
          data_busy = 1'b0;
        end
      end else if (fab_checks_on && (hready_now !== 1'b1 || hresp_now !== 1'b0)) begin
        fail("AHB-Lite slave not ready and OKAY with no transfer open");
      end

      // ADDRESS PHASE
      if (!address_busy && ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        address_busy = 1'b1;
      end
      if (address_busy) begin
        ahb_hsel = address_phase.sel;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_haddr = address_phase.addr;
        ahb_hsize = address_phase.size;
      end else begin
        drive_idle_bus();
      end
      ahb_hburst = $urandom;
      ahb_hprot = $urandom;
      ahb_hmastlock = $urandom;
      if (hready_now === 1'b1 && address_busy) begin
        data_phase = address_phase;
        data_busy = 1'b1;
        data_error = 1'b0;
        data_waits = 0;
        address_busy = 1'b0;
        result_start[int'(data_phase.id % 1024)] = $realtime + fab_period / 2.0;
      end
    end

    // BIAS CODES
    if (bias_write_age < 10)
      bias_write_age++;
    if (fab_checks_on && fab_rst_n && bias_write_age >= 2 && bias_code !== {shadow_bias[1], shadow_bias[0]})
      fail($sformatf("bias_code %016h, registers hold %08h %08h", bias_code, shadow_bias[1], shadow_bias[0]));
  end

  // BUS ACCESS TASKS
  task automatic ahb_post(input logic sel, input logic [1:0] trans, input logic write,
                          input logic [2:0] size, input logic [11:0] addr, input logic [31:0] wdata,
                          output int unsigned id);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    request.id = ahb_posted;
    id = ahb_posted;
    if (ahb_posted - ahb_completed >= 1000)
      fail("AHB-Lite request queue overflow");
    ahb_queue.push_back(request);
    ahb_posted++;
  endtask

  task automatic ahb_wait(input int unsigned id);
    while (ahb_completed <= id) @(posedge fab_clk);
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    int unsigned id;
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, write, size, addr, wdata, id);
    ahb_wait(id);
    rdata = result_data[id % 1024];
    resp = result_resp[id % 1024];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    ahb_access(1'b1, addr, data, 3'd2, rdata, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered resp %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(1'b0, addr, 32'd0, 3'd2, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %03h answered resp %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    int resp;
    ahb_access(write, addr, 32'hDEAD0000 | 32'(addr), size, rdata, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("%s of %03h size %0d was not answered with ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic wait_core_ready(input int limit);
    logic [31:0] data;
    /*verilator unroll_disable*/ for (int i = 0; i < limit; i++) begin
      reg_read(BRIDGE_STATUS, data);
      if (data[0])
        return;
    end
    fail("CORE_READY does not rise");
  endtask

  task automatic set_acquisition(input bit enable);
    if (enable)
      acq_off_known = 1'b0;
    reg_write(CONTROL, {31'd0, enable});
    if (!enable)
      acq_off_known = 1'b1;
  endtask

  // Only the registers that differ from the shadow are written
  task automatic apply_config(input int set);
    int unsigned id;
    int unsigned first_id = ahb_posted;
    @(posedge fab_clk);
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 32; s++)
        if (shadow_pedestal[p][s] != config_word(set, p, s)) begin
          ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, pedestal_addr(p, s), $urandom & 32'hFFFFFF00 | config_word(set, p, s), id);
          shadow_pedestal[p][s] = config_word(set, p, s);
        end
      if (shadow_mask[p] != config_word(set, p, 32)) begin
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, mask_addr(p), config_word(set, p, 32), id);
        shadow_mask[p] = config_word(set, p, 32);
      end
      if (shadow_seed[p] != config_word(set, p, 33)) begin
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, seed_addr(p), config_word(set, p, 33), id);
        shadow_seed[p] = config_word(set, p, 33);
      end
      if (shadow_neighbor[p] != config_word(set, p, 34)) begin
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, neighbor_addr(p), config_word(set, p, 34), id);
        shadow_neighbor[p] = config_word(set, p, 34);
      end
    end
    /*verilator unroll_disable*/ for (int unsigned i = first_id; i < ahb_posted; i++) begin
      ahb_wait(i);
      if (result_resp[i % 1024] != RESP_OKAY)
        fail($sformatf("configuration write %0d answered resp %0d", i - first_id, result_resp[i % 1024]));
    end
    current_config = set;
  endtask

  task automatic check_config_sample(input int count);
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++) begin
      int p = $urandom_range(3);
      int s = $urandom_range(34);
      if (s < 32)
        reg_expect(pedestal_addr(p, s), {24'd0, shadow_pedestal[p][s]});
      else if (s == 32)
        reg_expect(mask_addr(p), shadow_mask[p]);
      else if (s == 33)
        reg_expect(seed_addr(p), {24'd0, shadow_seed[p]});
      else
        reg_expect(neighbor_addr(p), {24'd0, shadow_neighbor[p]});
    end
  endtask

  // TRAFFIC TASKS
  task automatic offer(input int first, input int span, input int count, input int gap_low, input int gap_high);
    @(posedge core_clk);
    source_first = first;
    source_span = span;
    source_offset = 0;
    source_remaining = count;
    gap_min = gap_low;
    gap_max = gap_high;
    source_gap = 0;
    source_on = 1'b1;
  endtask

  task automatic wait_accepted(input int limit_cycles);
    /*verilator unroll_disable*/ for (int i = 0; i < limit_cycles && source_remaining > 0; i++) @(posedge core_clk);
    if (source_remaining > 0)
      fail($sformatf("%0d triggers still not accepted", source_remaining));
    source_on = 1'b0;
  endtask

  task automatic wait_drained(input int limit_cycles);
    /*verilator unroll_disable*/ for (int i = 0; i < limit_cycles && (expect_event.size() > 0 || beat_start.size() > 0); i++)
      @(posedge core_clk);
    if (expect_event.size() > 0)
      fail($sformatf("%0d accepted events not received, next is event %0d word %0d",
                     expect_event.size(), expect_number[0], word_index));
  endtask

  task automatic check_idle_status();
    reg_expect(STATUS, 32'd1);
    reg_expect(EVENT_COUNT, 32'(accepted_since_reset % (1 << 20)));
  endtask

  // Events of the case in file order, with a configuration change wherever the set changes
  task automatic run_case_events(input int first, input int count, input int gap_low, input int gap_high,
                                 input int limit_cycles);
    int index = first;
    while (index < first + count) begin
      int set = event_config(index);
      int block = 0;
      while (index + block < first + count && event_config(index + block) == set)
        block++;
      if (set != current_config) begin
        wait_drained(limit_cycles);
        set_acquisition(1'b0);
        apply_config(set);
        set_acquisition(1'b1);
      end
      if (gap_low < 0)
        case ($urandom_range(3))
          0: offer(index, block, block, 0, 0);
          1: offer(index, block, block, 3, 10);
          2: offer(index, block, block, 10, 60);
          default: offer(index, block, block, 40, 120);
        endcase
      else
        offer(index, block, block, gap_low, gap_high);
      if (read_while_running)
        check_config_sample(3);
      wait_accepted(limit_cycles);
      index += block;
    end
  endtask

  // Both resets are given twice. The first clears a random start state, and the
  // second is a real edge on every synchronizer output, which flops behind idle
  // gated clocks need in a two-state simulator that starts at zero.
  task automatic start_up();
    #1.0 core_rst_n = 1'b0;
    @(posedge fab_clk);
    fab_reset_request = 8;
    #(300.0) core_rst_n = 1'b1;
    @(posedge fab_clk);
    while (!fab_rst_n) @(posedge fab_clk);
    repeat (6) @(posedge fab_clk);

    checks_on = 1'b1;
    fab_reset_request = 12;
    #2.0 core_rst_n = 1'b0;
    #(300.0) core_rst_n = 1'b1;
    @(posedge fab_clk);
    while (!fab_rst_n) @(posedge fab_clk);
    wait_core_ready(20);
  endtask

  task automatic pass();
    if (expect_event.size() > 0)
      fail("events outstanding at the end of the run");
    $display("%s: %0d events accepted, %0d received, %0d words checked, %0d core resets, core register waits %0d to %0d",
             test_name, accepted_total, completed_total, words_checked, core_resets_seen,
             core_wait_min, core_wait_max);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns) core_rst_n = 1'b1;
  endtask

  function automatic int fab_reset_min_cycles();
    return int'($ceil(RESET_NS / fab_period));
  endfunction

  task automatic fab_reset_pulse(input int cycles);
    @(posedge fab_clk);
    fab_reset_request = cycles;
    @(posedge fab_clk);
    while (!fab_rst_n) @(posedge fab_clk);
  endtask

  // WORKLOAD
  task automatic run_workload();
    real figure;
    load_case("workload");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    ready_mode = READY_ALWAYS;
    beat_mode = BEAT_RANDOM;

    // Triggers come every 30 to 50 cycles, faster than the stream drains 24-word events
    offer(0, event_total, 170, 30, 50);
    wait_accepted(170 * 80);
    wait_drained(20000);
    check_idle_status();
    if (completed_total < 160)
      fail("too few events for the measurement");
    figure = real'(done_edge[150] - done_edge[30]) / 120.0;
    $display("workload: events 30 to 150 left in %0d cycles", done_edge[150] - done_edge[30]);
    $display("FIGURE cycles_per_event %0.2f", figure);
  endtask

  // BURST
  task automatic run_burst();
    load_case("mixed");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    ready_mode = READY_ALWAYS;

    // Each burst starts its first pair 16 cycles late, so later pairs follow with no gap
    beat_mode = BEAT_CHAIN;
    /*verilator unroll_disable*/ for (int burst = 0; burst < 4; burst++) begin
      offer(16 + 12 * burst, 12, 15, 0, 0);
      wait_accepted(2000);
      repeat (100) @(posedge core_clk);
    end
    if (back_to_back_pairs < 48)
      fail($sformatf("only %0d beat pairs followed the previous pair with no gap", back_to_back_pairs));
    $display("burst: %0d beat pairs back to back, shortest accept spacing %0d", back_to_back_pairs, min_accept_gap);

    // Events of every size, with the writer falling behind
    wait_drained(20000);
    set_acquisition(1'b0);
    load_case("burst");
    run_case_events(0, event_total, 0, 0, 20000);
    wait_drained(40000);
    check_idle_status();
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    load_case(seed == 1 ? "random1" : "random2");
    garbage_when_idle = (seed != 1);
    start_up();
    ready_mode = READY_RANDOM;
    ready_shuffle = 1'b1;
    beat_mode = BEAT_RANDOM;
    drop_percent = 20;
    read_while_running = 1'b1;
    run_case_events(0, event_total, -1, -1, 40000);
    wait_drained(60000);
    check_idle_status();
  endtask

  // CORNER EVENTS
  task automatic run_corner();
    load_case("corner");
    start_up();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    beat_mode = BEAT_RANDOM;
    run_case_events(0, event_total, 20, 60, 20000);
    beat_mode = BEAT_EARLIEST;
    ready_shuffle = 1'b1;
    run_case_events(0, event_total, 0, 0, 20000);
    wait_drained(40000);
    check_idle_status();
  endtask

  // BACKPRESSURE
  task automatic wait_refused(input int quiet_cycles, input int limit_cycles);
    int quiet = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < limit_cycles && quiet < quiet_cycles; i++) begin
      @(posedge core_clk);
      quiet = (core_cycle - last_accept_edge > 4 && trig_valid) ? quiet + 1 : 0;
    end
    if (quiet < quiet_cycles)
      fail("trig_ready does not stay low with the stream stopped");
  endtask

  task automatic fill_and_drain(input int first, input int span, input string what);
    int accepted_before = accepted_since_reset;
    int completed_before = completed_total;
    int outstanding;
    logic [31:0] status;

    ready_mode = READY_NEVER;
    throttled_cycles = 0;
    offer(first, span, 2000, 0, 0);
    wait_refused(1500, 40000);
    outstanding = accepted_since_reset - (completed_total - completed_before) - accepted_before;
    if (completed_total != completed_before)
      fail("an event left while out_ready was 0");
    reg_read(STATUS, status);
    if (status !== {15'd0, 9'(outstanding), 7'd0, 1'b0} || outstanding > 256)
      fail($sformatf("STATUS reads %08h with %0d events outstanding", status, outstanding));
    reg_expect(EVENT_COUNT, 32'(accepted_since_reset));
    $display("backpressure: %s events, %0d outstanding when full, %0d refused cycles",
             what, outstanding, throttled_cycles);
    if (throttled_cycles == 0)
      fail("no trigger was refused");

    // Resume and let 20 more triggers in
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    @(posedge core_clk);
    source_remaining = 20;
    wait_accepted(40000);
    wait_drained(100000);
  endtask

  task automatic run_backpressure();
    load_case("mixed");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    beat_mode = BEAT_RANDOM;
    fill_and_drain(16, 16, "6-word");
    fill_and_drain(0, 16, "134-word");
    check_idle_status();
  endtask

  // AHB-LITE SLAVE
  task automatic check_all_config();
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 32; s++)
        reg_expect(pedestal_addr(p, s), {24'd0, shadow_pedestal[p][s]});
      reg_expect(mask_addr(p), shadow_mask[p]);
      reg_expect(seed_addr(p), {24'd0, shadow_seed[p]});
      reg_expect(neighbor_addr(p), {24'd0, shadow_neighbor[p]});
    end
  endtask

  task automatic write_all_config(input int pattern);
    int unsigned id;
    int unsigned first_id;
    @(posedge fab_clk);
    first_id = ahb_posted;
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 32; s++) begin
        logic [7:0] value = 8'((p * 32 + s) * 37 + 11) ^ 8'(pattern);
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, pedestal_addr(p, s), {$urandom_range(16777215), value}, id);
        shadow_pedestal[p][s] = value;
      end
      shadow_mask[p] = $urandom;
      shadow_seed[p] = $urandom;
      shadow_neighbor[p] = $urandom;
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, mask_addr(p), shadow_mask[p], id);
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, seed_addr(p), {$urandom_range(16777215), shadow_seed[p]}, id);
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, neighbor_addr(p), {$urandom_range(16777215), shadow_neighbor[p]}, id);
    end
    /*verilator unroll_disable*/ for (int unsigned i = first_id; i < ahb_posted; i++) begin
      ahb_wait(i);
      if (result_resp[i % 1024] != RESP_OKAY)
        fail("configuration write not answered OKAY");
    end
  endtask

  task automatic run_ahb();
    logic [31:0] value0;
    logic [31:0] value1;
    logic [31:0] data;
    int unsigned id [0:15];
    logic [11:0] unmapped [0:19];

    start_up();

    // RESET VALUES
    reg_expect(BIAS_CODE0, 32'h80808080);
    reg_expect(BIAS_CODE1, 32'h80808080);
    reg_expect(BRIDGE_STATUS, 32'd1);
    reg_expect(CONTROL, 32'd0);
    reg_expect(STATUS, 32'd1);
    reg_expect(EVENT_COUNT, 32'd0);
    reg_expect(BIST_CONTROL, 32'd0);
    reg_expect(BIST_STATUS, 32'd0);
    check_all_config();

    // FABRIC REGISTERS
    /*verilator unroll_disable*/ for (int i = 0; i < 6; i++) begin
      value0 = $urandom;
      value1 = $urandom;
      reg_write(BIAS_CODE0, value0);
      reg_write(BIAS_CODE1, value1);
      reg_expect(BIAS_CODE0, value0);
      reg_expect(BIAS_CODE1, value1);
    end
    reg_write(BRIDGE_STATUS, 32'd0);
    reg_expect(BRIDGE_STATUS, 32'd1);

    // CORE REGISTERS
    reg_write(CONTROL, 32'hFFFFFFFE);
    reg_expect(CONTROL, 32'd0);
    acq_off_known = 1'b0;
    reg_write(CONTROL, 32'hFFFFFFFF);
    reg_expect(CONTROL, 32'd1);
    repeat (10) @(posedge core_clk);
    if (trig_ready !== 1'b1)
      fail("trig_ready stays 0 with ACQ_ENABLE set and the block idle");
    set_acquisition(1'b0);
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_write(EVENT_COUNT, 32'hFFFFFFFF);
    reg_write(BIST_STATUS, 32'hFFFFFFFF);
    reg_write(BIST_CONTROL, 32'hFFFFFFFE);
    reg_write(BIST_CONTROL, 32'd0);
    reg_expect(STATUS, 32'd1);
    reg_expect(EVENT_COUNT, 32'd0);
    reg_expect(BIST_STATUS, 32'd0);
    reg_expect(BIST_CONTROL, 32'd0);
    write_all_config(0);
    check_all_config();
    write_all_config(255);
    check_all_config();

    // BACK-TO-BACK TRANSFERS
    value0 = $urandom;
    value1 = $urandom;
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, BIAS_CODE0, value0, id[0]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BIAS_CODE0, 32'd0, id[1]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, pedestal_addr(1, 3), 32'h0000005A, id[2]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, pedestal_addr(1, 3), 32'd0, id[3]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, 12'h800, 32'd0, id[4]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, BIAS_CODE1, value1, id[5]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BIAS_CODE1, 32'd0, id[6]);
    ahb_post(1'b1, HTRANS_IDLE, 1'b1, 3'd2, BIAS_CODE0, ~value0, id[7]);
    ahb_post(1'b1, HTRANS_BUSY, 1'b1, 3'd2, BIAS_CODE0, ~value0, id[8]);
    ahb_post(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, BIAS_CODE0, ~value0, id[9]);
    ahb_post(1'b1, HTRANS_IDLE, 1'b1, 3'd2, pedestal_addr(1, 3), 32'h000000A5, id[10]);
    ahb_post(1'b1, HTRANS_BUSY, 1'b0, 3'd2, pedestal_addr(1, 3), 32'd0, id[11]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BIAS_CODE0, 32'd0, id[12]);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, pedestal_addr(1, 3), 32'd0, id[13]);
    shadow_pedestal[1][3] = 8'h5A;
    ahb_wait(id[13]);
    if (result_data[id[1] % 1024] !== value0 || result_data[id[12] % 1024] !== value0)
      fail("BIAS_CODE0 read back wrong in back-to-back transfers");
    if (result_data[id[3] % 1024] !== 32'h5A || result_data[id[13] % 1024] !== 32'h5A)
      fail("PEDESTAL read back wrong in back-to-back transfers");
    if (result_resp[id[4] % 1024] != RESP_ERROR)
      fail($sformatf("unmapped read in back-to-back transfers answered resp %0d", result_resp[id[4] % 1024]));
    if (result_data[id[6] % 1024] !== value1)
      fail("BIAS_CODE1 read back wrong after an ERROR");

    // ERROR RESPONSES
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h114, 12'h118, 12'h1FC, 12'h200, 12'h3FC, 12'h48C, 12'h490,
                 12'h4FC, 12'h58C, 12'h68C, 12'h78C, 12'h7FC, 12'h800, 12'h900, 12'hC84, 12'hF00, 12'hFFC};
    /*verilator unroll_disable*/ for (int i = 0; i < 20; i++) begin
      expect_error(1'b1, unmapped[i], 3'd2);
      expect_error(1'b0, unmapped[i], 3'd2);
    end
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) begin
      logic [11:0] addr = 12'h800 | 12'($urandom_range(511) * 4);
      expect_error(1'b1, addr, 3'd2);
      expect_error(1'b0, addr, 3'd2);
    end
    /*verilator unroll_disable*/ for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b1, BIAS_CODE0, 3'(size));
      expect_error(1'b0, BIAS_CODE1, 3'(size));
      expect_error(1'b1, CONTROL, 3'(size));
      expect_error(1'b1, pedestal_addr(2, 5), 3'(size));
      expect_error(1'b0, pedestal_addr(2, 5), 3'(size));
    end
    expect_error(1'b1, 12'h001, 3'd2);
    expect_error(1'b1, 12'h002, 3'd2);
    expect_error(1'b0, 12'h003, 3'd2);
    expect_error(1'b1, 12'h006, 3'd2);
    expect_error(1'b1, 12'h101, 3'd2);
    expect_error(1'b0, 12'h102, 3'd2);
    expect_error(1'b1, 12'h403, 3'd2);
    expect_error(1'b1, 12'h482, 3'd2);
    expect_error(1'b0, 12'h589, 3'd2);
    expect_error(1'b1, 12'h002, 3'd1);
    reg_expect(BIAS_CODE0, value0);
    reg_expect(BIAS_CODE1, value1);
    reg_expect(CONTROL, 32'd0);
    check_all_config();
  endtask

  // RESETS IN TRAFFIC
  task automatic stop_source();
    @(posedge core_clk);
    source_on = 1'b0;
    source_remaining = 0;
  endtask

  task automatic resume_after_core_reset();
    wait_core_ready(20);
    apply_config(0);
    set_acquisition(1'b1);
  endtask

  // Polls BRIDGE_STATUS once a fabric cycle around a core reset edge
  task automatic poll_core_ready(input bit falling, input real edge_time, input int limit_cycles);
    int unsigned first_id;
    int unsigned id;
    first_id = ahb_posted;
    /*verilator unroll_disable*/ for (int i = 0; i < 12; i++)
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BRIDGE_STATUS, 32'd0, id);
    ahb_wait(id);
    /*verilator unroll_disable*/ for (int unsigned i = first_id; i <= id; i++) begin
      real taken = result_start[i % 1024];
      logic ready = result_data[i % 1024][0];
      if (result_resp[i % 1024] != RESP_OKAY)
        fail("BRIDGE_STATUS read not answered OKAY");
      if (taken > edge_time + (limit_cycles + 0.5) * fab_period && ready == falling)
        fail($sformatf("CORE_READY still %0d %0.1f ns after the core reset %s", ready, taken - edge_time,
                       falling ? "asserted" : "ended"));
    end
  endtask

  task automatic run_reset_traffic();
    logic [31:0] data;
    logic [31:0] value;
    real edge_time;
    int unsigned id;
    int unsigned first_id;
    int resp;

    load_case("resets");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    beat_mode = BEAT_RANDOM;
    offer(0, event_total, 1000000, 0, 20);
    repeat (1200) @(posedge core_clk);

    // CORE RESET ALONE
    @(posedge fab_clk);
    #(real'($urandom_range(2400)) / 100.0);
    edge_time = $realtime;
    core_rst_n = 1'b0;
    @(posedge fab_clk);
    poll_core_ready(1'b1, edge_time, 3);

    // Accesses while the core is held in reset
    expect_error(1'b0, pedestal_addr(0, 0), 3'd2);
    expect_error(1'b1, mask_addr(1), 3'd2);
    expect_error(1'b0, CONTROL, 3'd2);
    value = $urandom;
    reg_write(BIAS_CODE0, value);
    reg_expect(BIAS_CODE0, value);
    reg_expect(BRIDGE_STATUS, 32'd0);

    // Release, with a core access in the first fabric cycle after it
    @(posedge fab_clk);
    #1.0 core_rst_n = 1'b1;
    edge_time = $realtime;
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, CONTROL, 32'd0, id);
    ahb_wait(id);
    if (result_resp[id % 1024] != RESP_ERROR)
      fail("core register access in the first cycle after the core reset not answered with ERROR");
    poll_core_ready(1'b0, edge_time, 6);
    reg_expect(CONTROL, 32'd0);
    reg_expect(mask_addr(1), 32'd0);
    reg_expect(seed_addr(2), 32'hFF);
    check_idle_status();
    resume_after_core_reset();
    repeat (1500) @(posedge core_clk);

    // FABRIC RESET ALONE
    // A write and a read follow in the first cycle after it
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, pedestal_addr(2, 7), 32'd0, id);
    repeat ($urandom_range(6)) @(posedge fab_clk);
    fab_reset_request = 10;
    @(posedge fab_clk);
    value = $urandom;
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, BIAS_CODE1, value, first_id);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BIAS_CODE1, 32'd0, id);
    ahb_wait(id);
    if (result_resp[first_id % 1024] != RESP_OKAY || result_data[id % 1024] !== value)
      fail("write in the first cycle after the fabric reset was not taken");
    reg_expect(BIAS_CODE0, 32'h80808080);
    fab_reset_request = fab_reset_min_cycles();
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, pedestal_addr(1, 5), 32'd0, id);
    ahb_wait(id);
    if (result_resp[id % 1024] != RESP_OKAY || result_data[id % 1024] !== {24'd0, shadow_pedestal[1][5]})
      fail($sformatf("core read in the first cycle after the fabric reset answered resp %0d data %08h",
                     result_resp[id % 1024], result_data[id % 1024]));
    check_config_sample(4);
    repeat (1500) @(posedge core_clk);

    // A core write in the first cycle after a fabric reset, with the stream stopped
    stop_source();
    wait_drained(40000);
    set_acquisition(1'b0);
    fab_reset_pulse(fab_reset_min_cycles());
    fab_reset_request = fab_reset_min_cycles();
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, mask_addr(3), 32'hC3A5_5A3C, id);
    ahb_wait(id);
    if (result_resp[id % 1024] != RESP_OKAY)
      fail("core write in the first cycle after the fabric reset not answered OKAY");
    reg_expect(mask_addr(3), 32'hC3A5_5A3C);
    reg_write(mask_addr(3), shadow_mask[3]);
    set_acquisition(1'b1);
    offer(0, event_total, 1000000, 0, 20);

    // MINIMUM-LENGTH RESETS FROM A RANDOM STATE
    /*verilator unroll_disable*/ for (int variant = 0; variant < 4; variant++) begin
      repeat ($urandom_range(1500, 300)) @(posedge core_clk);
      @(posedge fab_clk);
      /*verilator unroll_disable*/ for (int i = 0; i < 6; i++)
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, pedestal_addr(i % 4, $urandom_range(31)), 32'd0, id);
      repeat ($urandom_range(12)) @(posedge fab_clk);
      case (variant)
        0: begin
          #(real'($urandom_range(2400)) / 100.0);
          core_reset_pulse(RESET_NS);
        end
        1: fab_reset_pulse(fab_reset_min_cycles());
        2: begin
          fab_reset_request = fab_reset_min_cycles();
          @(negedge fab_clk);
          core_reset_pulse(RESET_NS);
        end
        default: begin
          fab_reset_request = fab_reset_min_cycles();
          #(real'($urandom_range(6000)) / 100.0);
          core_reset_pulse(RESET_NS);
        end
      endcase
      @(posedge fab_clk);
      while (!fab_rst_n) @(posedge fab_clk);
      ahb_wait(id);
      if (variant != 1)
        resume_after_core_reset();
      check_config_sample(2);
    end
    repeat (1000) @(posedge core_clk);
    stop_source();
    wait_drained(60000);
    check_idle_status();
  endtask

  // RESETS DURING BRIDGE TRANSFERS
  task automatic wait_address_taken(input int unsigned id);
    while (!(ahb_completed > id || (data_busy && data_phase.id == id))) @(posedge fab_clk);
  endtask

  task automatic run_reset_bridge();
    localparam logic [31:0] OLD_MASK = 32'h3CC3_A55A;
    localparam logic [31:0] NEW_MASK = 32'hC33C_5AA5;
    logic [31:0] data;
    int unsigned id;
    int old_count = 0;
    int new_count = 0;
    int error_count = 0;

    load_case("resets");
    start_up();

    // FABRIC RESET IN EACH CYCLE OF A BRIDGE WRITE AND READ
    reg_write(pedestal_addr(0, 0), 32'h5C);
    reg_write(mask_addr(0), 32'hC3C3_C3C3);
    reg_write(seed_addr(0), 32'h77);
    reg_write(neighbor_addr(0), 32'h33);
    /*verilator unroll_disable*/ for (int write = 1; write >= 0; write--) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) begin
        reg_write(mask_addr(1), OLD_MASK);
        @(posedge fab_clk);
        ahb_post(1'b1, HTRANS_NONSEQ, 1'(write), 3'd2, mask_addr(1), NEW_MASK, id);
        wait_address_taken(id);
        repeat (k) @(posedge fab_clk);
        fab_reset_request = fab_reset_min_cycles();
        @(posedge fab_clk);
        while (!fab_rst_n) @(posedge fab_clk);
        ahb_wait(id);
        wait_core_ready(20);
        reg_read(mask_addr(1), data);
        if (data === NEW_MASK && write)
          new_count++;
        else if (data === OLD_MASK)
          old_count++;
        else
          fail($sformatf("MASK reads %08h after a fabric reset %0d cycles into a %s", data, k,
                         write ? "write" : "read"));
        reg_expect(pedestal_addr(0, 0), 32'h5C);
        reg_expect(mask_addr(0), 32'hC3C3_C3C3);
        reg_expect(seed_addr(0), 32'h77);
        reg_expect(neighbor_addr(0), 32'h33);
        reg_expect(CONTROL, 32'd0);
      end
    end
    $display("reset_bridge: fabric resets left the old value %0d times and the new value %0d times",
             old_count, new_count);

    // CORE RESET IN EACH CYCLE OF A BRIDGE WRITE AND READ
    /*verilator unroll_disable*/ for (int write = 1; write >= 0; write--) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 30; k++) begin
        wait_core_ready(20);
        reg_write(seed_addr(2), 32'h5A);
        @(posedge fab_clk);
        ahb_post(1'b1, HTRANS_NONSEQ, 1'(write), 3'd2, seed_addr(2), 32'hA5, id);
        wait_address_taken(id);
        #(k * core_period + real'($urandom_range(700)) / 100.0);
        core_reset_pulse(RESET_NS);
        ahb_wait(id);
        if (result_resp[id % 1024] == RESP_ERROR)
          error_count++;
        else if (!write && result_data[id % 1024] !== 32'h5A)
          fail($sformatf("read cut by a core reset answered OKAY with %08h", result_data[id % 1024]));
        wait_core_ready(20);
        reg_expect(seed_addr(2), 32'hFF);
        reg_write(seed_addr(2), 32'h3C);
        reg_expect(seed_addr(2), 32'h3C);
      end
    end
    $display("reset_bridge: %0d of 60 transfers cut by a core reset ended with ERROR", error_count);

    // ACCESSES DURING A CORE RESET
    @(posedge fab_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    reg_expect(BRIDGE_STATUS, 32'd0);
    expect_error(1'b1, pedestal_addr(3, 7), 3'd2);
    expect_error(1'b0, pedestal_addr(3, 7), 3'd2);
    expect_error(1'b1, CONTROL, 3'd2);
    expect_error(1'b0, STATUS, 3'd2);
    reg_write(BIAS_CODE0, 32'h1234_5678);
    reg_expect(BIAS_CODE0, 32'h1234_5678);
    reg_write(BIAS_CODE1, 32'h9ABC_DEF0);
    reg_expect(BIAS_CODE1, 32'h9ABC_DEF0);
    core_rst_n = 1'b1;
    wait_core_ready(20);
    reg_expect(pedestal_addr(3, 7), 32'd0);
    reg_expect(CONTROL, 32'd0);

    // A TRIGGER WHOSE BEATS ARRIVE INSIDE A CORE RESET
    apply_config(0);
    ready_mode = READY_ALWAYS;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      int previous;
      set_acquisition(1'b1);
      beat_mode = BEAT_LATEST;
      previous = accepted_total;
      offer(2 * k, 1, 1, 0, 0);
      while (accepted_total == previous) @(posedge core_clk);
      repeat (k) @(posedge core_clk);
      #1.0 core_reset_pulse(RESET_NS);
      if (beat_start.size() > 0)
        fail("beats of the dropped trigger left after the core reset");
      resume_after_core_reset();
      beat_mode = BEAT_RANDOM;
      offer(2 * k + 1, 1, 1, 0, 0);
      wait_accepted(1000);
      wait_drained(2000);
      check_idle_status();
    end
  endtask

  // MEMORY TEST
  task automatic read_bist_status(output logic [31:0] status, output int unsigned id);
    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, BIST_STATUS, 32'd0, id);
    ahb_wait(id);
    if (result_resp[id % 1024] != RESP_OKAY)
      fail("BIST_STATUS read not answered OKAY");
    status = result_data[id % 1024];
  endtask

  // With ACQ_ENABLE set during the test, the first cycle of trig_ready marks the
  // end of the test to the cycle, so cycles is taken from it and not from polling.
  task automatic run_memory_test(input bit enable_during_test, input bit restart,
                                 input logic [9:0] expected_fail, output real cycles);
    logic [31:0] status;
    logic [31:0] final_status;
    int unsigned start_id;
    int unsigned id;
    real started;

    @(posedge fab_clk);
    ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, BIST_CONTROL, 32'd1, start_id);
    ahb_wait(start_id);
    if (result_resp[start_id % 1024] != RESP_OKAY)
      fail("BIST_CONTROL write not answered OKAY");
    started = result_start[start_id % 1024];
    bist_first_ready = -1;
    read_bist_status(status, id);
    if (status !== 32'd1)
      fail($sformatf("BIST_STATUS reads %08h after an accepted start", status));

    // A start while BUSY is refused and leaves the running test alone
    if (restart) begin
      repeat (1000) @(posedge core_clk);
      reg_write(BIST_CONTROL, 32'd1);
      read_bist_status(status, id);
      if (status !== 32'h5)
        fail($sformatf("BIST_STATUS reads %08h after a start while BUSY", status));
    end

    // Triggers are offered while the test runs and must all be refused
    if (enable_during_test) begin
      set_acquisition(1'b1);
      offer(32, 32, 20, 0, 0);
    end
    while (status[0]) begin
      longint polled = core_cycle;
      read_bist_status(status, id);
      if (status[0] && bist_first_ready >= 0 && bist_first_ready < polled)
        fail("trig_ready rose while the memory test was running");
      if (result_end[id % 1024] - started > BIST_LIMIT * core_period)
        fail("memory test not done within 20,000 core cycles");
    end
    final_status = {6'd0, expected_fail, 13'd0, restart, 2'b10};
    if (status !== final_status)
      fail($sformatf("BIST_STATUS reads %08h at the end of the test, expected %08h", status, final_status));
    if (enable_during_test) begin
      if (bist_first_ready < 0)
        fail("trig_ready did not rise at the end of the memory test");
      cycles = (bist_ready_time - started) / core_period;
      $display("bist: trig_ready rose %0.1f core cycles after the start, FAIL = %03h", cycles, status[25:16]);
      wait_accepted(20000);
      wait_drained(20000);
    end else begin
      cycles = (result_end[id % 1024] - started) / core_period;
      $display("bist: DONE seen %0.0f core cycles after the start, FAIL = %03h", cycles, status[25:16]);
    end
  endtask

  task automatic run_bist();
    int completed_before;
    real first_cycles;
    real cycles;

    load_case("mixed");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    beat_mode = BEAT_RANDOM;

    // REFUSED WITH DATA IN FLIGHT
    ready_mode = READY_NEVER;
    offer(32, 32, 10, 0, 10);
    wait_accepted(2000);
    repeat (300) @(posedge core_clk);
    completed_before = completed_total;
    set_acquisition(1'b0);
    reg_write(BIST_CONTROL, 32'd1);
    reg_expect(BIST_STATUS, 32'h4);
    if (completed_total != completed_before)
      fail("stream moved while out_ready was 0");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_drained(20000);
    check_idle_status();

    // ACCEPTED START
    run_memory_test(1'b1, 1'b0, 10'd0, first_cycles);

    // REFUSED WITH ACQ_ENABLE SET
    reg_write(BIST_CONTROL, 32'd1);
    reg_expect(BIST_STATUS, 32'h6);

    // SECOND START WHILE BUSY
    set_acquisition(1'b0);
    run_memory_test(1'b1, 1'b1, 10'd0, cycles);
    if (cycles < first_cycles - BIST_SLIP || cycles > first_cycles + BIST_SLIP)
      fail($sformatf("memory test ended %0.1f core cycles after its start, %0.1f without the second start",
                     cycles, first_cycles));

    // THIRD START AND TRAFFIC
    set_acquisition(1'b0);
    run_memory_test(1'b0, 1'b0, 10'd0, cycles);
    set_acquisition(1'b1);
    offer(0, 64, 40, 0, 40);
    wait_accepted(20000);
    wait_drained(40000);
    check_idle_status();
  endtask

  // MEMORY FAULTS
  // With +sram_fault the RAM models force bit 1 on BIST writes, low in the first
  // test and high in the second, so that each background must find a fault on its
  // own. The third test sees good memories and shows that a start clears FAIL.
  // FAIL = 0 after the first test means that the faulty models were not compiled in.
  task automatic run_bist_fault();
    real cycles;

    start_up();
    run_memory_test(1'b0, 1'b0, 10'h3FF, cycles);
    run_memory_test(1'b0, 1'b0, 10'h3FF, cycles);
    run_memory_test(1'b0, 1'b0, 10'h000, cycles);
  endtask

  // MINIMUM TRIGGER SPACING
  task automatic spacing_burst(input int first, input int span, input int count, input string what,
                               input bit must_throttle);
    throttled_cycles = 0;
    min_accept_gap = 1000000;
    last_accept_edge = -100;
    offer(first, span, count, 0, 0);
    wait_accepted(count * 400);
    $display("spacing: %0d %s events, shortest spacing %0d, %0d refused cycles",
             count, what, min_accept_gap, throttled_cycles);
    if (min_accept_gap != TRIGGER_SPACING)
      fail($sformatf("%s burst never accepted at the %0d-cycle spacing", what, TRIGGER_SPACING));
    if (must_throttle && throttled_cycles == 0)
      fail($sformatf("%s burst was never throttled", what));
    wait_drained(60000);
  endtask

  task automatic run_spacing();
    load_case("mixed");
    start_up();
    apply_config(0);
    set_acquisition(1'b1);
    ready_mode = READY_ALWAYS;
    beat_mode = BEAT_EARLIEST;
    spacing_burst(0, 16, 40, "134-word", 1'b1);
    beat_mode = BEAT_RANDOM;
    spacing_burst(32, 32, 60, "24-word", 1'b0);
    spacing_burst(16, 16, 60, "6-word", 1'b0);
    check_idle_status();
    run_drain_rate();
  endtask

  // DRAIN RATE
  // Checks events first + 1 to last, which must leave back to back at two
  // cycles a word, and returns the first miss or an empty string.
  function automatic string drain_window(input int first, input int last, input string what);
    longint cycles = done_edge[last] - done_edge[first];
    longint idle = done_idle[last] - done_idle[first];
    int words = 0;
    string problem = "";
    /*verilator unroll_disable*/ for (int n = first + 1; n <= last; n++) begin
      longint taken = done_edge[n] - done_edge[n - 1];
      words += done_words[n];
      if (problem == "" && taken != 2 * done_words[n])
        problem = $sformatf("event %0d (%0d words, %s) took %0d cycles on the stream, expected %0d",
                            n, done_words[n], what, taken, 2 * done_words[n]);
    end
    $display("drain_rate: %s, %0d events in %0d cycles, %0d words, %0d idle cycles",
             what, last - first, cycles, words, idle);
    if (problem == "" && (idle != 0 || cycles != 2 * words))
      problem = $sformatf("%0d idle cycles with %s", idle, what);
    return problem;
  endfunction

  task automatic wait_completed(input int count, input int limit_cycles);
    /*verilator unroll_disable*/ for (int i = 0; i < limit_cycles && completed_total < count; i++) @(posedge core_clk);
    if (completed_total < count)
      fail($sformatf("only %0d of %0d events received", completed_total, count));
  endtask

  // Runs after the spacing bursts with the stream idle, so events are counted
  // from the first one of this case.
  task automatic run_drain_rate();
    localparam int MIXED_EVENTS = 96;
    localparam int WINDOW_EVENTS = 100;
    logic [31:0] status;
    int polls = 0;
    int base;
    int full_first;
    int full_last;
    int accepted_before;
    int accepted_in_window;
    string problem;
    string full_problem;
    string draining_problem;

    set_acquisition(1'b0);
    load_case("drain");
    apply_config(0);
    set_acquisition(1'b1);
    ready_mode = READY_ALWAYS;
    beat_mode = BEAT_RANDOM;
    base = completed_total;

    // MIXED 6-WORD AND 8-WORD EVENTS
    // Triggers at the minimum spacing outrun the stream from the start, so the
    // events from the 16th on are measured with a backlog behind them.
    offer(0, 32, MIXED_EVENTS, 0, 0);
    wait_accepted(MIXED_EVENTS * 10);
    offer(32, 16, 4000, 0, 0);
    wait_completed(base + MIXED_EVENTS, MIXED_EVENTS * 40);
    problem = drain_window(base + 16, base + MIXED_EVENTS - 1, "6 and 8 words mixed");

    // FULL TRIGGER QUEUE
    do begin
      reg_read(STATUS, status);
      if (status[16:8] > 9'd256 || status[0])
        fail($sformatf("STATUS reads %08h with trig_valid held at 1", status));
      polls++;
    end while (status !== {15'd0, 9'd256, 8'd0} && polls < 200);
    if (status !== {15'd0, 9'd256, 8'd0})
      fail($sformatf("trigger queue not full after %0d STATUS reads (%08h)", polls, status));

    // With the queue full a trigger is accepted only after an event leaves, so
    // accepts follow the stream.
    wait_completed(base + MIXED_EVENTS + 1, 1000);
    full_first = completed_total - 1;
    full_last = full_first + WINDOW_EVENTS;
    accepted_before = accepted_total;
    wait_completed(full_last + 1, WINDOW_EVENTS * 40);
    accepted_in_window = accepted_total - accepted_before;
    stop_source();
    full_problem = drain_window(full_first, full_last, "6 words, queue full");
    $display("drain_rate: %0d triggers accepted while %0d events left with the queue full",
             accepted_in_window, WINDOW_EVENTS);
    if (full_problem == "" && (accepted_in_window < WINDOW_EVENTS - 2 || accepted_in_window > WINDOW_EVENTS + 2))
      full_problem = $sformatf("%0d triggers accepted while %0d events left with the queue full",
                               accepted_in_window, WINDOW_EVENTS);

    // EMPTYING THE QUEUE
    wait_drained(300 * 40);
    draining_problem = drain_window(full_last, completed_total - 1, "6 words, queue emptying");
    check_idle_status();

    if (problem == "")
      problem = full_problem;
    if (problem == "")
      problem = draining_problem;
    if (problem != "")
      fail({"drain rate not met: ", problem});
  endtask

  // CLOCK GENERATION AND RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    forget_config();
    shadow_bias[0] = 32'h80808080;
    shadow_bias[1] = 32'h80808080;

    case (test_name)
      "random":      fab_period = (seed % 2 == 0) ? 25.12 : 25.0;
      "reset_traffic": fab_period = 24.88;
      "bist":        fab_period = 25.1;
      default:       fab_period = 25.0;
    endcase
    fab_phase = 1.0 + real'($urandom_range(2000)) / 100.0;
    case (test_name)
      "workload", "burst":           watchdog_us = 300.0;
      "spacing", "reset_bridge":     watchdog_us = 400.0;
      "ahb":                         watchdog_us = 500.0;
      "bist":                        watchdog_us = 700.0;
      "corner":                      watchdog_us = 1000.0;
      default:                       watchdog_us = 600.0;
    endcase

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
      forever #(20.0) scan_clk = ~scan_clk;
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none

    case (test_name)
      "workload":      run_workload();
      "burst":         run_burst();
      "random":        run_random();
      "corner":        run_corner();
      "backpressure":  run_backpressure();
      "ahb":           run_ahb();
      "reset_traffic": run_reset_traffic();
      "reset_bridge":  run_reset_bridge();
      "bist":          run_bist();
      "bist_fault":    run_bist_fault();
      "spacing":       run_spacing();
      default:         fail("unknown test name");
    endcase
    pass();
  end

endmodule
