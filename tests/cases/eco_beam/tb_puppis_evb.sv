`timescale 1ns/1ps

module tb_puppis_evb;
  import evb_model_pkg::*;
  import evb_pkg::N_BEAMS;
  import evb_pkg::N_DET;
  import evb_pkg::N_SLOTS;

  // BENCH LIMITS
  localparam int     HEADER_LATENCY_MAX = 10;
  localparam int     FIRST_LATENCY      = 7;         // header after the first close after reset
  localparam int     ERROR_LIMIT        = 20;
  localparam int     AXIL_TIMEOUT       = 3_000;     // axil_clk cycles
  localparam int     DRAIN_TIMEOUT      = 40_000;    // clk cycles
  localparam longint WATCHDOG_CYCLES    = 400_000;
  localparam int     CORE_RESET_MIN     = 4;         // clk cycles
  localparam int     AXIL_RESET_MIN     = 2;         // axil_clk cycles
  localparam int     CLEAR_PASS_MAX     = 1_000;     // three histograms, one after another
  localparam int     PIPE_MARGIN        = 64;        // release to quiet partition
  localparam int     OPEN_SLACK         = 24;        // release to window, generous

  // March C- needs 10 operations per word on a single-port bank, and a
  // two-port bank can pair a read with a write, so 6 cycles per word at best.
  // The top tests its five SRAMs one after another, so done cannot come sooner.
  localparam int     BIST_MIN_CYCLES    = 2 * 10 * 512 + 3 * 6 * 256;
  localparam int     BIST_TIMEOUT       = 200_000;
  localparam int     BIST_DONE_CYCLES   = 17_927;    // specified test time, in cycles from the first edge with rst_n high

  // TOP REGISTERS
  localparam logic [11:0] R_ID              = 12'h000;
  localparam logic [11:0] R_CTRL            = 12'h004;
  localparam logic [11:0] R_WINDOW          = 12'h008;
  localparam logic [11:0] R_GUARD           = 12'h00C;
  localparam logic [11:0] R_TOP_HOLDOFF     = 12'h010;
  localparam logic [11:0] R_TOP_RELEASE_LAG = 12'h014;
  localparam logic [11:0] R_LOOP_TARGET     = 12'h018;
  localparam logic [11:0] R_LOOP_MIN_COUNT  = 12'h01C;
  localparam logic [11:0] R_LOOP_STEP       = 12'h020;
  localparam logic [11:0] R_LOOP_INTERVAL   = 12'h024;
  localparam logic [11:0] R_TRANSIT         = 12'h030;
  localparam logic [11:0] R_STATUS          = 12'h040;
  localparam logic [11:0] R_EVENT_COUNT     = 12'h050;
  localparam logic [11:0] R_DOUBLET_COUNT   = 12'h054;
  localparam logic [11:0] R_DROPPED_COUNT   = 12'h058;
  localparam logic [11:0] R_UNMATCHED_COUNT = 12'h05C;
  localparam logic [11:0] R_TOP_LATE_COUNT  = 12'h060;
  localparam logic [11:0] R_REFUSED_COUNT   = 12'h064;
  localparam logic [11:0] R_LOOP_REWRITES   = 12'h068;
  localparam logic [11:0] R_PEAK            = 12'h070;
  localparam logic [11:0] R_PARTITION       = 12'h400;

  localparam logic [31:0] TOP_ID            = 32'h5045_5642;
  localparam logic [31:0] PART_ID           = 32'h0000_4245;

  // PARTITION REGISTER WORDS
  localparam int P_ID          = 'h00;
  localparam int P_HOLDOFF     = 'h01;
  localparam int P_RELEASE_LAG = 'h02;
  localparam int P_TRANSIT     = 'h03;
  localparam int P_STATUS      = 'h04;
  localparam int P_CLAMP       = 'h05;
  localparam int P_FINE        = 'h08;
  localparam int P_RECORD      = 'h10;
  localparam int P_LATE        = 'h18;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // PORTS
  logic           clk;
  logic           rst_n;
  logic [31:0]    det_valid;
  logic [31:0]    det_ready;
  logic [2047:0]  det_data;
  logic [23:0]    det_time;
  logic [63:0]    m_axis_tdata;
  logic           m_axis_tvalid;
  logic           m_axis_tlast;
  logic           m_axis_tready;
  logic           axil_clk;
  logic           axil_rst_n;
  logic [11:0]    s_axil_awaddr;
  logic           s_axil_awvalid;
  logic           s_axil_awready;
  logic [31:0]    s_axil_wdata;
  logic [3:0]     s_axil_wstrb;
  logic           s_axil_wvalid;
  logic           s_axil_wready;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_bvalid;
  logic           s_axil_bready;
  logic [11:0]    s_axil_araddr;
  logic           s_axil_arvalid;
  logic           s_axil_arready;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;
  logic           s_axil_rvalid;
  logic           s_axil_rready;
  logic           test_mode;
  logic           scan_en;
  logic           scan_clk;
  logic [41:0]    scan_in;
  logic [41:0]    scan_out;
  logic           mbist_mode;
  logic           mbist_done;
  logic           mbist_fail;

  puppis_evb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_time       (det_time),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // LIST EVENT AS RECEIVED
  class list_event;
    word_t  header;
    word_t  records[$];
    longint header_cycle;      // first cycle with the header valid
    longint last_cycle;        // cycle of its tlast
    longint previous_last;     // cycle of the previous event's tlast
    longint ready_low;         // last cycle before the header with tready low
    bit     matched;           // equal to the model's event
  endclass

  typedef struct {
    word_t  data;
    stamp_t at;                // det_time from which the record is offered
    bit     late;
    bit     partition_late;
    bit     merge_late;
  } offer_t;

  // PHASE TRACE
  typedef struct packed {
    logic [3:0][15:0] release_lag;
    logic [15:0]      top_release_lag;
    logic [11:0]      top_holdoff;
    logic [7:0]       window;
    logic [7:0]       guard;
    logic [1:0]       primary;
  } timing_t;

  typedef struct {
    longint  from;             // the write started
    longint  to;               // the write was answered, and the model follows
    timing_t settings;
  } timing_change_t;

  typedef struct {
    longint at;
    int     beam;
  } unsure_mark_t;

  typedef struct {
    bit     valid;
    stamp_t a;
    int     beam;
    int     det;
    int     order;
  } held_t;

  typedef struct {
    stamp_t     t;
    logic [4:0] channel;
    longint     close;
    bit         exact;
    bit         by_timeout;
    int         span;
    int         event_index;   // in dut_events, -1 if none has its time and channel
  } close_t;

  longint         trace_start;        // cycle of ts_trace[0]
  stamp_t         trace_before;       // ts_now of the cycle before it
  stamp_t         ts_trace[$];        // ts_now of every cycle since
  timing_t        trace_settings;     // settings in force at trace_start
  timing_change_t timing_changes[$];
  unsure_mark_t   unsure_marks[$];    // late records, and records accepted long after their stamp
  longint         accept_cycles[$];   // by the model's acceptance order
  close_t         predicted[$];

  // BENCH STATE
  evb_builder model;
  string      test_name;
  int         test_index;
  bit         test_done;
  real        period_ns;
  longint     cycle;
  int         errors;
  int         checks_passed;

  // time base
  stamp_t     ts_now_cur;           // ts_now in the cycle that ends at this sample
  stamp_t     ts_now_next;
  longint     cycle_of_ts[int];
  int         time_jump;

  // resets
  bit         reset_acted;
  int         core_reset_tail;      // samples still inside the core reset
  int         axil_reset_tail;
  longint     core_release_cycle;
  longint     core_high_cycle;      // first sample with rst_n high
  bit         in_core_reset;
  bit         in_axil_reset;
  bit         bist_run;
  bit         bist_done_seen;

  // detectors
  offer_t     det_queue[32][$];
  offer_t     det_current[32];
  bit         det_offering[32];
  stamp_t     det_last_ts[32];
  bit         det_has_last[32];
  int         beam_delay[N_BEAMS];
  bit [3:0]   active_beams;         // beams that particle() fires
  int         jitter;               // spread of one particle's stamps on a beam
  longint     beam_quiet_from[N_BEAMS];
  longint     list_quiet_from;
  stamp_t     last_adjusted;
  bit         have_adjusted;

  // list output
  int         ready_permille;
  bit         ready_hold_low;
  int         ready_burst_permille;
  int         ready_burst_max;
  int         ready_burst_left;
  list_event  current_event;
  list_event  dut_events[$];
  bit         in_event;
  int         words_left;
  bit         header_waiting;
  longint     header_seen_cycle;
  longint     header_ready_low;
  bit         stall_prev;
  word_t      stall_data;
  bit         stall_last;
  longint     last_tlast_cycle;
  longint     last_ready_low;
  longint     last_valid_cycle;
  int         expected_sequence;
  longint     gap_cycles;
  int         latency_max;
  int         latency_count;
  int         latency_by_record;
  int         latency_low [2];      // by a record, by the timeout
  int         latency_high [2];
  int         latency_busy;         // windows that closed with the output busy
  int         latency_excluded;     // close cycle not known exactly
  int         first_checked;
  longint     words_sent;
  longint     events_sent;
  bit         output_quiet;

  // control bus
  bit         part_busy[N_BEAMS];
  longint     r_cycle;
  longint     b_cycle;
  int         rready_delay_max;
  int         bready_delay_max;
  int         writes_pending;
  int         reads_pending;
  int         loop_rewrites;        // expected LOOP_REWRITES

  // REPORTING
  // A failure is queued and printed by the sampling process, which keeps the
  // code at each of the many checks small.
  typedef struct {
    longint at;
    stamp_t ts;
    string  message;
  } failure_t;

  failure_t failures[$];

  function automatic void fail(string message);
    failures.push_back('{cycle, ts_now_cur, message});
  endfunction

  function automatic void check(bit condition, string name, string message);
    if (condition)
      checks_passed++;
    else
      failures.push_back('{cycle, ts_now_cur, {name, ": ", message}});
  endfunction

  function automatic void report_failures();
    failure_t failure;
    while (failures.size() > 0) begin
      failure = failures.pop_front();
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("ERROR [%0s] cycle %0d ts_now %06h: %0s", test_name, failure.at, failure.ts,
                 failure.message);
      if (errors == ERROR_LIMIT) begin
        $display("error limit reached");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  function automatic void check_value(logic [31:0] actual, logic [31:0] expected, string name);
    check(actual === expected, name, $sformatf("read %08h, expected %08h", actual, expected));
  endfunction

  // SERIAL TIME
  // Signed distance from now to x, for times within 2^23 of each other.
  function automatic int ahead_of(stamp_t x, stamp_t now);
    return int'(signed'(stamp_t'(x - now)));
  endfunction

  // A wait of at most the given cycles that ends 600 cycles before the end.
  function automatic int stretch_before(int cycles, stamp_t finish);
    int room;
    room = ahead_of(finish, ts_now_cur) - 600;
    if (room < 1)
      return 1;
    return (cycles < room) ? cycles : room;
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // CLOCKS
  // axil_clk toggles on every rising clk edge, so its rising edges coincide
  // with every other rising clk edge.
  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    forever begin
      #(period_ns / 2.0);
      axil_clk = !axil_clk;
      clk      = 1'b1;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR [%0s] watchdog expired at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SAMPLING
  // Outputs are sampled at the rising clk edge, inputs change at the falling edge.
  always @(posedge clk)
    sample();

  function automatic void sample();
    bit axil_edge;
    report_failures();
    axil_edge   = axil_clk;
    cycle++;
    ts_now_cur  = ts_now_next;
    ts_now_next = det_time;
    cycle_of_ts[int'(ts_now_cur)] = cycle;
    ts_trace.push_back(ts_now_cur);

    // reset windows, counting the two synchronizer edges after release
    if (!rst_n) begin
      in_core_reset   = 1'b1;
      core_reset_tail = 2;
    end else begin
      if (core_reset_tail == 2)
        core_high_cycle = cycle;
      in_core_reset = (core_reset_tail > 0);
      if (core_reset_tail > 0) begin
        core_reset_tail--;
        if (core_reset_tail == 0)
          core_release_cycle = cycle;
      end
    end
    if (!axil_rst_n) begin
      in_axil_reset   = 1'b1;
      axil_reset_tail = 2;
    end else begin
      in_axil_reset = (axil_reset_tail > 0);
      if (axil_edge && axil_reset_tail > 0)
        axil_reset_tail--;
    end

    if (!reset_acted)
      return;

    check_unknown();
    check_reset_outputs(axil_edge);
    check_bist_outputs();
    watch_detectors();
    watch_list();
    watch_control(axil_edge);
  endfunction

  // No control output may be unknown once reset has acted. Data outputs are
  // judged only while their valid is high.
  function automatic void check_unknown();
    if ($isunknown({det_ready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, mbist_done, mbist_fail}))
      fail("control output unknown");
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
      fail("list word unknown while valid");
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      fail("bresp unknown while valid");
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
      fail("read data unknown while valid");
  endfunction

  function automatic void check_reset_outputs(bit axil_edge);
    if (in_core_reset) begin
      if (det_ready !== '0)
        fail($sformatf("det_ready %08h during core reset", det_ready));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high during core reset");
      if (axil_edge && (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite address ready during core reset");
    end
    if (in_axil_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== '0)
        fail("AXI4-Lite valid or ready high during axil reset");
    end
  endfunction

  function automatic void check_bist_outputs();
    if (mbist_fail !== 1'b0)
      fail("mbist_fail high");
    if (bist_run && rst_n) begin
      if (cycle - core_high_cycle < BIST_DONE_CYCLES && mbist_done === 1'b1)
        fail($sformatf("mbist_done high %0d cycles after rst_n released, the test time is %0d",
                       cycle - core_high_cycle, BIST_DONE_CYCLES));
      if (cycle - core_high_cycle == BIST_DONE_CYCLES && mbist_done !== 1'b1)
        fail($sformatf("mbist_done still low at the test time of %0d cycles", BIST_DONE_CYCLES));
    end
    if (in_core_reset)
      return;
    if (bist_run) begin
      if (det_ready !== '0)
        fail("det_ready high during BIST");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high during BIST");
      if (bist_done_seen && mbist_done !== 1'b1)
        fail("mbist_done fell before reset");
      if (mbist_done === 1'b1)
        bist_done_seen = 1'b1;
    end else if (mbist_done !== 1'b0) begin
      fail("mbist_done high without BIST");
    end
  endfunction

  // DETECTOR SIDE
  function automatic void watch_detectors();
    for (int i = 0; i < 32; i++) begin
      if (det_valid[i])
        beam_quiet_from[i / 8] = max_cycle(beam_quiet_from[i / 8], cycle + 16);
      if (det_valid[i] && det_ready[i] === 1'b1)
        accept(i);
    end

    // A partition with nothing to do holds det_ready low. The bench knows
    // that only once every record has come out on the list.
    if (in_core_reset || bist_run || !output_quiet)
      return;
    for (int b = 0; b < N_BEAMS; b++)
      if (cycle > beam_quiet_from[b] && cycle > list_quiet_from && !part_busy[b] &&
          det_ready[8*b +: 8] !== 8'h00)
        fail($sformatf("det_ready %02h of idle beam %0d", det_ready[8*b +: 8], b));
  endfunction

  function automatic void accept(int i);
    offer_t offer;
    int     beam;
    int     det;
    stamp_t adjusted_time;
    int     wait_cycles;
    offer           = det_current[i];
    det_offering[i] = 1'b0;
    beam            = i / 8;
    det             = i % 8;
    adjusted_time   = offer.data[63:40] + stamp_t'(model.cfg.fine[beam][det]) +
                      stamp_t'(model.cfg.transit[beam]);
    model.now = ts_now_cur;

    // A late record, or one accepted more than RELEASE_LAG - 8 cycles after
    // its stamp, may reach its FIFO head after it is due, so the close
    // prediction cannot place it.
    accept_cycles.push_back(cycle);
    if (offer.late || ahead_of(ts_now_next, offer.data[63:40]) > model.cfg.release_lag[beam] - 8)
      unsure_marks.push_back('{cycle, beam});

    if (offer.late) begin
      model.flush(ts_now_cur, 1);
      model.take_late(beam, det, offer.data, adjusted_time, offer.partition_late, offer.merge_late);
    end else begin
      model.push(beam, det, offer.data);
    end
    output_quiet = 1'b0;

    if (!have_adjusted || ahead_of(adjusted_time, last_adjusted) > 0)
      last_adjusted = adjusted_time;
    have_adjusted = 1'b1;
    wait_cycles = ahead_of(adjusted_time + stamp_t'(model.cfg.release_lag[beam]), ts_now_cur);
    if (wait_cycles < 0)
      wait_cycles = 0;
    beam_quiet_from[beam] = max_cycle(beam_quiet_from[beam], cycle + wait_cycles + PIPE_MARGIN);
  endfunction

  // LIST OUTPUT
  function automatic void watch_list();
    if (in_core_reset) begin
      in_event          = 1'b0;
      header_waiting    = 1'b0;
      stall_prev        = 1'b0;
      current_event     = null;
      expected_sequence = 0;
      return;
    end

    if (m_axis_tready !== 1'b1)
      last_ready_low = cycle;
    if (stall_prev) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its transfer");
      else if (m_axis_tdata !== stall_data || m_axis_tlast !== stall_last)
        fail("list word changed while stalled");
    end

    if (m_axis_tvalid === 1'b1) begin
      list_quiet_from  = cycle + PIPE_MARGIN;
      last_valid_cycle = cycle;
      if (output_quiet)
        fail($sformatf("m_axis_tvalid high with no event due, word %016h", m_axis_tdata));
      if (!in_event && !header_waiting) begin
        header_waiting   = 1'b1;
        header_seen_cycle = cycle;
        header_ready_low  = last_ready_low;
      end
      if (m_axis_tready === 1'b1)
        take_word(m_axis_tdata, m_axis_tlast);
      stall_prev = (m_axis_tready !== 1'b1);
      stall_data = m_axis_tdata;
      stall_last = m_axis_tlast;
    end else begin
      stall_prev = 1'b0;
      if (in_event && m_axis_tready === 1'b1) begin
        gap_cycles++;
        fail("m_axis_tvalid low inside an event with m_axis_tready high");
      end
    end
  endfunction

  function automatic void take_word(word_t word, bit last);
    int count;
    words_sent++;
    if (!in_event) begin
      header_waiting              = 1'b0;
      current_event               = new();
      current_event.header        = word;
      current_event.header_cycle  = header_seen_cycle;
      current_event.previous_last = last_tlast_cycle;
      current_event.ready_low     = header_ready_low;
      count = header_count(word);
      if (word[19:0] !== 20'(expected_sequence))
        fail($sformatf("header sequence %0d, expected %0d", word[19:0], expected_sequence));
      expected_sequence = (expected_sequence + 1) % (1 << 20);
      if (count < 1 || count > N_SLOTS)
        fail($sformatf("header count %0d out of range: %0s", count, header_text(word)));
      if (word[28] !== (word[27:20] != 0))
        fail($sformatf("overflow flag disagrees with the drop count: %0s", header_text(word)));
      if (last) begin
        fail("m_axis_tlast on a header");
        finish_event();
        return;
      end
      in_event   = 1'b1;
      words_left = count;
      return;
    end

    current_event.records.push_back(word);
    words_left--;
    if (last !== (words_left == 0))
      fail($sformatf("m_axis_tlast %0b with %0d words left in the event", last, words_left));
    if (last || words_left == 0)
      finish_event();
  endfunction

  function automatic void finish_event();
    in_event                 = 1'b0;
    last_tlast_cycle         = cycle;
    current_event.last_cycle = cycle;
    events_sent++;
    check_structure(current_event);
    dut_events.push_back(current_event);
  endfunction

  // Rules that every event meets under the settings in force.
  function automatic void check_structure(list_event e);
    stamp_t t;
    int     distance;
    string  name;
    t    = e.header[63:40];
    name = $sformatf("event %0d", e.header[19:0]);
    if (e.records.size() == 0)
      return;
    if (e.records[0][63:35] !== e.header[63:35])
      fail($sformatf("%0s: first record %0s does not open it", name, record_text(e.records[0])));
    if (rec_beam(e.records[0]) != model.cfg.primary)
      fail($sformatf("%0s: opened by beam %0d", name, rec_beam(e.records[0])));
    if (e.header[28] && e.records.size() != N_SLOTS)
      fail($sformatf("%0s: overflow with %0d records", name, e.records.size()));
    foreach (e.records[i]) begin
      distance = int'(stamp_t'(rec_time(e.records[i]) - t));
      if (distance >= model.cfg.window)
        fail($sformatf("%0s: record %0s outside the window", name, record_text(e.records[i])));
      else if (rec_beam(e.records[i]) == model.cfg.primary && distance > model.cfg.guard)
        fail($sformatf("%0s: primary record %0s beyond the guard", name, record_text(e.records[i])));
    end
  endfunction

  // CONTROL BUS
  // Transfers are counted from the sampled handshakes, so the count does not
  // depend on the order in which the master tasks wake up.
  function automatic void watch_control(bit axil_edge);
    if (!axil_edge)
      return;
    if (in_axil_reset) begin
      writes_pending = 0;
      reads_pending  = 0;
      return;
    end
    if (s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_bvalid === 1'b1 && writes_pending == 0)
      fail("s_axil_bvalid with no write outstanding");
    if (s_axil_rvalid === 1'b1 && reads_pending == 0)
      fail("s_axil_rvalid with no read outstanding");
    if (s_axil_bvalid === 1'b1 && s_axil_bready)
      writes_pending--;
    if (s_axil_rvalid === 1'b1 && s_axil_rready)
      reads_pending--;
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1)
      writes_pending++;
    if (s_axil_arvalid && s_axil_arready === 1'b1)
      reads_pending++;
    if (writes_pending + reads_pending > 1)
      fail("more than one AXI4-Lite transaction accepted");
  endfunction

  // DRIVERS
  always @(negedge clk)
    drive();

  function automatic void drive();
    stamp_t next_time;
    next_time = det_time + 24'd1 + stamp_t'(time_jump);
    time_jump = 0;
    det_time  = next_time;

    for (int i = 0; i < 32; i++) begin
      if (!det_offering[i] && det_queue[i].size() > 0 &&
          !is_ahead(det_queue[i][0].at, next_time)) begin
        det_current[i]          = det_queue[i].pop_front();
        det_offering[i]         = 1'b1;
        det_data[64*i +: 64]    = det_current[i].data;
      end
      det_valid[i] = det_offering[i];
    end

    if (ready_hold_low) begin
      m_axis_tready = 1'b0;
    end else if (ready_burst_left > 0) begin
      m_axis_tready = 1'b0;
      ready_burst_left--;
    end else if (ready_burst_max > 0 && $urandom_range(999) < ready_burst_permille) begin
      m_axis_tready    = 1'b0;
      ready_burst_left = $urandom_range(ready_burst_max);
    end else begin
      m_axis_tready = ($urandom_range(999) < ready_permille);
    end
  endfunction

  // CONTROL BUS MASTER
  // Requests are driven at a falling clk edge and sampled at the next rising
  // axil_clk edge. A task gives up, with done low, when axil_rst_n is asserted.
  task automatic write_request(input logic [11:0] address, input logic [31:0] data,
                               output bit done);
    int waited;
    done = 1'b0;
    @(negedge clk);
    if (!axil_rst_n)
      return;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'($urandom);
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    for (waited = 0; waited < AXIL_TIMEOUT; waited++) begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        return;
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (waited == AXIL_TIMEOUT)
      fail($sformatf("write of %03h never accepted", address));
    else
      done = 1'b1;
  endtask

  task automatic write_response(output logic [1:0] response, output bit done);
    int   delay;
    logic held;
    logic [1:0] held_response;
    done     = 1'b0;
    response = 2'bxx;
    held     = 1'b0;
    delay    = $urandom_range(bready_delay_max);
    s_axil_bready = (delay == 0);
    for (int waited = 0; waited < AXIL_TIMEOUT; waited++) begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        return;
      if (s_axil_bvalid === 1'b1) begin
        if (held && s_axil_bresp !== held_response)
          fail("bresp changed while bvalid waited");
        if (s_axil_bready) begin
          response = s_axil_bresp;
          done     = 1'b1;
          b_cycle  = cycle;
          break;
        end
        held          = 1'b1;
        held_response = s_axil_bresp;
      end else if (held) begin
        fail("bvalid fell before bready");
      end
      @(negedge clk);
      if (delay > 0)
        delay--;
      s_axil_bready = (delay == 0);
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    if (!done)
      fail("write response never came");
  endtask

  task automatic read_request(input logic [11:0] address, output bit done);
    int waited;
    done = 1'b0;
    @(negedge clk);
    if (!axil_rst_n)
      return;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    for (waited = 0; waited < AXIL_TIMEOUT; waited++) begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        return;
      if (s_axil_arready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (waited == AXIL_TIMEOUT)
      fail($sformatf("read of %03h never accepted", address));
    else
      done = 1'b1;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response,
                               output bit done);
    int   delay;
    logic held;
    logic [33:0] held_value;
    done     = 1'b0;
    data     = 'x;
    response = 2'bxx;
    held     = 1'b0;
    delay    = $urandom_range(rready_delay_max);
    s_axil_rready = (delay == 0);
    for (int waited = 0; waited < AXIL_TIMEOUT; waited++) begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        return;
      if (s_axil_rvalid === 1'b1) begin
        if (held && {s_axil_rresp, s_axil_rdata} !== held_value)
          fail("read data changed while rvalid waited");
        if (s_axil_rready) begin
          data     = s_axil_rdata;
          response = s_axil_rresp;
          done     = 1'b1;
          r_cycle  = cycle;
          break;
        end
        held       = 1'b1;
        held_value = {s_axil_rresp, s_axil_rdata};
      end else if (held) begin
        fail("rvalid fell before rready");
      end
      @(negedge clk);
      if (delay > 0)
        delay--;
      s_axil_rready = (delay == 0);
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
    if (!done)
      fail("read response never came");
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response, output bit done);
    write_request(address, data, done);
    response = 2'bxx;
    if (done)
      write_response(response, done);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit done);
    read_request(address, done);
    data     = 'x;
    response = 2'bxx;
    if (done)
      read_response(data, response, done);
  endtask

  // Accesses of the test sequence are served by one process, so the
  // handshake code is built once however many accesses the tests make.
  bit          bus_start;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_response;
  bit          bus_done;

  initial begin
    @(posedge clk);
    forever begin
      wait (bus_start);
      if (bus_write)
        axil_write(bus_address, bus_wdata, bus_response, bus_done);
      else
        axil_read(bus_address, bus_rdata, bus_response, bus_done);
      bus_start = 1'b0;
    end
  end

  function automatic void bus_post(bit write, logic [11:0] address, logic [31:0] wdata);
    bus_write   = write;
    bus_address = address;
    bus_wdata   = wdata;
    bus_start   = 1'b1;
  endfunction

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] response,
                            output bit done);
    bus_post(write, address, wdata);
    wait (!bus_start);
    rdata    = bus_rdata;
    response = bus_response;
    done     = bus_done;
  endtask

  function automatic void drop_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endfunction

  // REGISTER ACCESS
  function automatic logic [11:0] part_address(int beam, int word);
    return R_PARTITION | 12'(beam << 8) | 12'(word << 2);
  endfunction

  function automatic int partition_of(logic [11:0] address);
    if (address >= 12'h400 && address < 12'h800)
      return int'(address[9:8]);
    if (address >= R_TRANSIT && address < R_TRANSIT + 12'h010)
      return int'(address[3:2]);
    return -1;
  endfunction

  function automatic void partition_access(int beam, bit active);
    if (beam < 0)
      return;
    part_busy[beam] = active;
    if (!active)
      beam_quiet_from[beam] = max_cycle(beam_quiet_from[beam], cycle + 16);
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    partition_access(partition_of(address), 1'b1);
    bus_access(1'b0, address, 'x, data, response, done);
    partition_access(partition_of(address), 1'b0);
    if (!done)
      fail($sformatf("read of %03h not completed", address));
    else if (response !== OKAY)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0]  response;
    bit          done;
    partition_access(partition_of(address), 1'b1);
    bus_access(1'b1, address, data, unused, response, done);
    partition_access(partition_of(address), 1'b0);
    if (!done)
      fail($sformatf("write of %03h not completed", address));
    else if (response !== OKAY)
      fail($sformatf("write of %03h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    check_value(data, expected, name);
  endtask

  task automatic part_expect(input int beam, input int word, input logic [31:0] expected,
                             input string name);
    reg_expect(part_address(beam, word), expected, $sformatf("%0s of beam %0d", name, beam));
  endtask

  // Writes a setting and keeps the model's copy in step.
  task automatic configure(input logic [11:0] address, input logic [31:0] value);
    longint  start;
    timing_t previous;
    start    = cycle;
    previous = timing_now();
    reg_write(address, value);
    mirror(address, value);
    if (timing_now() != previous)
      timing_changes.push_back('{start, cycle, timing_now()});
  endtask

  function automatic void mirror(logic [11:0] address, logic [31:0] value);
    int beam;
    int word;
    case (address)
      R_CTRL: begin
        model.cfg.primary     = int'(value[1:0]);
        model.cfg.loop_enable = value[8];
      end
      R_WINDOW:          model.cfg.window          = int'(value[7:0]);
      R_GUARD:           model.cfg.guard           = int'(value[7:0]);
      R_TOP_HOLDOFF:     model.cfg.top_holdoff     = int'(value[11:0]);
      R_TOP_RELEASE_LAG: model.cfg.top_release_lag = int'(value[15:0]);
      R_LOOP_TARGET:     model.cfg.loop_target     = int'(value[7:0]);
      R_LOOP_MIN_COUNT:  model.cfg.loop_min_count  = value;
      R_LOOP_STEP:       model.cfg.loop_step       = value[15:0];
      R_LOOP_INTERVAL:   model.cfg.loop_interval   = value[23:0];
      default: begin
        if (address >= R_TRANSIT && address < R_TRANSIT + 12'h010) begin
          model.cfg.transit[address[3:2]] = value[15:0];
        end else if (address >= 12'h400 && address < 12'h800) begin
          beam = int'(address[9:8]);
          word = int'(address[7:2]);
          if (word == P_HOLDOFF)
            model.cfg.holdoff[beam] = int'(value[11:0]);
          else if (word == P_RELEASE_LAG)
            model.cfg.release_lag[beam] = int'(value[15:0]);
          else if (word >= P_FINE && word < P_FINE + 8)
            model.cfg.fine[beam][word - P_FINE] = int'(value[7:0]);
        end
      end
    endcase
  endfunction

  // RESETS
  function automatic void drop_detectors();
    for (int i = 0; i < 32; i++) begin
      det_offering[i] = 1'b0;
      det_queue[i].delete();
      det_has_last[i] = 1'b0;
    end
    det_valid = '0;
  endfunction

  // rst_n low for length clk cycles, with axil_rst_n too when asked. What left
  // the list before the reset must match the start of the model's list.
  // Both reset tasks assert at once, so they are called on a falling clk edge.
  task automatic core_reset(input int length, input bit with_axil, input bit bist);
    rst_n = 1'b0;
    if (with_axil) begin
      axil_rst_n = 1'b0;
      drop_master();
    end
    drop_detectors();
    compare_events("before reset", 1'b1);
    model.reset();
    accept_cycles.delete();
    restart_trace();
    have_adjusted  = 1'b0;
    bist_done_seen = 1'b0;
    bist_run       = 1'b0;
    repeat (length) begin
      @(negedge clk);
      mbist_mode = bist;
    end
    rst_n    = 1'b1;
    bist_run = bist;
    if (with_axil)
      axil_rst_n = 1'b1;
    output_quiet = 1'b1;
    for (int b = 0; b < N_BEAMS; b++)
      beam_quiet_from[b] = cycle + 16;
  endtask

  task automatic axil_reset(input int axil_cycles);
    axil_rst_n = 1'b0;
    drop_master();
    repeat (2 * axil_cycles) @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input stamp_t when);
    while (ahead_of(when, ts_now_cur) > 0)
      @(posedge clk);
  endtask

  // RECORDS
  function automatic word_t make_raw(stamp_t ts);
    word_t word;
    word        = {$urandom, $urandom};
    word[63:40] = ts;
    return word;
  endfunction

  // Queues a record stamped ts, offered from det_time ts + latency. A record
  // that would go back in time on its own detector is not offered.
  function automatic bit offer(int beam, int det, stamp_t ts, int latency = 1);
    offer_t entry;
    int     i;
    i = 8 * beam + det;
    if (det_has_last[i] && ahead_of(ts, det_last_ts[i]) < 0)
      return 1'b0;
    entry.data           = make_raw(ts);
    entry.at             = ts + stamp_t'(latency);
    entry.late           = 1'b0;
    entry.partition_late = 1'b0;
    entry.merge_late     = 1'b0;
    if (det_queue[i].size() > 0 && ahead_of(det_queue[i][$].at, entry.at) > 0)
      entry.at = det_queue[i][$].at;
    det_queue[i].push_back(entry);
    det_last_ts[i]  = ts;
    det_has_last[i] = 1'b1;
    return 1'b1;
  endfunction

  // A record offered at once with an old stamp. The bench says whether it
  // reaches the partition merge and the top merge after a later record.
  function automatic void offer_late(int beam, int det, stamp_t ts, bit partition_late,
                                     bit merge_late);
    offer_t entry;
    entry.data           = make_raw(ts);
    entry.at             = det_time;
    entry.late           = 1'b1;
    entry.partition_late = partition_late;
    entry.merge_late     = merge_late;
    det_queue[8 * beam + det].push_back(entry);
  endfunction

  // One particle crossing the four beams. Beam b sees it beam_delay[b] after
  // t0, and each detector fires with the given chance. The fine offset is
  // taken off the stamp so that the adjusted times line up.
  function automatic int particle(stamp_t t0, int permille, bit primary_fires);
    int     fired;
    int     primary_fired;
    stamp_t ts;
    fired         = 0;
    primary_fired = 0;
    for (int b = 0; b < N_BEAMS; b++)
      for (int d = 0; d < N_DET; d++) begin
        bit fire;
        if (!active_beams[b])
          continue;
        fire = ($urandom_range(999) < permille);
        if (b == model.cfg.primary)
          fire = primary_fires && (fire || (d == N_DET - 1 && primary_fired == 0));
        if (!fire)
          continue;
        ts = t0 + stamp_t'(beam_delay[b]) + stamp_t'($urandom_range(jitter)) -
             stamp_t'(model.cfg.fine[b][d]);
        if (offer(b, d, ts, 1 + $urandom_range(2))) begin
          fired++;
          if (b == model.cfg.primary)
            primary_fired++;
        end
      end
    return fired;
  endfunction

  function automatic bit offers_waiting();
    for (int i = 0; i < 32; i++)
      if (det_offering[i] || det_queue[i].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // DRAIN AND COMPARE
  task automatic drain(input string phase);
    settle(phase);
    compare_events(phase, 1'b0);
  endtask

  // Lets the list drain and drops what came out, for phases in which the
  // loop rewrites offsets at moments the model cannot know.
  task automatic discard_events(input string phase);
    settle(phase);
    model.now = ts_now_cur;
    model.flush(ts_now_cur, 1'b1);
    model.timeout();
    model.drop_references();
    $display("%0s: %0d events checked for structure only", phase, dut_events.size());
    model.events.delete();
    dut_events.delete();
    restart_trace();
    output_quiet = 1'b1;
  endtask

  // Waits until every offered record has been taken and the last window has
  // closed and left the list.
  task automatic settle(input string phase);
    longint start;
    int     span;
    start = cycle;
    span  = model.cfg.timeout_span();
    forever begin
      @(posedge clk);
      if (!offers_waiting() && !in_event && !header_waiting && m_axis_tvalid !== 1'b1 &&
          cycle - last_valid_cycle > 48 && cycle - start > 16 &&
          (!have_adjusted || ahead_of(ts_now_cur, last_adjusted) > span + 48))
        break;
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("%0s: list did not drain", phase));
        break;
      end
    end
  endtask

  function automatic void compare_events(string phase, bit prefix);
    int expected_count;
    int actual_count;
    int count;
    int mismatches;
    model.now = ts_now_cur;
    model.flush(ts_now_cur, 1'b1);
    model.timeout();
    model.drop_references();
    expected_count = model.events.size();
    actual_count   = dut_events.size();
    count          = (expected_count < actual_count) ? expected_count : actual_count;
    mismatches     = 0;
    if (prefix ? (actual_count > expected_count) : (actual_count != expected_count))
      fail($sformatf("%0s: %0d events on the list, model has %0d", phase, actual_count,
                     expected_count));
    for (int i = 0; i < count; i++) begin
      dut_events[i].matched = same_event(model.events[i], dut_events[i], mismatches < 3, phase);
      if (!dut_events[i].matched)
        mismatches++;
    end
    if (mismatches > 0)
      fail($sformatf("%0s: %0d of %0d events differ from the model", phase, mismatches, count));
    else
      checks_passed++;
    if (!prefix)
      $display("%0s: %0d events, %0d records match the model", phase, count,
               count_records(dut_events));
    predict_closes();
    measure_latency();
    model.events.delete();
    dut_events.delete();
    restart_trace();
    if (!prefix)
      output_quiet = 1'b1;
  endfunction

  function automatic int count_records(list_event events[$]);
    int total;
    total = 0;
    foreach (events[i])
      total += events[i].records.size();
    return total;
  endfunction

  function automatic bit same_event(evb_event expected, list_event actual, bit show, string phase);
    bit same;
    same = (actual.header === expected.header()) &&
           (actual.records.size() == expected.records.size());
    if (same)
      foreach (expected.records[j])
        if (actual.records[j] !== expected.records[j])
          same = 1'b0;
    if (!same && show) begin
      $display("%0s: event %0d differs", phase, expected.number);
      $display("  expected %0s", header_text(expected.header()));
      foreach (expected.records[j])
        $display("    %0s", record_text(expected.records[j]));
      $display("  actual   %0s", header_text(actual.header));
      foreach (actual.records[j])
        $display("    %0s", record_text(actual.records[j]));
    end
    return same;
  endfunction

  // CLOSE PREDICTION
  // The close cycle of every window is rebuilt after each phase from the
  // record timing at the ports. The partition streams come from the model in
  // FIFO order, with their adjusted times, and the release cycles from
  // det_time. A shadow of the top merge, the decision stage and the two banks
  // then steps through the phase cycle by cycle.
  function automatic timing_t timing_now();
    timing_t settings;
    for (int b = 0; b < N_BEAMS; b++)
      settings.release_lag[b] = 16'(model.cfg.release_lag[b]);
    settings.top_release_lag = 16'(model.cfg.top_release_lag);
    settings.top_holdoff     = 12'(model.cfg.top_holdoff);
    settings.window          = 8'(model.cfg.window);
    settings.guard           = 8'(model.cfg.guard);
    settings.primary         = 2'(model.cfg.primary);
    return settings;
  endfunction

  function automatic void restart_trace();
    trace_start    = cycle + 1;
    trace_before   = ts_now_cur;
    trace_settings = timing_now();
    ts_trace.delete();
    timing_changes.delete();
    unsure_marks.delete();
    for (int b = 0; b < N_BEAMS; b++)
      model.stream[b].delete();
  endfunction

  // SHADOW STATE
  held_t      part_out [N_BEAMS];         // partition output registers
  int         next_entry [N_BEAMS];       // next record of each stream to be released
  held_t      input_main [N_BEAMS];
  held_t      input_skid [N_BEAMS];
  bit         rec_ready_shadow [N_BEAMS];
  held_t      node_out [3];               // (0,1), (2,3), last
  held_t      stage;
  bit         window_open;
  stamp_t     window_time;
  logic [4:0] window_channel;
  int         window_count;
  int         fill_bank;
  bit         bank_closed [2];
  longint     bank_free_early [2];        // the formatter cannot have taken it sooner
  longint     bank_free_late [2];         // its last word has left, so it was taken
  bit         bank_freed_late;            // the pass frees every bank as late as it can
  bit         bank_closing;               // closed in this cycle, shown from the next
  int         closing_bank;
  longint     closing_early;
  longint     closing_late;
  bit         shadow_exact;
  longint     unsure_until;
  longint     late_cutoff [N_BEAMS];      // records accepted by then may queue behind one
  int         match_next;

  function automatic bit first_of(held_t x, held_t y, stamp_t now, int primary);
    if (order_key(x.a, now) != order_key(y.a, now))
      return order_key(x.a, now) < order_key(y.a, now);
    return y.beam != primary;
  endfunction

  function automatic bit lone_due(held_t x, stamp_t now, timing_t settings, int level);
    return !is_ahead(x.a, now) &&
           int'(stamp_t'(now - x.a)) >= int'(settings.top_release_lag) +
                                        int'(settings.top_holdoff) + level;
  endfunction

  // 0 forwards nothing, 1 input A (the lower beams), 2 input B.
  function automatic int node_pick(held_t x, held_t y, stamp_t now, timing_t settings, int level);
    if (x.valid && y.valid)
      return first_of(x, y, now, settings.primary) ? 1 : 2;
    if (x.valid && lone_due(x, now, settings, level))
      return 1;
    if (y.valid && lone_due(y, now, settings, level))
      return 2;
    return 0;
  endfunction

  // A bank holds its closed event at least until the formatter could have
  // written it all, and at most until the event's last word has left. In
  // between, the pass decides by its own assumption.
  function automatic bit bank_full(int bank, longint at);
    if (!bank_closed[bank])
      return 1'b0;
    if (at >= bank_free_late[bank]) begin
      bank_closed[bank] = 1'b0;
      return 1'b0;
    end
    return at < bank_free_early[bank] || bank_freed_late;
  endfunction

  function automatic bit shadow_quiet(stamp_t now, timing_t settings);
    if (stage.valid || node_out[0].valid || node_out[1].valid || node_out[2].valid)
      return 1'b0;
    for (int b = 0; b < N_BEAMS; b++) begin
      if (part_out[b].valid || input_main[b].valid || input_skid[b].valid)
        return 1'b0;
      if (next_entry[b] < model.stream[b].size() &&
          !is_ahead(rec_time(model.stream[b][next_entry[b]].rec) +
                    stamp_t'(settings.release_lag[b]), now))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void register_close(longint at, bit by_timeout, timing_t settings);
    close_t prediction;
    int     records;
    prediction.t           = window_time;
    prediction.channel     = window_channel;
    prediction.close       = at;
    prediction.exact       = shadow_exact;
    prediction.by_timeout  = by_timeout;
    prediction.span        = int'(settings.window) + int'(settings.top_release_lag) +
                             int'(settings.top_holdoff) + 16;
    prediction.event_index = -1;
    for (int j = match_next; j < dut_events.size(); j++)
      if (dut_events[j].header[63:35] == {window_time, window_channel}) begin
        prediction.event_index = j;
        match_next = j + 1;
        break;
      end
    records       = (window_count < N_SLOTS) ? window_count : N_SLOTS;
    bank_closing  = 1'b1;
    closing_bank  = fill_bank;
    closing_early = at + records + 2;
    closing_late  = (prediction.event_index < 0) ? 64'h7FFF_FFFF_FFFF_FFFF :
                    dut_events[prediction.event_index].last_cycle;
    fill_bank   = 1 - fill_bank;
    window_open = 1'b0;
    predicted.push_back(prediction);
  endfunction

  function automatic void predict_pass(bit late_banks);
    timing_t settings;
    int      change;
    int      mark;
    longint  at;
    stamp_t  now;
    stamp_t  partition_now;
    bit      decide_free;
    bit      consume;
    bit      in_ready;
    bit      pop_last;
    bit      pop_node [2];
    bit      pop_main [N_BEAMS];
    bit      can_load;
    int      pick;
    bit      timeout;
    bit      upstream_empty;
    bit      transfer;
    held_t   released;
    held_t   empty;
    held_t   head;
    stamp_t  x;
    int      distance;
    bit      primary;
    bit      late;
    bit      joins;

    empty = '{1'b0, '0, 0, 0, 0};
    for (int b = 0; b < N_BEAMS; b++) begin
      part_out[b]         = empty;
      next_entry[b]       = 0;
      input_main[b]       = empty;
      input_skid[b]       = empty;
      rec_ready_shadow[b] = 1'b1;
      late_cutoff[b]      = -1;
    end
    for (int n = 0; n < 3; n++)
      node_out[n] = empty;
    stage           = empty;
    window_open     = 1'b0;
    window_count    = 0;
    fill_bank       = 0;
    bank_closed     = '{1'b0, 1'b0};
    bank_closing    = 1'b0;
    bank_freed_late = late_banks;
    shadow_exact    = 1'b1;
    unsure_until    = 0;
    match_next      = 0;
    settings        = trace_settings;
    change          = 0;
    mark            = 0;
    predicted.delete();

    foreach (ts_trace[i]) begin
      at            = trace_start + i;
      now           = ts_trace[i];
      partition_now = (i == 0) ? trace_before : ts_trace[i - 1];

      // settings written during the phase, records it cannot place, time jumps
      while (change < timing_changes.size() && timing_changes[change].to < at) begin
        settings = timing_changes[change].settings;
        change++;
      end
      if (change < timing_changes.size() && timing_changes[change].from <= at &&
          !(shadow_quiet(partition_now, settings) && !window_open))
        shadow_exact = 1'b0;
      while (mark < unsure_marks.size() && unsure_marks[mark].at <= at) begin
        shadow_exact = 1'b0;
        unsure_until = max_cycle(unsure_until, at + 128);
        late_cutoff[unsure_marks[mark].beam] = at + 16;
        mark++;
      end
      if (i > 0 && now != partition_now + 24'd1 && !shadow_quiet(partition_now, settings))
        shadow_exact = 1'b0;

      // decision stage
      consume = 1'b0;
      if (stage.valid) begin
        x        = stage.a;
        primary  = (stage.beam == int'(settings.primary));
        distance = int'(stamp_t'(x - window_time));
        late     = window_open && order_key(x, now) < order_key(window_time, now);
        joins    = window_open && !late && distance < int'(settings.window) &&
                   (!primary || distance <= int'(settings.guard));
        consume  = 1'b1;
        if (joins)
          window_count++;
        if (!late && !joins) begin
          if (window_open)
            register_close(at, 1'b0, settings);
          if (primary && bank_full(fill_bank, at)) begin
            consume = 1'b0;
          end else if (primary) begin
            window_open    = 1'b1;
            window_time    = x;
            window_channel = 5'({stage.beam[1:0], stage.det[2:0]});
            window_count   = 1;
          end
        end
      end

      // merge output into the stage, unless both banks hold a closed event
      decide_free = !stage.valid || consume;
      in_ready    = decide_free;
      if (node_out[2].valid && decide_free)
        in_ready = !(bank_full(0, at) && bank_full(1, at));
      pop_last = node_out[2].valid && in_ready;

      // timeout, on the state at the start of the cycle
      upstream_empty = !node_out[0].valid && !node_out[1].valid && !node_out[2].valid;
      for (int b = 0; b < N_BEAMS; b++)
        if (part_out[b].valid || input_main[b].valid || input_skid[b].valid)
          upstream_empty = 1'b0;
      timeout = window_open && !stage.valid && upstream_empty &&
                int'(stamp_t'(now - window_time)) >= int'(settings.window) +
                int'(settings.top_release_lag) + int'(settings.top_holdoff) + 16;

      // nodes, from the last one back
      pop_node = '{1'b0, 1'b0};
      can_load = !node_out[2].valid || pop_last;
      if (can_load) begin
        pick = node_pick(node_out[0], node_out[1], now, settings, 2);
        if (pick == 1)
          pop_node[0] = 1'b1;
        if (pick == 2)
          pop_node[1] = 1'b1;
      end
      if (decide_free)
        stage = pop_last ? node_out[2] : empty;
      if (can_load)
        node_out[2] = pop_node[0] ? node_out[0] : (pop_node[1] ? node_out[1] : empty);
      for (int n = 0; n < 2; n++) begin
        pop_main[2 * n]     = 1'b0;
        pop_main[2 * n + 1] = 1'b0;
        can_load = !node_out[n].valid || pop_node[n];
        if (!can_load)
          continue;
        pick = node_pick(input_main[2 * n], input_main[2 * n + 1], now, settings, 1);
        if (pick == 1)
          pop_main[2 * n] = 1'b1;
        if (pick == 2)
          pop_main[2 * n + 1] = 1'b1;
        node_out[n] = pop_main[2 * n] ? input_main[2 * n] :
                      (pop_main[2 * n + 1] ? input_main[2 * n + 1] : empty);
      end

      // input registers, partition release
      for (int b = 0; b < N_BEAMS; b++) begin
        transfer = part_out[b].valid && rec_ready_shadow[b];
        released = empty;
        if (next_entry[b] < model.stream[b].size() &&
            (!part_out[b].valid || rec_ready_shadow[b])) begin
          head = '{1'b1, rec_time(model.stream[b][next_entry[b]].rec), b,
                   int'(model.stream[b][next_entry[b]].det), model.stream[b][next_entry[b]].order};
          // nothing leaves before it was accepted, whatever det_time did before a reset
          if (head.order < accept_cycles.size() && accept_cycles[head.order] < at &&
              !is_ahead(head.a + stamp_t'(settings.release_lag[b]), partition_now)) begin
            released = head;
            next_entry[b]++;
            if (accept_cycles[head.order] <= late_cutoff[b]) begin
              shadow_exact = 1'b0;
              unsure_until = max_cycle(unsure_until, at + 64);
            end
            if (change < timing_changes.size() && timing_changes[change].from <= at)
              shadow_exact = 1'b0;
          end
        end
        if (!input_main[b].valid || pop_main[b]) begin
          input_main[b] = input_skid[b].valid ? input_skid[b] : (transfer ? part_out[b] : empty);
          input_skid[b] = empty;
        end else if (transfer) begin
          input_skid[b] = part_out[b];
        end
        rec_ready_shadow[b] = !input_skid[b].valid;
        if (released.valid)
          part_out[b] = released;
        else if (transfer)
          part_out[b] = empty;
      end

      if (timeout)
        register_close(at, 1'b1, settings);
      if (bank_closing) begin
        bank_closed[closing_bank]     = 1'b1;
        bank_free_early[closing_bank] = closing_early;
        bank_free_late[closing_bank]  = closing_late;
        bank_closing                  = 1'b0;
      end

      if (!shadow_exact && at >= unsure_until && !window_open && shadow_quiet(now, settings) &&
          !(change < timing_changes.size() && timing_changes[change].from <= at + 1))
        shadow_exact = 1'b1;
    end
  endfunction

  // A later free bank never makes a window close sooner, so a close cycle is
  // known where both passes give the same one.
  function automatic void predict_closes();
    close_t late_pass[$];
    int     other;
    predict_pass(1'b1);
    late_pass = predicted;
    predict_pass(1'b0);
    other = 0;
    foreach (predicted[i]) begin
      if (predicted[i].event_index < 0) begin
        predicted[i].exact = 1'b0;
        continue;
      end
      while (other < late_pass.size() && late_pass[other].event_index < predicted[i].event_index)
        other++;
      if (other >= late_pass.size() || late_pass[other].event_index != predicted[i].event_index ||
          late_pass[other].close != predicted[i].close || !late_pass[other].exact)
        predicted[i].exact = 1'b0;
    end
  endfunction

  // HEADER LATENCY
  // Every event whose window closed with the output idle (the previous event
  // had left, and m_axis_tready stayed high from the close to the header) is
  // measured from its predicted close cycle, whatever closed it. Where the
  // shadow cannot know that cycle exactly, the event is counted as excluded.
  // The first event after a core reset must take exactly FIRST_LATENCY.
  function automatic void measure_latency();
    int        latency;
    longint    old_close;
    list_event actual;
    evb_event  expected;
    int        lag_min;
    lag_min = model.cfg.release_lag[0];
    for (int b = 1; b < N_BEAMS; b++)
      if (model.cfg.release_lag[b] < lag_min)
        lag_min = model.cfg.release_lag[b];
    foreach (predicted[i]) begin
      if (predicted[i].event_index < 0)
        continue;
      actual = dut_events[predicted[i].event_index];
      if (!actual.matched)
        continue;
      if (actual.previous_last >= predicted[i].close || actual.ready_low >= predicted[i].close)
        latency_busy++;
      else if (!predicted[i].exact)
        latency_excluded++;
      if (!predicted[i].exact)
        continue;
      latency = int'(actual.header_cycle - predicted[i].close);
      if (latency <= 0)
        fail($sformatf("event %0d: header in cycle %0d, not after its predicted close in cycle %0d",
                       actual.header[19:0], actual.header_cycle, predicted[i].close));

      // det_time alone places a timeout close in the first cycle of the age,
      // for events that no record could have held open
      expected = model.events[predicted[i].event_index];
      if (predicted[i].by_timeout && !expected.overflow &&
          !(expected.closed_by_record && int'(stamp_t'(expected.closer - expected.t)) <=
            predicted[i].span - lag_min + 4)) begin
        old_close = predicted[i].close;
        while (old_close > trace_start &&
               int'(stamp_t'(ts_trace[old_close - 1 - trace_start] - predicted[i].t)) >=
               predicted[i].span)
          old_close--;
        if (old_close != predicted[i].close)
          fail($sformatf("event %0d: timeout close predicted in cycle %0d, det_time gives %0d",
                         actual.header[19:0], predicted[i].close, old_close));
      end

      if (actual.previous_last >= predicted[i].close || actual.ready_low >= predicted[i].close)
        continue;
      latency_count++;
      if (!predicted[i].by_timeout)
        latency_by_record++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_low[predicted[i].by_timeout])
        latency_low[predicted[i].by_timeout] = latency;
      if (latency > latency_high[predicted[i].by_timeout])
        latency_high[predicted[i].by_timeout] = latency;
      if (latency > HEADER_LATENCY_MAX)
        fail($sformatf({"event %0d (t=%06h): header in cycle %0d, %0d cycles after the close ",
                        "predicted in cycle %0d by %0s"}, actual.header[19:0], predicted[i].t,
                       actual.header_cycle, latency, predicted[i].close,
                       predicted[i].by_timeout ? "the timeout" : "a record"));
      if (actual.header[19:0] == 20'd0) begin
        first_checked++;
        if (latency != FIRST_LATENCY)
          fail($sformatf({"first event after reset: header %0d cycles after its close in ",
                          "cycle %0d, specified %0d"},
                         latency, predicted[i].close, FIRST_LATENCY));
      end
    end
  endfunction

  function automatic void latency_summary();
    $display("%0s: header latency measured on %0d windows, %0d excluded, %0d closed with %0s",
             test_name, latency_count, latency_excluded, latency_busy, "the output busy");
    if (latency_by_record > 0)
      $display("%0s: %0d windows closed by a record, %0d to %0d cycles", test_name,
               latency_by_record, latency_low[0], latency_high[0]);
    if (latency_count > latency_by_record)
      $display("%0s: %0d windows closed by the timeout, %0d to %0d cycles", test_name,
               latency_count - latency_by_record, latency_low[1], latency_high[1]);
    $display("%0s: first event after reset checked %0d times", test_name, first_checked);
    if (events_sent > 0 && latency_count == 0)
      fail("events on the list, but no header latency measured");
  endfunction

  // COMMON STEPS

  task automatic check_counters(input string name);
    reg_expect(R_EVENT_COUNT, 32'(model.event_count), {name, ": EVENT_COUNT"});
    reg_expect(R_DOUBLET_COUNT, 32'(model.doublet_count), {name, ": DOUBLET_COUNT"});
    reg_expect(R_DROPPED_COUNT, 32'(model.dropped_count), {name, ": DROPPED_COUNT"});
    reg_expect(R_UNMATCHED_COUNT, 32'(model.unmatched_count), {name, ": UNMATCHED_COUNT"});
    reg_expect(R_TOP_LATE_COUNT, 32'(model.top_late_count), {name, ": TOP_LATE_COUNT"});
    reg_expect(R_REFUSED_COUNT, 32'(model.refused_count), {name, ": HIST_REFUSED_COUNT"});
    reg_expect(R_LOOP_REWRITES, 32'(loop_rewrites), {name, ": LOOP_REWRITES"});
  endtask

  task automatic check_partition_counters(input string name);
    for (int b = 0; b < N_BEAMS; b++) begin
      for (int d = 0; d < N_DET; d++) begin
        part_expect(b, P_RECORD + d, 32'(model.record_count[b][d]),
                    $sformatf("%0s: RECORD_COUNT[%0d]", name, d));
        part_expect(b, P_LATE + d, 32'(model.late_count[b][d]),
                    $sformatf("%0s: LATE_COUNT[%0d]", name, d));
      end
      part_expect(b, P_CLAMP, 32'(model.clamp_count[b]), {name, ": CLAMP_COUNT"});
    end
  endtask

  // The clear-only pass after a reset, BIST or primary change shows in
  // STATUS bit 17 and must end within three passes of 256 bins.
  task automatic wait_clear_pass(input string name);
    logic [31:0] status;
    longint      start;
    start = cycle;
    do begin
      reg_read(R_STATUS, status);
    end while (status[17] && cycle - start < CLEAR_PASS_MAX);
    check(!status[17], name, "histogram clear pass did not end");
  endtask

  task automatic set_fine_offsets(input int largest);
    for (int b = 0; b < N_BEAMS; b++)
      for (int d = 0; d < N_DET; d++)
        configure(part_address(b, P_FINE + d), $urandom_range(largest));
  endtask

  task automatic set_transit(input int offset0, input int offset1, input int offset2,
                             input int offset3);
    configure(R_TRANSIT + 12'h0, offset0);
    configure(R_TRANSIT + 12'h4, offset1);
    configure(R_TRANSIT + 12'h8, offset2);
    configure(R_TRANSIT + 12'hC, offset3);
  endtask

  task automatic check_transit(input string name);
    for (int b = 0; b < N_BEAMS; b++) begin
      reg_expect(R_TRANSIT + 12'(4 * b), model.cfg.transit[b],
                 $sformatf("%0s: TRANSIT_OFFSET[%0d]", name, b));
      part_expect(b, P_TRANSIT, model.cfg.transit[b], {name, ": partition TRANSIT_OFFSET"});
    end
  endtask

  function automatic void print_figures();
    if (latency_count > 0)
      $display("FIGURE header_latency_cycles %0d", latency_max);
    $display("FIGURE list_gap_cycles %0d", gap_cycles);
    $display("FIGURE cycles %0d", cycle);
  endfunction

  // Particles from t0 on, gap cycles apart on average, until span cycles have
  // passed. Some particles miss the primary beam and some follow closely
  // enough to make a doublet.
  function automatic stamp_t particle_train(stamp_t t0, int span, int gap, int permille);
    stamp_t t;
    t = t0;
    while (ahead_of(t, t0) < span) begin
      void'(particle(t, permille, $urandom_range(99) >= 4));
      if ($urandom_range(99) < 6)
        t += stamp_t'($urandom_range(3, model.cfg.window - 1));
      else
        t += stamp_t'($urandom_range(gap - gap / 4, gap + gap / 4));
    end
    return t;
  endfunction

  // Full load as the plan defines it: one particle every 9 cycles, each
  // firing two detectors of every beam, the next pair on the next particle.
  function automatic stamp_t full_load_train(stamp_t t0, int span);
    stamp_t t;
    stamp_t ts;
    int     pair;
    int     det;
    t    = t0;
    pair = 0;
    while (ahead_of(t, t0) < span) begin
      for (int b = 0; b < N_BEAMS; b++)
        for (int k = 0; k < 2; k++) begin
          det = 2 * pair + k;
          ts  = t + stamp_t'(beam_delay[b]) + stamp_t'($urandom_range(jitter)) -
                stamp_t'(model.cfg.fine[b][det]);
          void'(offer(b, det, ts, 1 + $urandom_range(2)));
        end
      pair = (pair + 1) % 4;
      t += 24'd9;
    end
    return t;
  endfunction

  // WORKLOAD
  // All 32 detectors at the rate that keeps the list busy, then a medium load
  // and isolated particles with the output idle, whose headers give the
  // latency.
  task automatic test_workload();
    stamp_t start;
    stamp_t finish;
    longint words_before;
    longint cycles_before;
    longint words_load;
    longint cycles_load;
    int     span;

    configure(R_WINDOW, 8);
    configure(R_GUARD, 2);
    beam_delay = '{0, 12, 24, 36};
    set_transit(36, 25, 14, 3);
    set_fine_offsets(7);
    wait_clear_pass("workload");

    ready_permille       = 998;
    ready_burst_permille = 1;
    ready_burst_max      = 16;
    start  = ts_now_cur + 24'd16;
    finish = full_load_train(start, 8_000);

    // throughput once the pipeline is full, up to the last particle
    wait_until(start + 24'd240);
    words_before  = words_sent;
    cycles_before = cycle;
    wait_until(finish + 24'd140);
    words_load  = words_sent - words_before;
    cycles_load = cycle - cycles_before;
    $display("workload: %0d list words in %0d cycles, %0.3f words per cycle, %0.1f Mword/s",
             words_load, cycles_load, real'(words_load) / real'(cycles_load),
             real'(words_load) / real'(cycles_load) * 1000.0 / period_ns);

    // Medium load: each event has left before the next particle's records
    // close its window.
    ready_permille  = 1000;
    ready_burst_max = 0;
    wait_until(finish + 24'd400);
    finish = particle_train(ts_now_cur + 24'd16, 1_500, 28, 500);
    wait_until(finish);

    // sparse phase
    span = model.cfg.timeout_span();
    for (int i = 0; i < 16; i++) begin
      void'(full_load_train(ts_now_cur + 24'd8, 1));
      wait_cycles(span + 120);
    end
    drain("workload");
    check(latency_count >= 16, "header latency", $sformatf("only %0d events measured",
                                                            latency_count));
    check_counters("workload");
    check_partition_counters("workload");
    $display("FIGURE list_throughput_permille %0d", words_load * 1000 / cycles_load);
  endtask

  // IDLE
  // Clock running, no records, STATUS polled. The clear pass after reset is
  // the only thing that may show.
  task automatic test_idle();
    logic [31:0] status;
    int          reads;
    reg_read(R_STATUS, status);
    check(status[17] === 1'b1, "clear pass after reset", "STATUS bit 17 low right after reset");
    check((status & ~32'h0002_0000) === 32'h0, "idle STATUS", $sformatf("read %08h", status));
    reads = 0;
    while (cycle < 5_000) begin
      reg_read(R_STATUS, status);
      reads++;
      if (cycle - core_release_cycle > CLEAR_PASS_MAX)
        check_value(status, 32'h0, "idle STATUS");
      else
        check((status & ~32'h0002_0000) === 32'h0, "idle STATUS", $sformatf("read %08h", status));
    end
    $display("idle: %0d STATUS reads", reads);
    reg_expect(R_ID, TOP_ID, "ID");
    check_counters("idle");
    for (int i = 0; i < 3; i++)
      reg_expect(R_PEAK + 12'(4 * i), 32'h0, "idle PEAK");
  endtask

  // ONE BEAM
  // Only the primary beam fires, with the loop on. One burst of five beam-1
  // records makes a scan whose peak stays under LOOP_MIN_COUNT, so no offset
  // may move.
  task automatic test_onebeam();
    stamp_t t;
    stamp_t finish;
    configure(R_WINDOW, 8);
    configure(R_GUARD, 2);
    configure(R_LOOP_INTERVAL, 256);
    configure(R_CTRL, 32'h100);
    set_transit(10, 100, 200, 300);
    wait_clear_pass("onebeam");

    // beam 1 sees this particle 86 cycles ahead of beam 0, so its five
    // records land in bin 4 of histogram 0
    t = ts_now_cur + 24'd120;
    void'(offer(0, 7, t));
    for (int d = 0; d < 5; d++)
      void'(offer(1, d, t - 24'd86));

    active_beams = 4'b0001;
    finish = particle_train(t + 24'd40, 6_000, 10, 350);

    while (ahead_of(finish, ts_now_cur) > 0) begin
      wait_cycles(400);
      check_transit("onebeam");
    end
    drain("onebeam");
    wait_cycles(600);
    reg_expect(R_PEAK, model.peak_word(0), "onebeam: PEAK[0] after the scan");
    reg_expect(R_PEAK + 12'h4, 32'h0, "onebeam: PEAK[1]");
    reg_expect(R_PEAK + 12'h8, 32'h0, "onebeam: PEAK[2]");
    check_transit("onebeam");
    check_counters("onebeam");
    check_partition_counters("onebeam");
  endtask

  // BACK-PRESSURE
  // Random m_axis_tready with long low stretches, the last of them over the
  // end of the particle train, so that primaries queue behind a stall and the
  // last event leaves by the timeout. A short train then runs with the list
  // idle, and one detector fills its partition FIFO until det_ready falls.
  task automatic test_stall();
    stamp_t      start;
    stamp_t      finish;
    logic [31:0] status;
    int          low_run;
    longint      begin_cycle;

    configure(R_WINDOW, 16);
    configure(R_GUARD, 3);
    beam_delay = '{0, 4, 8, 12};
    set_transit(20, 18, 15, 12);
    wait_clear_pass("stall");

    start  = ts_now_cur + 24'd16;
    finish = particle_train(start, 5_000, 20, 200);
    ready_permille = 800;
    // Each stretch ends by 600 cycles before the train's end, so the final
    // hold always catches the last events.
    while (ahead_of(finish, ts_now_cur) > 600) begin
      ready_hold_low = 1'b1;
      wait_cycles(stretch_before($urandom_range(300, 1_000), finish));
      ready_hold_low = 1'b0;
      wait_cycles(stretch_before($urandom_range(300, 700), finish));
    end
    ready_hold_low = 1'b1;
    wait_until(finish + 24'd400);
    reg_read(R_STATUS, status);
    check(status[10:0] > 0 && status[10:0] <= 1024, "stall",
          $sformatf("output FIFO fill %0d while held", status[10:0]));
    ready_hold_low = 1'b0;
    ready_permille = 1000;
    drain("stall");
    reg_expect(R_STATUS, 32'h0, "stall: STATUS after the drain");
    check_counters("stall");

    // the list idle again, events closed by the next particle
    finish = particle_train(ts_now_cur + 24'd16, 800, 60, 200);
    drain("after the stall");

    // one detector against a full partition FIFO
    configure(R_GUARD, 4);
    ready_hold_low = 1'b1;
    start = ts_now_cur + 24'd8;
    for (int i = 0; i < 2_200; i++)
      void'(offer(0, 0, start + stamp_t'(i), 1));
    low_run     = 0;
    begin_cycle = cycle;
    while (low_run < 64 && cycle - begin_cycle < 6_000) begin
      @(posedge clk);
      low_run = (det_offering[0] && det_ready[0] === 1'b0) ? low_run + 1 : 0;
    end
    check(low_run >= 64, "back-pressure", "det_ready never fell with the FIFO filling");
    part_expect(0, P_STATUS, 32'h0004_0400, "back-pressure: partition STATUS with the FIFO full");
    reg_read(R_STATUS, status);
    check(status[10:0] >= 11'(1024 - 5) && status[10:0] <= 11'd1024, "back-pressure",
          $sformatf("output FIFO fill %0d with the list held", status[10:0]));
    wait_cycles(200);
    ready_hold_low = 1'b0;
    drain("back-pressure");
    check_counters("back-pressure");
    check_partition_counters("back-pressure");

    // the partition's full flag stays until a write to its STATUS
    part_expect(0, P_STATUS, 32'h0004_0000, "back-pressure: partition STATUS after the drain");
    part_expect(1, P_STATUS, 32'h0, "back-pressure: STATUS of a partition that was never full");
    reg_write(part_address(0, P_STATUS), $urandom);
    part_expect(0, P_STATUS, 32'h0, "back-pressure: partition STATUS after a write");
  endtask

  // DESIGN REVIEW CASES
  // Each case starts from an idle design and leaves it idle.
  function automatic int event_size(int index);
    if (index >= dut_events.size())
      return -1;
    return dut_events[index].records.size();
  endfunction

  function automatic bit event_flag(int index, int bit_index);
    if (index >= dut_events.size())
      return 1'b0;
    return dut_events[index].header[bit_index];
  endfunction

  function automatic logic [4:0] event_channel(int index, int slot);
    if (index >= dut_events.size() || slot >= dut_events[index].records.size())
      return 5'bx;
    return dut_events[index].records[slot][39:35];
  endfunction

  // Finding 1: six primary detectors of one particle at t and t+1, and
  // secondaries, give one event and no doublet.
  task automatic case_finding_1();
    stamp_t t;
    t = ts_now_cur + 24'd40;
    for (int d = 0; d < 3; d++)
      void'(offer(0, d, t));
    for (int d = 3; d < 6; d++)
      void'(offer(0, d, t + 24'd1));
    void'(offer(1, 0, t + 24'd3));
    void'(offer(3, 7, t + 24'd10));
    settle("finding 1");
    check(dut_events.size() == 1 && event_size(0) == 8 && !event_flag(0, 29), "finding 1",
          $sformatf("%0d events, first of %0d records", dut_events.size(), event_size(0)));
    compare_events("finding 1", 1'b0);
  endtask

  // Finding 2: detector 0 at a, 4 and 5 at a+1, 6 and 7 at a+2 in a running
  // partition leave it in time order.
  task automatic case_finding_2();
    stamp_t t;
    t = ts_now_cur + 24'd60;
    void'(offer(1, 1, t - 24'd45));
    void'(offer(0, 0, t));
    void'(offer(1, 0, t + 24'd2));
    void'(offer(1, 4, t + 24'd3));
    void'(offer(1, 5, t + 24'd3));
    void'(offer(1, 6, t + 24'd4));
    void'(offer(1, 7, t + 24'd4));
    settle("finding 2");
    check(event_size(0) == 6 && event_channel(0, 1) == 5'o10 && event_channel(0, 2) == 5'o14 &&
          event_channel(0, 3) == 5'o15 && event_channel(0, 4) == 5'o16 &&
          event_channel(0, 5) == 5'o17, "finding 2", "beam 1 records out of order");
    compare_events("finding 2", 1'b0);
  endtask

  // Finding 3: primary at transit offset 0, secondaries in bins 0 to 5.
  task automatic case_finding_3();
    stamp_t t;
    t = ts_now_cur + 24'd40;
    void'(offer(0, 2, t));
    for (int bin = 0; bin < 6; bin++)
      void'(offer(1 + bin % 3, 3 + bin / 3, t + stamp_t'(bin)));
    settle("finding 3");
    check(dut_events.size() == 1 && event_size(0) == 7, "finding 3",
          $sformatf("%0d events, first of %0d records", dut_events.size(), event_size(0)));
    compare_events("finding 3", 1'b0);
  endtask

  // Every row of the window table, with W = 20 and G = 3.
  task automatic case_window_rows();
    stamp_t t;
    configure(R_WINDOW, 20);
    configure(R_GUARD, 3);
    t = ts_now_cur + 24'd40;
    void'(offer(0, 0, t));
    void'(offer(0, 1, t + 24'd3));
    void'(offer(1, 0, t + 24'd19));
    void'(offer(2, 0, t + 24'd20));
    void'(offer(0, 0, t + 24'd200));
    void'(offer(0, 1, t + 24'd204));
    void'(offer(1, 1, t + 24'd205));
    void'(offer(0, 2, t + 24'd400));
    void'(offer(0, 3, t + 24'd420));
    settle("window rows");
    check(dut_events.size() == 5 && event_size(0) == 3 && !event_flag(0, 29) &&
          event_size(1) == 1 && event_flag(1, 29) && event_size(2) == 2 && !event_flag(2, 29) &&
          event_size(3) == 1 && !event_flag(3, 29), "window rows",
          $sformatf("%0d events", dut_events.size()));
    compare_events("window rows", 1'b0);
    configure(R_WINDOW, 64);
    configure(R_GUARD, 4);
  endtask

  // Finding 12: primary beam 2, beam-1 and beam-3 secondaries at the same
  // time land in its window, lower beam first.
  task automatic case_finding_12();
    stamp_t t;
    configure(R_CTRL, 2);
    wait_clear_pass("finding 12");
    t = ts_now_cur + 24'd40;
    void'(offer(3, 0, t));
    void'(offer(2, 0, t));
    void'(offer(1, 0, t));
    void'(offer(0, 0, t + 24'd1));
    settle("finding 12");
    check(event_size(0) == 4 && event_channel(0, 0) == 5'o20 && event_channel(0, 1) == 5'o10 &&
          event_channel(0, 2) == 5'o30 && event_channel(0, 3) == 5'o00, "finding 12",
          "equal times not ordered primary first, then by beam");
    compare_events("finding 12", 1'b0);
    configure(R_CTRL, 0);
    wait_clear_pass("finding 12");
  endtask

  // Late records: one late in its partition and at the top that still joins
  // the open window, one late at the top earlier than t, one late with no
  // window open.
  task automatic case_late_records();
    stamp_t t;
    configure(R_WINDOW, 200);
    t = ts_now_cur + 24'd40;
    void'(offer(0, 0, t));
    void'(offer(1, 0, t + 24'd10));
    wait_until(t + 24'd130);
    offer_late(1, 2, t + 24'd5, 1'b1, 1'b1);
    wait_until(t + 24'd150);
    offer_late(2, 3, t - 24'd50, 1'b0, 1'b1);
    settle("late records");
    check(event_size(0) == 3 && event_channel(0, 2) == 5'o12, "late records",
          "late record did not join the open window");
    compare_events("late records", 1'b0);

    t = ts_now_cur + 24'd40;
    void'(offer(3, 1, t));
    wait_until(t + 24'd150);
    offer_late(3, 2, t - 24'd100, 1'b1, 1'b1);
    drain("late records");
    configure(R_WINDOW, 64);
  endtask

  // More records than slots in a 255-cycle window: the header's drop count
  // saturates at 255 and DROPPED_COUNT counts them all.
  task automatic case_overflow();
    stamp_t t;
    longint dropped_before;
    configure(R_WINDOW, 255);
    dropped_before = model.dropped_count;
    t = ts_now_cur + 24'd40;
    void'(offer(0, 0, t));
    for (int j = 0; j < 13; j++)
      for (int b = 1; b < N_BEAMS; b++)
        for (int d = 0; d < N_DET; d++)
          void'(offer(b, d, t + 24'd1 + stamp_t'(j * 19 + (d * 2 + b) % 19)));
    settle("overflow");
    check(event_size(0) == N_SLOTS && event_flag(0, 28) &&
          dut_events[0].header[27:20] == 8'd255, "dropped count saturates",
          "header overflow or drop count wrong");
    compare_events("overflow", 1'b0);
    check(model.dropped_count - dropped_before == 312 - (N_SLOTS - 1), "overflow",
          "model drop count");
    reg_expect(R_DROPPED_COUNT, 32'(model.dropped_count), "overflow: DROPPED_COUNT");
    configure(R_WINDOW, 64);
  endtask

  // Transit offset decrease on every beam with a record still queued: the
  // next record is clamped to the queued one's adjusted time. Every
  // CLAMP_COUNT is then cleared by a write.
  task automatic case_clamp();
    stamp_t t;
    set_transit(200, 200, 200, 200);
    wait_cycles(16);
    t = ts_now_cur + 24'd40;
    for (int b = 0; b < N_BEAMS; b++)
      void'(offer(b, 0, t));
    wait_until(t + 24'd45);
    set_transit(20, 20, 20, 20);
    for (int b = 0; b < N_BEAMS; b++)
      void'(offer(b, 1, t + 24'd100));
    settle("clamp");
    check(event_size(0) == N_BEAMS * 2 && rec_time(dut_events[0].records[1]) == t + 24'd200,
          "clamp", "record after the decrease not clamped");
    compare_events("clamp", 1'b0);
    for (int b = 0; b < N_BEAMS; b++) begin
      part_expect(b, P_CLAMP, 32'd1, "clamp: CLAMP_COUNT");
      reg_write(part_address(b, P_CLAMP), $urandom);
      model.clamp_count[b] = 0;
      part_expect(b, P_CLAMP, 32'd0, "clamp: CLAMP_COUNT after the clearing write");
    end
    set_transit(0, 0, 0, 0);
  endtask

  // A primary change starts a clear pass. Secondary updates that reach the
  // histograms during it are refused and counted.
  task automatic case_primary_change();
    stamp_t      t;
    logic [31:0] status;
    t = ts_now_cur + 24'd30;
    void'(offer(0, 0, t));
    for (int b = 1; b < N_BEAMS; b++)
      void'(offer(b, 0, t + 24'd2));
    wait_until(t + 24'd3);
    configure(R_CTRL, 1);
    reg_read(R_STATUS, status);
    check(status[17], "primary change", "no clear pass after CTRL.primary changed");
    settle("primary change");
    model.refuse_updates = 1'b1;
    compare_events("primary change", 1'b0);
    model.refuse_updates = 1'b0;
    check(model.refused_count == 2, "primary change", "model refusals");
    reg_expect(R_REFUSED_COUNT, 32'(model.refused_count), "primary change: HIST_REFUSED_COUNT");
    configure(R_CTRL, 0);
    wait_clear_pass("primary change");
  endtask

  task automatic test_cases();
    wait_clear_pass("cases");
    case_finding_1();
    case_finding_2();
    case_finding_3();
    case_window_rows();
    case_finding_12();
    case_late_records();
    case_overflow();
    case_clamp();
    case_primary_change();
    check_counters("cases");
    check_partition_counters("cases");
  endtask

  // TIME JUMPS
  // det_time jumps forward at the next falling edge. Every time stamped
  // before the jump is then older than half the wrap.
  localparam int JUMP      = (1 << 23) + (1 << 20);
  localparam int NEAR_WRAP = (1 << 24) - (1 << 16);

  // The task returns on a falling edge, once the sampling process has seen
  // the new ts_now.
  task automatic jump_time(input int amount);
    time_jump = amount;
    @(negedge clk);
    repeat (2) @(posedge clk);
    @(negedge clk);
    have_adjusted = 1'b0;
    for (int i = 0; i < 32; i++)
      det_has_last[i] = 1'b0;
  endtask

  // Finding 11: a multi-detector burst on two beams after a long stop.
  task automatic case_finding_11();
    stamp_t t;
    stamp_t shift;
    t     = ts_now_cur + 24'd40;
    shift = stamp_t'(model.cfg.transit[0] - model.cfg.transit[1]);
    void'(offer(0, 0, t));
    void'(offer(0, 4, t + 24'd1));
    void'(offer(0, 5, t + 24'd1));
    void'(offer(0, 6, t + 24'd2));
    void'(offer(0, 7, t + 24'd2));
    void'(offer(1, 0, t + shift + 24'd3));
    void'(offer(1, 6, t + shift + 24'd5));
    void'(offer(1, 7, t + shift + 24'd5));
    settle("finding 11");
    check(event_size(0) == 8 && event_channel(0, 1) == 5'o04 && event_channel(0, 4) == 5'o07 &&
          event_channel(0, 5) == 5'o10 && event_channel(0, 6) == 5'o16 &&
          event_channel(0, 7) == 5'o17, "finding 11", "burst after a long idle out of order");
    compare_events("finding 11", 1'b0);
  endtask

  task automatic test_timejump();
    stamp_t      t;
    stamp_t      finish;
    logic [31:0] top_late;
    logic [31:0] top_late_after;
    configure(R_WINDOW, 16);
    configure(R_GUARD, 3);
    beam_delay = '{0, 4, 8, 12};
    set_transit(20, 30, 15, 12);
    wait_clear_pass("timejump");

    finish = particle_train(ts_now_cur + 24'd16, 1_500, 20, 200);
    drain("before the jump");

    // Finding 5: idle across more than half the wrap, then a transit
    // offset decrease. Nothing may be clamped to the old times.
    jump_time(JUMP);
    configure(R_TRANSIT + 12'h4, 18);
    finish = particle_train(ts_now_cur + 24'd16, 1_500, 20, 200);
    wait_until(finish);
    for (int i = 0; i < 6; i++) begin
      void'(particle(ts_now_cur + 24'd8, 300, 1'b1));
      wait_cycles(model.cfg.timeout_span() + 80);
    end
    drain("after the jump");

    // Finding 11
    wait_cycles(1_500);
    jump_time(JUMP);
    case_finding_11();

    // Second review case 3: the list held while time moves on by more than
    // half the wrap. No beam may stay blocked afterwards.
    ready_hold_low = 1'b1;
    finish = particle_train(ts_now_cur + 24'd16, 800, 20, 200);
    wait_until(finish + 24'd200);
    jump_time(JUMP);
    finish = particle_train(ts_now_cur + 24'd16, 600, 20, 200);
    wait_until(finish + 24'd100);
    ready_hold_low = 1'b0;
    drain("held across the jump");
    for (int i = 0; i < 4; i++) begin
      void'(particle(ts_now_cur + 24'd8, 400, 1'b1));
      wait_cycles(model.cfg.timeout_span() + 80);
    end
    drain("after the held jump");

    // A jump just short of a wrap leaves the last records reading as ahead
    // of ts_now. The partition merge has forgotten them, as they are older
    // than 2^23 cycles, so no new record is late there. Whether the top merge
    // forgets its own last record as well is not stated, so the first record
    // there may count in TOP_LATE_COUNT or not.
    reg_read(R_TOP_LATE_COUNT, top_late);
    jump_time(NEAR_WRAP);
    for (int i = 0; i < 4; i++) begin
      void'(particle(ts_now_cur + 24'd8, 400, 1'b1));
      wait_cycles(model.cfg.timeout_span() + 80);
    end
    drain("jump to just short of a wrap");
    reg_read(R_TOP_LATE_COUNT, top_late_after);
    check(top_late_after == top_late || top_late_after == top_late + 1, "stale reference",
          $sformatf("TOP_LATE_COUNT went from %0d to %0d", top_late, top_late_after));
    $display("jump to just short of a wrap: TOP_LATE_COUNT went from %0d to %0d", top_late,
             top_late_after);
    model.top_late_count += top_late_after - top_late;

    // The partition merge forgets its last record once that record is 2^23
    // cycles old. A register access lets each partition see the time base
    // after a first jump, while its last record is that old. A second jump
    // then brings ts_now to 400 cycles short of that record, which would read
    // as ahead of ts_now had it been kept, and flag the next record as late.
    t = ts_now_cur + 24'd8;
    void'(particle(t, 1000, 1'b1));
    drain("before the old reference");
    jump_time(JUMP);
    for (int b = 0; b < N_BEAMS; b++)
      part_expect(b, P_ID, PART_ID, "old reference: partition ID after the jump");
    jump_time(int'(stamp_t'(t - 24'd400 - ts_now_cur)));
    for (int i = 0; i < 4; i++) begin
      void'(particle(ts_now_cur + 24'd8, 400, 1'b1));
      wait_cycles(model.cfg.timeout_span() + 80);
    end
    drain("old reference");
    check_counters("timejump");
    check_partition_counters("timejump");
  endtask

  // REGISTERS
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t settings[$];

  // The write goes to the bus process and the read is made here, both from
  // the same falling edge.
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    logic [1:0] read_answer;
    bit         read_done;
    @(negedge clk);
    bus_post(1'b1, address, data);
    axil_read(address, read_data, read_answer, read_done);
    wait (!bus_start);
    check(bus_done && read_done && bus_response == OKAY && read_answer == OKAY,
          "write and read together", "not both answered OKAY");
    check(b_cycle < r_cycle, "write and read together", "read answered before the write");
  endtask

  task automatic expect_slverr(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bus_access(1'b0, address, 'x, data, response, done);
    check(done && response == SLVERR, "SLVERR", $sformatf("read of %03h answered %0d", address,
                                                            response));
    bus_access(1'b1, address, $urandom, data, response, done);
    check(done && response == SLVERR, "SLVERR", $sformatf("write of %03h answered %0d", address,
                                                            response));
  endtask

  // STATUS bit 16 while a lone primary's window is open. The record cannot
  // reach the window before the top merge's hold-off has passed.
  task automatic case_window_status();
    stamp_t      t;
    logic [31:0] status;
    int          span;
    int          earliest;
    int          age;
    bit          seen_open;
    span      = model.cfg.timeout_span();
    earliest  = model.cfg.top_release_lag + model.cfg.top_holdoff + 2;
    seen_open = 1'b0;
    t = ts_now_cur + 24'd20;
    void'(offer(0, 3, t));
    wait_until(t + 24'd40);
    while (ahead_of(ts_now_cur, t) < span - 12) begin
      reg_read(R_STATUS, status);
      age = ahead_of(ts_now_cur, t);
      if (status[16]) begin
        seen_open = 1'b1;
        check(age >= earliest, "window status", $sformatf("window open at age %0d", age));
      end else if (age >= earliest + OPEN_SLACK + 12) begin
        fail($sformatf("window status: window not open at age %0d", age));
      end
    end
    check(seen_open, "window status", "STATUS bit 16 never seen");
    settle("window status");
    reg_expect(R_STATUS, 32'h0, "window status: STATUS after the event");
    compare_events("window status", 1'b0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int          pick;
    int          beam;
    int          word;
    logic [11:0] unused [12];

    unused   = '{12'h028, 12'h02C, 12'h044, 12'h048, 12'h04C, 12'h06C, 12'h07C, 12'h080, 12'h0FC,
                 12'h100, 12'h200, 12'h3FC};
    settings = '{'{R_CTRL, 32'h0000_0103, 32'h0}, '{R_WINDOW, 32'hFF, 32'd64},
                 '{R_GUARD, 32'hFF, 32'd4}, '{R_TOP_HOLDOFF, 32'hFFF, 32'd16},
                 '{R_TOP_RELEASE_LAG, 32'hFFFF, 32'd64}, '{R_LOOP_TARGET, 32'hFF, 32'd16},
                 '{R_LOOP_MIN_COUNT, 32'hFFFF_FFFF, 32'd32}, '{R_LOOP_STEP, 32'hFFFF, 32'd4},
                 '{R_LOOP_INTERVAL, 32'hFF_FFFF, 32'd65536}, '{R_TRANSIT, 32'hFFFF, 32'h0},
                 '{R_TRANSIT + 12'h4, 32'hFFFF, 32'h0}, '{R_TRANSIT + 12'h8, 32'hFFFF, 32'h0},
                 '{R_TRANSIT + 12'hC, 32'hFFFF, 32'h0}};

    // reset values
    reg_read(R_STATUS, data);
    check((data & ~32'h0002_0000) == 32'h0, "STATUS after reset", $sformatf("read %08h", data));
    reg_expect(R_ID, TOP_ID, "ID");
    foreach (settings[i])
      reg_expect(settings[i].address, settings[i].reset_value,
                 $sformatf("reset value of %03h", settings[i].address));
    check_counters("reset values");
    for (int i = 0; i < 3; i++)
      reg_expect(R_PEAK + 12'(4 * i), 32'h0, "reset value of PEAK");
    wait_clear_pass("registers");
    reg_expect(R_STATUS, 32'h0, "STATUS at rest");

    // unused addresses and the error range
    foreach (settings[i]) begin
      reg_write(settings[i].address, 32'hFFFF_FFFF);
      reg_expect(settings[i].address, settings[i].mask, $sformatf("mask of %03h",
                                                                 settings[i].address));
    end
    for (int i = 0; i < 12; i++) begin
      reg_write(unused[i], $urandom);
      reg_expect(unused[i], 32'h0, $sformatf("unused address %03h", unused[i]));
    end
    foreach (settings[i])
      reg_expect(settings[i].address, settings[i].mask, "setting after unused writes");
    expect_slverr(12'h800);
    expect_slverr(12'h804);
    expect_slverr(12'h9A0);
    expect_slverr(12'hC00);
    expect_slverr(12'hFFC);

    // read-only registers
    reg_write(R_ID, 32'h0);
    reg_expect(R_ID, TOP_ID, "ID after a write");
    reg_write(R_PEAK, 32'hFFFF_FFFF);
    reg_expect(R_PEAK, 32'h0, "PEAK after a write");

    // random values, byte lanes ignored and low address bits ignored
    for (int n = 0; n < 3; n++)
      foreach (settings[i]) begin
        value = $urandom;
        if (settings[i].address == R_WINDOW && value[7:0] == 0)
          value[0] = 1'b1;
        reg_write(settings[i].address | 12'(n), value);
        reg_expect(settings[i].address | 12'(3 - n), value & settings[i].mask,
                   $sformatf("write and read of %03h", settings[i].address));
      end
    write_then_read(R_WINDOW, 32'd77, data);
    check_value(data, 32'd77, "write before read in the same cycle");
    foreach (settings[i])
      configure(settings[i].address, settings[i].reset_value);
    wait_clear_pass("registers");

    // Second review case 2: a transit offset written while the partition is
    // idle is the one the partition uses.
    set_transit(1000, 1007, 1014, 1021);
    for (int b = 0; b < N_BEAMS; b++)
      part_expect(b, P_TRANSIT, 32'(1000 + 7 * b), "transit offset in use");

    // Finding 4: partition registers of every beam, reads and writes back to
    // back with the answer accepted at once or a cycle late.
    for (int b = 0; b < N_BEAMS; b++) begin
      rready_delay_max = b % 2;
      bready_delay_max = b / 2;
      part_expect(b, P_ID, PART_ID, "partition ID");
      part_expect(b, P_HOLDOFF, 32'd32, "HOLDOFF");
      part_expect(b, P_RELEASE_LAG, 32'd64, "RELEASE_LAG");
      part_expect(b, P_STATUS, 32'd0, "partition STATUS");
      reg_write(part_address(b, P_ID), 32'h0);
      reg_write(part_address(b, P_TRANSIT), 32'h5);
      reg_write(part_address(b, P_STATUS), 32'hFFFF_FFFF);
      part_expect(b, P_ID, PART_ID, "partition ID after a write");
      part_expect(b, P_TRANSIT, 32'(1000 + 7 * b), "partition TRANSIT_OFFSET after a write");
      part_expect(b, P_STATUS, 32'd0, "partition STATUS after a write");
      for (int w = 6; w < 8; w++) begin
        reg_write(part_address(b, w), $urandom);
        part_expect(b, w, 32'h0, $sformatf("partition word %02h", w));
      end
      for (int w = 32; w < 64; w += 9) begin
        reg_write(part_address(b, w), $urandom);
        part_expect(b, w, 32'h0, $sformatf("partition word %02h", w));
      end
    end
    rready_delay_max = 1;
    bready_delay_max = 1;

    // random mix of top and partition settings
    for (int n = 0; n < 160; n++) begin
      pick = $urandom_range(3);
      beam = $urandom_range(N_BEAMS - 1);
      value = $urandom;
      case (pick)
        0: begin
          word = P_FINE + $urandom_range(7);
          configure(part_address(beam, word), value);
          part_expect(beam, word, value & 32'hFF, "FINE_OFFSET");
        end
        1: begin
          configure(part_address(beam, P_HOLDOFF), value);
          reg_expect(part_address(beam, P_HOLDOFF), value & 32'hFFF, "HOLDOFF");
        end
        2: begin
          configure(part_address(beam, P_RELEASE_LAG), value);
          reg_expect(part_address(beam, P_RELEASE_LAG), value & 32'hFFFF, "RELEASE_LAG");
        end
        default: begin
          configure(R_LOOP_MIN_COUNT, value);
          reg_expect(R_LOOP_MIN_COUNT, value, "LOOP_MIN_COUNT");
        end
      endcase
    end
    for (int b = 0; b < N_BEAMS; b++) begin
      configure(part_address(b, P_HOLDOFF), 32);
      configure(part_address(b, P_RELEASE_LAG), 64);
      for (int d = 0; d < N_DET; d++)
        configure(part_address(b, P_FINE + d), 0);
    end
    configure(R_LOOP_MIN_COUNT, 32);
    set_transit(0, 0, 0, 0);

    // counters after a scenario, then cleared by a write
    case_window_status();
    configure(R_WINDOW, 20);
    configure(R_GUARD, 3);
    begin
      stamp_t t;
      t = ts_now_cur + 24'd40;
      void'(offer(0, 0, t));
      void'(offer(0, 1, t + 24'd5));
      for (int i = 0; i < 20; i++)
        void'(offer(1 + i % 3, i / 3, t + 24'd6 + stamp_t'(i / 3)));
      void'(offer(2, 7, t + 24'd300));
    end
    drain("counters");
    case_every_detector_late();
    case_late_records();
    case_primary_change();
    check_counters("counters");
    check_partition_counters("counters");
    for (logic [11:0] address = R_EVENT_COUNT; address <= R_LOOP_REWRITES; address += 12'h4) begin
      reg_write(address, $urandom);
      reg_expect(address, 32'h0, $sformatf("counter %03h after the clearing write", address));
    end
    for (int b = 0; b < N_BEAMS; b++)
      for (int d = 0; d < N_DET; d++) begin
        reg_write(part_address(b, P_RECORD + d), $urandom);
        reg_write(part_address(b, P_LATE + d), $urandom);
        part_expect(b, P_RECORD + d, 32'h0, "RECORD_COUNT after the clearing write");
        part_expect(b, P_LATE + d, 32'h0, "LATE_COUNT after the clearing write");
      end
  endtask

  // One record on every detector, then one late record on every detector,
  // each earlier than the one before it, so that each is late in its
  // partition and at the top. The late records of a beam are offered while
  // that beam is secondary, so they are all unmatched.
  task automatic case_every_detector_late();
    stamp_t t;
    stamp_t late;
    t = ts_now_cur + 24'd40;
    for (int d = 0; d < N_DET; d++)
      for (int b = 0; b < N_BEAMS; b++)
        void'(offer(b, d, t + stamp_t'(30 * d + b)));
    drain("every detector");
    late = t - 24'd100;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        configure(R_CTRL, 1);
        wait_clear_pass("every detector late");
      end
      for (int b = 0; b < N_BEAMS; b++) begin
        if ((b == 0) != (round == 1))
          continue;
        for (int d = 0; d < N_DET; d++) begin
          offer_late(b, d, late, 1'b1, 1'b1);
          late -= 24'd1;
          wait_cycles(12);
        end
      end
    end
    drain("every detector late");
    configure(R_CTRL, 0);
    wait_clear_pass("every detector late");
  endtask

  // RESETS
  function automatic logic [31:0] fine_pattern(int beam, int det);
    return 32'(1 + det + 8 * beam);
  endfunction

  task automatic resets_setup();
    configure(R_WINDOW, 16);
    configure(R_GUARD, 3);
    beam_delay = '{0, 4, 8, 12};
    set_transit(20, 18, 15, 12);
    for (int b = 0; b < N_BEAMS; b++)
      for (int d = 0; d < N_DET; d++)
        configure(part_address(b, P_FINE + d), fine_pattern(b, d));
    wait_clear_pass("resets");
  endtask

  // axil_rst_n alone for its minimum length, delay clk cycles after a
  // partition access was accepted. The next read must get its own data, and
  // a write caught by the reset may or may not have taken effect.
  task automatic axil_reset_case(input int delay, input int beam, input int stale,
                                 input int fresh, input bit write);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          done;
    string       name;
    name = $sformatf("finding 8, axil reset %0d cycles into a partition %0s", delay,
                     write ? "write" : "read");
    wait_cycles($urandom_range(20, 80));
    old_value = model.cfg.holdoff[beam];
    new_value = (old_value == 32) ? 40 : 32;
    partition_access(beam, 1'b1);
    if (write)
      write_request(part_address(beam, P_HOLDOFF), new_value, done);
    else
      read_request(part_address(beam, P_FINE + stale), done);
    check(done, name, "request not accepted");
    repeat (delay) @(negedge clk);
    axil_reset(AXIL_RESET_MIN);
    reg_read(part_address(beam, P_FINE + fresh), data);
    check_value(data, fine_pattern(beam, fresh), name);
    if (write) begin
      reg_read(part_address(beam, P_HOLDOFF), data);
      check(data == old_value || data == new_value, name, $sformatf("HOLDOFF read %0d", data));
      mirror(part_address(beam, P_HOLDOFF), data);
    end
  endtask

  // The reset agent asserts the core reset a given number of falling edges
  // after it is started, while the test sequence waits for a bus answer.
  bit     agent_start;
  int     agent_delay;
  int     agent_length;
  bit     agent_both;
  bit     agent_write;
  bit     agent_answered;
  longint agent_cycle;

  initial begin
    @(posedge clk);
    forever begin
      wait (agent_start);
      repeat (agent_delay) @(negedge clk);
      agent_answered = agent_write ? s_axil_bvalid : s_axil_rvalid;
      agent_cycle    = cycle;
      core_reset(agent_length, agent_both, 1'b0);
      agent_start = 1'b0;
    end
  end

  // rst_n alone, or with axil_rst_n, delay clk cycles after a partition
  // access was accepted. An answer not given before the reset is SLVERR.
  task automatic core_reset_case(input int delay, input bit both, input bit write,
                                 input int length);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          answered;
    longint      assert_cycle;
    int          beam;
    string       name;
    beam = delay % N_BEAMS;
    name = $sformatf("finding 8, %0s %0d cycles into a partition %0s",
                     both ? "both resets" : "core reset", delay, write ? "write" : "read");
    void'(full_load_train(ts_now_cur + 24'd48, 700));
    wait_cycles($urandom_range(150, 450));
    partition_access(beam, 1'b1);
    if (write)
      write_request(part_address(beam, P_HOLDOFF), 32'd40, done);
    else
      read_request(part_address(beam, P_FINE + 2), done);
    check(done, name, "request not accepted");
    agent_delay  = delay;
    agent_length = length;
    agent_both   = both;
    agent_write  = write;
    agent_start  = 1'b1;
    if (write)
      write_response(response, done);
    else
      read_response(data, response, done);
    wait (!agent_start);
    answered     = agent_answered;
    assert_cycle = agent_cycle;
    partition_access(beam, 1'b0);
    if (done && ((write ? b_cycle : r_cycle) <= assert_cycle || answered))
      check(response == OKAY && (write || data == fine_pattern(beam, 2)), name,
            "answer given before the reset changed");
    else if (!both)
      check(done && response == SLVERR, name, $sformatf("answered %0b %0d", done, response));

    // the first accesses after the reset
    reg_expect(R_ID, TOP_ID, {name, ": ID after the reset"});
    part_expect(beam, P_ID, PART_ID, {name, ": partition ID after the reset"});
    reg_expect(R_WINDOW, 32'd64, {name, ": WINDOW back to its reset value"});
    part_expect(beam, P_HOLDOFF, 32'd32, {name, ": HOLDOFF back to its reset value"});
    part_expect(beam, P_FINE + 2, 32'd0, {name, ": FINE_OFFSET back to its reset value"});
    check_counters(name);
    resets_setup();
  endtask

  task automatic test_resets();
    stamp_t finish;
    resets_setup();

    finish = particle_train(ts_now_cur + 24'd48, 4_000, 20, 200);
    for (int k = 0; k < 12; k++)
      axil_reset_case(k, k % N_BEAMS, (3 * k) % N_DET, (3 * k + 5) % N_DET, k % 3 == 2);
    wait_until(finish);
    drain("axil resets");
    check_counters("axil resets");
    check_partition_counters("axil resets");

    for (int k = 0; k < 10; k++)
      core_reset_case(k, 1'b0, k % 3 == 1, CORE_RESET_MIN);
    for (int k = 0; k < 4; k++)
      core_reset_case(3 * k, 1'b1, 1'b0, CORE_RESET_MIN);
    core_reset_case(5, 1'b0, 1'b0, 9);
    finish = particle_train(ts_now_cur + 24'd48, 1_000, 20, 200);
    drain("after the resets");
    check_counters("after the resets");
  endtask

  // LOOP
  // Scans run one at a time and STATUS bit 17 may fall between two of them,
  // so the bench first waits long enough for all three.
  localparam int SCAN_CYCLES = 256 + 16;

  task automatic wait_scans(input string name);
    wait_cycles(model.cfg.loop_interval + 3 * SCAN_CYCLES + 64);
    wait_clear_pass(name);
  endtask

  // Finding 6 and the peak search: the first scans after reset find exactly
  // the counts of one burst, the lowest bin winning a tie.
  task automatic loop_first_scan();
    stamp_t t;
    configure(R_LOOP_INTERVAL, 100);
    configure(R_LOOP_MIN_COUNT, 1_000);
    configure(R_CTRL, 32'h100);
    wait_clear_pass("loop");
    t = ts_now_cur + 24'd40;
    void'(offer(0, 0, t));
    void'(offer(1, 0, t + 24'd5));
    void'(offer(1, 1, t + 24'd5));
    void'(offer(1, 2, t + 24'd9));
    void'(offer(2, 0, t + 24'd3));
    void'(offer(2, 1, t + 24'd11));
    void'(offer(2, 2, t + 24'd11));
    void'(offer(2, 3, t + 24'd3));
    void'(offer(3, 3, t + 24'd2));
    for (int d = 0; d < 3; d++)
      void'(offer(3, d, t + 24'd7));
    drain("first scan");
    wait_scans("first scan");
    for (int i = 0; i < 3; i++)
      reg_expect(R_PEAK + 12'(4 * i), model.peak_word(i), $sformatf("finding 6: PEAK[%0d]", i));
    model.clear_histograms();
    check_transit("first scan");
    reg_expect(R_LOOP_REWRITES, 32'd0, "first scan: LOOP_REWRITES");
  endtask

  // One rewrite per beam: a step up, a step that saturates at 0 and a
  // rewrite with no change.
  task automatic loop_rewrite();
    stamp_t t;
    int     expected [N_BEAMS];
    configure(R_LOOP_MIN_COUNT, 2);
    set_transit(0, 20, 2, 7);
    wait_cycles(16);
    t = ts_now_cur + 24'd60;
    void'(offer(0, 0, t));
    void'(offer(1, 0, t - 24'd15));
    void'(offer(1, 1, t - 24'd15));
    void'(offer(2, 0, t + 24'd28));
    void'(offer(2, 1, t + 24'd28));
    void'(offer(3, 0, t + 24'd9));
    void'(offer(3, 1, t + 24'd9));
    drain("rewrite");
    wait_scans("rewrite");
    for (int i = 0; i < 3; i++)
      reg_expect(R_PEAK + 12'(4 * i), model.peak_word(i), $sformatf("rewrite: PEAK[%0d]", i));
    expected[0] = model.cfg.transit[0];
    for (int b = 1; b < N_BEAMS; b++)
      expected[b] = next_offset(model.cfg.transit[b], model.peak_bin(b - 1),
                                model.cfg.loop_target, model.cfg.loop_step);
    check(expected[1] == 24 && expected[2] == 0 && expected[3] == 7, "rewrite", "model offsets");
    for (int b = 0; b < N_BEAMS; b++)
      model.cfg.transit[b] = expected[b];
    model.clear_histograms();
    loop_rewrites += 3;
    check_transit("rewrite");
    reg_expect(R_LOOP_REWRITES, 32'(loop_rewrites), "rewrite: LOOP_REWRITES");
  endtask

  // An update that reaches histogram 0 while it is being scanned is refused.
  // The first scan after the rewrite above only clears, so the peak is read
  // after the scan that follows it.
  task automatic loop_refusal();
    stamp_t t;
    configure(R_LOOP_MIN_COUNT, 1_000);
    set_transit(0, 0, 0, 0);
    wait_cycles(200);
    t = ts_now_cur + 24'd20;
    void'(offer(0, 0, t));
    void'(offer(1, 0, t + 24'd2));
    wait_until(t + 24'd150);
    model.now = ts_now_cur;
    model.flush(t + 24'd100);
    void'(offer(0, 1, t + 24'd180));
    void'(offer(1, 1, t + 24'd182));
    wait_until(t + 24'd320);
    model.now = ts_now_cur;
    model.clear_histograms();
    model.refuse_updates = 1'b1;
    model.flush(t + 24'd300);
    model.refuse_updates = 1'b0;
    wait_until(t + 24'd700);
    void'(offer(0, 2, t + 24'd760));
    void'(offer(1, 2, t + 24'd763));
    drain("refusal");
    wait_scans("refusal");
    reg_expect(R_PEAK, model.peak_word(0), "refusal: PEAK[0]");
    reg_expect(R_REFUSED_COUNT, 32'(model.refused_count), "refusal: HIST_REFUSED_COUNT");
    check(model.refused_count == 1, "refusal", "model refusals");
    model.clear_histograms();
  endtask

  // Finding 14: a steady secondary arrival offset 20 bins above the target.
  // The offset must walk down in steps of at most LOOP_STEP and settle
  // without passing the target by more than one step. Beams 2 and 3 stay idle
  // and keep their offsets.
  task automatic loop_step_response();
    stamp_t      finish;
    logic [31:0] offset;
    logic [31:0] previous;
    int          target_offset;
    int          changes;
    longint      last_change;
    configure(R_WINDOW, 48);
    configure(R_LOOP_MIN_COUNT, 6);
    configure(R_LOOP_INTERVAL, 300);
    set_transit(40, 84, 5, 9);
    beam_delay    = '{0, -8, 0, 0};
    active_beams  = 4'b0011;
    jitter        = 0;
    target_offset = 84 - (36 - model.cfg.loop_target);
    finish        = particle_train(ts_now_cur + 24'd40, 10_000, 80, 400);
    previous      = 84;
    changes       = 0;
    last_change   = cycle;
    while (ahead_of(finish, ts_now_cur) > 0) begin
      wait_cycles(60);
      reg_read(R_TRANSIT + 12'h4, offset);
      if (offset != previous) begin
        changes++;
        last_change = cycle;
        check(offset < previous && previous - offset <= model.cfg.loop_step, "finding 14",
              $sformatf("offset moved from %0d to %0d", previous, offset));
        check(int'(offset) >= target_offset - int'(model.cfg.loop_step), "finding 14",
              $sformatf("offset %0d overshoots %0d", offset, target_offset));
        previous = offset;
      end
    end
    $display("loop: offset %0d after %0d changes, last change at cycle %0d", previous, changes,
             last_change);
    check(int'(previous) >= target_offset - int'(model.cfg.loop_step) &&
          int'(previous) <= target_offset + int'(model.cfg.loop_step), "finding 14",
          $sformatf("offset settled at %0d, target %0d", previous, target_offset));
    check(cycle - last_change > 2_000, "finding 14", "offset still moving at the end");
    discard_events("step response");
    part_expect(1, P_TRANSIT, previous, "step response: partition TRANSIT_OFFSET");
    for (int b = 2; b < N_BEAMS; b++) begin
      reg_expect(R_TRANSIT + 12'(4 * b), model.cfg.transit[b], "finding 7: idle beam offset");
      part_expect(b, P_TRANSIT, model.cfg.transit[b], "finding 7: idle beam offset");
    end
    reg_read(R_LOOP_REWRITES, offset);
    check(offset >= 32'(loop_rewrites + changes), "finding 14",
          $sformatf("LOOP_REWRITES %0d after %0d changes", offset, changes));
  endtask

  // One bin of each histogram counted past 256, so that the counts carry
  // through the groups of the increment. Each particle fires one primary and
  // two detectors of each secondary beam, a different pair each time.
  task automatic loop_high_count();
    stamp_t t;
    configure(R_WINDOW, 8);
    configure(R_LOOP_INTERVAL, 2_000);
    t = ts_now_cur + 24'd40;
    for (int n = 0; n < 130; n++) begin
      void'(offer(0, n % N_DET, t));
      for (int b = 1; b < N_BEAMS; b++)
        for (int k = 0; k < 2; k++)
          void'(offer(b, 2 * (n % 4) + k, t + stamp_t'(4 + b)));
      t += 24'd12;
    end
    drain("high count");
    wait_scans("high count");
    for (int i = 0; i < 3; i++) begin
      check(model.peak_count(i) == 260, "high count", "model count");
      reg_expect(R_PEAK + 12'(4 * i), model.peak_word(i), $sformatf("high count: PEAK[%0d]", i));
    end
    model.clear_histograms();
    configure(R_WINDOW, 64);
  endtask

  // With the loop disabled no histogram is scanned, so PEAK keeps its value
  // and nothing is refused, however long updates keep coming. Once the loop
  // is enabled again, the interval starts from the enabling write.
  localparam int ENABLE_INTERVAL = 100;

  task automatic loop_disabled();
    stamp_t      t;
    logic [31:0] peak;
    logic [31:0] status;
    longint      enabled;
    longint      scanned;
    reg_read(R_PEAK, peak);
    configure(R_CTRL, 32'h0);
    configure(R_LOOP_INTERVAL, ENABLE_INTERVAL);
    t = ts_now_cur + 24'd40;
    for (int n = 0; n < 64; n++) begin
      void'(offer(0, n % N_DET, t));
      void'(offer(2, n % N_DET, t + 24'd3));
      void'(offer(3, n % N_DET, t + 24'd4));
      t += 24'd24;
    end
    drain("loop disabled");
    wait_scans("loop disabled");
    reg_expect(R_PEAK, peak, "loop disabled: PEAK[0] unchanged");
    reg_expect(R_STATUS, 32'h0, "loop disabled: no scan");
    reg_expect(R_REFUSED_COUNT, 32'(model.refused_count), "loop disabled: HIST_REFUSED_COUNT");

    enabled = cycle;
    configure(R_CTRL, 32'h100);
    scanned = 0;
    while (scanned == 0 && cycle - enabled < ENABLE_INTERVAL + 3 * SCAN_CYCLES) begin
      reg_read(R_STATUS, status);
      if (status[17])
        scanned = cycle;
    end
    check(scanned != 0, "loop enabled again", "no scan after the interval");
    check(scanned == 0 || scanned - enabled >= ENABLE_INTERVAL, "loop enabled again",
          $sformatf("scan seen %0d cycles after the enabling write, interval %0d",
                    scanned - enabled, ENABLE_INTERVAL));
    wait_scans("loop enabled again");
    reg_expect(R_PEAK + 12'h4, model.peak_word(1), "loop enabled again: PEAK[1]");
    reg_expect(R_PEAK + 12'h8, model.peak_word(2), "loop enabled again: PEAK[2]");
    model.clear_histograms();
  endtask

  task automatic test_loop();
    loop_first_scan();
    loop_high_count();
    loop_disabled();
    loop_rewrite();
    loop_refusal();
    check_counters("loop");
    loop_step_response();
    reg_write(R_LOOP_REWRITES, $urandom);
    reg_expect(R_LOOP_REWRITES, 32'h0, "LOOP_REWRITES after the clearing write");
  endtask

  // BIST
  // mbist_mode high through reset. Offers made meanwhile are never taken,
  // and after a functional reset the histograms hold no trace of the march.
  task automatic test_bist();
    longint      start;
    logic [31:0] status;
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b1);
    start = cycle;
    void'(offer(0, 0, ts_now_cur + 24'd4));
    void'(offer(2, 5, ts_now_cur + 24'd4));
    while (mbist_done !== 1'b1 && cycle - start < BIST_TIMEOUT)
      @(posedge clk);
    check(mbist_done === 1'b1, "second review 4", "mbist_done never rose");
    check(cycle - start >= BIST_MIN_CYCLES, "second review 4",
          $sformatf("BIST done after %0d cycles, too soon to have tested every SRAM",
                    cycle - start));
    $display("FIGURE bist_cycles %0d", cycle - start);
    wait_cycles(100);
    reg_read(R_STATUS, status);
    check((status & ~32'h0002_0000) == 32'h0100_0000, "second review 4",
          $sformatf("STATUS %08h after BIST", status));
    for (int b = 0; b < N_BEAMS; b++)
      part_expect(b, P_STATUS, 32'h0001_0000, "second review 4: partition STATUS after BIST");

    // Finding 15
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    reg_expect(R_STATUS, 32'h0002_0000, "finding 15: STATUS after the reset");
    wait_clear_pass("finding 15");
    loop_first_scan();
    configure(R_CTRL, 32'h0);
    configure(R_WINDOW, 8);
    configure(R_GUARD, 2);
    beam_delay = '{0, 12, 24, 36};
    set_transit(36, 25, 14, 3);
    void'(particle_train(ts_now_cur + 24'd16, 2_000, 12, 200));
    drain("finding 15");
    check_counters("finding 15");
    check_partition_counters("finding 15");
  endtask

  // PARTITION BIST DONE
  // The four partitions are one design that starts its march on the same
  // reset edge, so every partition shows mbist_done in STATUS from the same
  // cycle on. Partition 0 gives that cycle. One BIST run polls its STATUS, and
  // each further run reads it once at a chosen offset from the reset release,
  // halving the bracket. Every other partition is then read at both ends.
  localparam int PARTITION_MARCH = 2 * 10 * 512;

  // The release always falls at the same axil_clk phase, so a read started a
  // given number of cycles after it samples STATUS in the same cycle each time.
  task automatic bist_restart();
    @(negedge clk);
    while (axil_clk !== 1'b0)
      @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b1);
    wait_cycles(4);
  endtask

  task automatic partition_done_at(input int beam, input int offset, output bit done);
    logic [31:0] status;
    bist_restart();
    while (cycle - core_release_cycle < offset)
      @(posedge clk);
    reg_read(part_address(beam, P_STATUS), status);
    done = status[16];
  endtask

  task automatic test_bist_done();
    logic [31:0] status;
    int          offset;
    int          low;
    int          high;
    int          middle;
    bit          done;
    rready_delay_max = 0;
    bist_restart();
    wait_cycles(PARTITION_MARCH - 200);
    low  = -1;
    high = -1;
    while (high < 0 && cycle - core_release_cycle < BIST_TIMEOUT) begin
      offset = int'(cycle - core_release_cycle);
      reg_read(part_address(0, P_STATUS), status);
      if (status[16])
        high = offset;
      else
        low = offset;
    end
    check(low >= 0 && high > low, "partition BIST done",
          $sformatf("no bracket, reads at %0d and %0d", low, high));

    while (low >= 0 && high - low > 1) begin
      middle = (low + high) / 2;
      partition_done_at(0, middle, done);
      if (done)
        high = middle;
      else
        low = middle;
    end
    $display("bist_done: partition 0 done for a read started %0d cycles after the release", high);
    for (int b = 1; b < N_BEAMS; b++) begin
      partition_done_at(b, low, done);
      check(!done, "partition BIST done",
            $sformatf("partition %0d done one cycle before partition 0", b));
      partition_done_at(b, high, done);
      check(done, "partition BIST done",
            $sformatf("partition %0d not done in the cycle of partition 0", b));
    end

    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    wait_clear_pass("partition BIST done");
    for (int b = 0; b < N_BEAMS; b++)
      part_expect(b, P_STATUS, 32'h0, "partition STATUS after the functional reset");
  endtask

  // MAIN
  function automatic void init_bench();
    rst_n          = 1'b1;
    axil_rst_n     = 1'b1;
    det_valid      = '0;
    det_data       = '0;
    det_time       = 24'(24'hFF_F000 - $urandom_range(4095));
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    test_mode      = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    mbist_mode     = 1'b0;

    cycle              = 0;
    errors             = 0;
    checks_passed      = 0;
    ts_now_cur         = '0;
    ts_now_next        = '0;
    time_jump          = 0;
    reset_acted        = 1'b0;
    core_reset_tail    = 0;
    axil_reset_tail    = 0;
    core_release_cycle = 0;
    core_high_cycle    = 0;
    in_core_reset      = 1'b1;
    in_axil_reset      = 1'b1;
    bist_run           = 1'b0;
    bist_done_seen     = 1'b0;
    for (int i = 0; i < 32; i++) begin
      det_offering[i] = 1'b0;
      det_has_last[i] = 1'b0;
      det_last_ts[i]  = '0;
      det_queue[i].delete();
    end
    active_beams     = 4'b1111;
    jitter           = 1;
    for (int b = 0; b < N_BEAMS; b++) begin
      beam_delay[b]      = 0;
      beam_quiet_from[b] = 0;
      part_busy[b]       = 1'b0;
    end
    list_quiet_from  = 0;
    last_adjusted    = '0;
    have_adjusted    = 1'b0;

    ready_permille       = 1000;
    ready_hold_low       = 1'b0;
    ready_burst_permille = 0;
    ready_burst_max      = 0;
    ready_burst_left     = 0;
    current_event        = null;
    dut_events.delete();
    in_event             = 1'b0;
    words_left           = 0;
    header_waiting       = 1'b0;
    header_seen_cycle    = 0;
    header_ready_low     = 0;
    stall_prev           = 1'b0;
    stall_data           = '0;
    stall_last           = 1'b0;
    last_tlast_cycle     = 0;
    last_ready_low       = 0;
    last_valid_cycle     = 0;
    expected_sequence    = 0;
    gap_cycles           = 0;
    latency_max          = 0;
    latency_count        = 0;
    latency_by_record    = 0;
    latency_low          = '{1_000, 1_000};
    latency_high         = '{0, 0};
    latency_busy         = 0;
    latency_excluded     = 0;
    first_checked        = 0;
    words_sent           = 0;
    events_sent          = 0;
    output_quiet         = 1'b1;

    rready_delay_max = 1;
    bready_delay_max = 1;
    writes_pending   = 0;
    reads_pending    = 0;
    r_cycle          = 0;
    b_cycle          = 0;
    loop_rewrites    = 0;
    bus_start        = 1'b0;
    agent_start      = 1'b0;
    test_index       = -1;
    test_done        = 1'b0;
  endfunction

  // The bench starts in test mode, where the reset synchronizers pass their
  // input straight through, with both resets inactive. The resets assert and
  // test mode ends before the first clock edge, so every reset net falls once,
  // clock-gated registers and the partitions' own synchronizers included,
  // while no edge finds the unknown start state out of reset.
  task automatic power_on();
    #1;
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    #1;
    test_mode  = 1'b0;
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    reset_acted = 1'b1;
    for (int b = 0; b < N_BEAMS; b++)
      beam_quiet_from[b] = cycle + 16;
  endtask

  // Each test runs in a process of its own, which keeps every process's
  // code a manageable size for the compiler.
  localparam string TESTS [11] = '{"workload", "idle", "onebeam", "stall", "cases", "timejump",
                                   "registers", "resets", "loop", "bist", "bist_done"};

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    restart_trace();
    power_on();
    foreach (TESTS[i])
      if (test_name == TESTS[i])
        test_index = i;
    if (test_index < 0) begin
      fail($sformatf("unknown test %0s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);

    wait_cycles(8);
    latency_summary();
    print_figures();
    report_failures();
    $display("%0s: %0d checks passed, %0d errors, %0d events and %0d words on the list",
             test_name, checks_passed, errors, events_sent, words_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin @(posedge clk); wait (test_index == 0); test_workload();  test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 1); test_idle();      test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 2); test_onebeam();   test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 3); test_stall();     test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 4); test_cases();     test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 5); test_timejump();  test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 6); test_registers(); test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 7); test_resets();    test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 8); test_loop();      test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 9); test_bist();      test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 10); test_bist_done(); test_done = 1'b1; end

endmodule
