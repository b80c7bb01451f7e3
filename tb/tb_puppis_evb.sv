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

  localparam logic [11:0] UNUSED_ADDRESSES [12] = '{12'h028, 12'h02C, 12'h044, 12'h048, 12'h04C,
                                                    12'h06C, 12'h07C, 12'h080, 12'h0FC, 12'h100,
                                                    12'h200, 12'h3FC};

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
    stamp_t adjusted;
    longint accepted;
    longint waited;            // cycles on offer before acceptance
    bit     after;             // stamped after a restart of det_time
  } watched_t;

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
  logic       core_pin_last;        // rst_n at the last clk edge
  logic       core_pin_before;      // and at the edge before it
  logic       axil_pin_last;        // axil_rst_n at the last axil_clk edge
  logic       axil_pin_before;
  longint     core_release_cycle;   // last edge in the core reset
  longint     core_high_cycle;      // first sample with rst_n high
  longint     core_axil_cycle;      // first axil_clk edge in the core reset
  bit         in_core_reset;        // this clk edge is in the core reset
  int         core_reset_edges;     // edges in the core reset so far, this one included
  bit         core_reset_near;      // rst_n is low, the core not yet in reset
  bit         axil_edge_core_reset; // the last axil_clk edge was in the core reset
  longint     ready_reset_edges;    // clk edges in the core reset at which det_ready was judged
  bit         in_axil_reset;        // the AXI4-Lite slave is in reset up to this sample
  bit         bist_run;
  bit         bist_done_seen;

  // detectors
  offer_t     det_queue[32][$];
  offer_t     det_current[32];
  bit         det_offering[32];
  longint     det_offer_cycle[32];  // first sample with the record on offer
  longint     det_taken_cycle[32];  // sample of the last transfer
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
  watched_t   watched[longint];     // accepted records by input and payload
  bit         watching;
  bit         watch_after;          // records now accepted were stamped after a restart
  longint     aw_taken_cycle;       // last write handshake
  longint     ar_taken_cycle;
  longint     b_valid_from;         // first sample with the answer valid, -1 before it
  longint     r_valid_from;
  int         b_answers;            // B and R handshakes seen
  int         r_answers;
  realtime    axil_rise_time;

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

    // RESET EDGES
    // Each synchronizer acts two edges of its own clock after the pin, so the
    // state at this sample follows from the pin at the edges before it.
    in_core_reset   = test_mode ? !rst_n : (core_pin_before !== 1'b1);
    core_reset_near = !in_core_reset && (!rst_n || core_pin_last !== 1'b1);
    core_reset_edges = in_core_reset ? core_reset_edges + 1 : 0;
    if (rst_n && core_pin_last !== 1'b1)
      core_high_cycle = cycle;
    if (in_core_reset && core_pin_last === 1'b1)
      core_release_cycle = cycle;
    core_pin_before = core_pin_last;
    core_pin_last   = rst_n;
    in_axil_reset   = test_mode ? !axil_rst_n : (axil_pin_before !== 1'b1);
    if (axil_edge) begin
      axil_pin_before = axil_pin_last;
      axil_pin_last   = axil_rst_n;
    end

    if (!reset_acted) begin
      axil_edge_core_reset = in_core_reset;
      return;
    end

    check_unknown();
    check_reset_outputs(axil_edge);
    if (axil_edge) begin
      if (in_core_reset && !axil_edge_core_reset)
        core_axil_cycle = cycle;
      axil_edge_core_reset = in_core_reset;
    end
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

  // The readies fall at the first axil_clk edge in the core reset, so they
  // are judged from the sample after it, as long as the edge before the sample
  // was in the core reset.
  // Every partition takes the top's synchronized reset, so det_ready is judged
  // at every edge in the core reset, whether a root gate was closed or not.
  function automatic void check_reset_outputs(bit axil_edge);
    if (in_core_reset && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high at a clk edge in core reset");
    if (in_core_reset) begin
      ready_reset_edges++;
      if (det_ready !== '0)
        fail($sformatf("det_ready %08h at clk edge %0d of the core reset", det_ready,
                       core_reset_edges));
    end
    if (axil_edge && axil_edge_core_reset && !in_axil_reset &&
        (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0))
      fail("AXI4-Lite address ready after an axil_clk edge in core reset");
    if (in_axil_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== '0)
        fail("AXI4-Lite valid or ready high while the slave is in reset");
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
    if (in_core_reset || core_reset_near)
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
    if (in_core_reset || core_reset_near || bist_run || !output_quiet)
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
    det_taken_cycle[i] = cycle;

    // A late record, or one accepted more than RELEASE_LAG - 8 cycles after
    // its stamp, may reach its FIFO head after it is due, so the close
    // prediction cannot place it.
    accept_cycles.push_back(cycle);
    if (watching)
      watched[watch_key(i, offer.data)] = '{adjusted_time, cycle, cycle - det_offer_cycle[i],
                                            watch_after};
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
  // The bench drops its model when rst_n falls, and words that leave in the
  // two cycles before the core enters reset belong to no event it expects.
  function automatic void watch_list();
    if (in_core_reset || core_reset_near) begin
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

    // An unknown strobe at a handshake is a fault of the bench as master,
    // and every later result would be meaningless, so the run stops here.
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 &&
        $isunknown(s_axil_wstrb)) begin
      fail($sformatf("s_axil_wstrb %b at a write handshake", s_axil_wstrb));
      report_failures();
      $display("BENCH FAIL");
      $finish;
    end

    if (in_axil_reset) begin
      writes_pending = 0;
      reads_pending  = 0;
      b_valid_from   = -1;
      r_valid_from   = -1;
      return;
    end
    if (s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_bvalid === 1'b1 && writes_pending == 0)
      fail("s_axil_bvalid with no write outstanding");
    if (s_axil_rvalid === 1'b1 && reads_pending == 0)
      fail("s_axil_rvalid with no read outstanding");
    if (s_axil_bvalid === 1'b1 && b_valid_from < 0)
      b_valid_from = cycle;
    if (s_axil_rvalid === 1'b1 && r_valid_from < 0)
      r_valid_from = cycle;
    if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
      writes_pending--;
      b_answers++;
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      reads_pending--;
      r_answers++;
    end
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1) begin
      writes_pending++;
      aw_taken_cycle = cycle;
      b_valid_from   = -1;
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      reads_pending++;
      ar_taken_cycle = cycle;
      r_valid_from   = -1;
    end
    if (writes_pending + reads_pending > 1)
      fail("more than one AXI4-Lite transaction accepted");
  endfunction

  // AXI4-Lite outputs are registers on axil_clk. A change later than a
  // fraction of the period after the rising edge came from the clk side or
  // straight from a reset pin.
  always @(posedge axil_clk)
    axil_rise_time = $realtime;

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or
           s_axil_rvalid or s_axil_rdata or s_axil_rresp)
    if (reset_acted && !test_mode && $realtime - axil_rise_time > 0.4 * period_ns)
      fail($sformatf("AXI4-Lite output changed %0.2f ns after the last axil_clk edge",
                     $realtime - axil_rise_time));

  // DRIVERS
  always @(negedge clk)
    drive();

  // The checkers on the SRAM pins take the reset from here.
  always @(rst_n or test_mode) begin
    sram_pins_pkg::reset_n = rst_n;
    sram_pins_pkg::bypass  = test_mode;
  end

  always @(negedge clk)
    sram_pins_pkg::core_edge_reset = (core_pin_before !== 1'b1);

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
        det_offer_cycle[i]      = cycle + 1;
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
  // A write with a positive lead raises awvalid that many axil_clk cycles
  // before wvalid, and a negative lead the other way round. The channel not
  // yet valid, and every write payload after its handshake, carries random
  // values, so a slave that samples them at the wrong edge gets garbage.
  task automatic write_request(input logic [11:0] address, input logic [31:0] data,
                               output bit done, input logic [3:0] strobe = 4'hF,
                               input int lead = 0);
    int waited;
    done = 1'b0;
    @(negedge clk);
    if (!axil_rst_n)
      return;
    s_axil_awaddr  = (lead < 0) ? 12'($urandom) : address;
    s_axil_wdata   = (lead > 0) ? $urandom : data;
    s_axil_wstrb   = (lead > 0) ? 4'($urandom) : strobe;
    s_axil_awvalid = (lead >= 0);
    s_axil_wvalid  = (lead <= 0);

    // one channel alone is never accepted
    for (int ahead = (lead < 0) ? -lead : lead; ahead > 0; ahead--) begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        return;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
        fail($sformatf("write of %03h accepted with only %0s high", address,
                       (lead > 0) ? "awvalid" : "wvalid"));
      @(negedge clk);
    end
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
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
    s_axil_awaddr  = 12'($urandom);
    s_axil_wdata   = $urandom;
    s_axil_wstrb   = 4'($urandom);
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
                            output logic [1:0] response, output bit done,
                            input logic [3:0] strobe = 4'hF, input int lead = 0);
    write_request(address, data, done, strobe, lead);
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
  logic [3:0]  bus_strobe;
  int          bus_lead;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_response;
  bit          bus_done;

  initial begin
    @(posedge clk);
    forever begin
      wait (bus_start);
      if (bus_write)
        axil_write(bus_address, bus_wdata, bus_response, bus_done, bus_strobe, bus_lead);
      else
        axil_read(bus_address, bus_rdata, bus_response, bus_done);
      bus_start = 1'b0;
    end
  end

  function automatic void bus_post(bit write, logic [11:0] address, logic [31:0] wdata,
                                   logic [3:0] strobe = 4'hF, int lead = 0);
    bus_write   = write;
    bus_address = address;
    bus_wdata   = wdata;
    bus_strobe  = strobe;
    bus_lead    = lead;
    bus_start   = 1'b1;
  endfunction

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] response,
                            output bit done, input logic [3:0] strobe = 4'hF,
                            input int lead = 0);
    bus_post(write, address, wdata, strobe, lead);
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
  // A pulse processor that does not see the reset goes on offering its record.
  function automatic void drop_detectors(int keep = -1);
    for (int i = 0; i < 32; i++) begin
      if (i != keep)
        det_offering[i] = 1'b0;
      det_queue[i].delete();
      det_has_last[i] = 1'b0;
      det_valid[i]    = det_offering[i];
    end
  endfunction

  // rst_n low for length clk cycles, with axil_rst_n too when asked. What left
  // the list before the reset must match the start of the model's list.
  // Both reset tasks assert at once, so they are called on a falling clk edge.
  task automatic core_reset(input int length, input bit with_axil, input bit bist,
                            input int keep = -1);
    rst_n = 1'b0;
    if (with_axil) begin
      axil_rst_n = 1'b0;
      drop_master();
    end
    core_reset_asserted(keep);
    // mbist_mode changes once the core is in reset. The BIST selects are
    // registered on clk, and a change sampled at the first two edges would
    // meet the histograms' clear pass still running.
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (i >= 1)
        mbist_mode = bist;
    end
    rst_n    = 1'b1;
    bist_run = bist;
    if (with_axil)
      axil_rst_n = 1'b1;
    core_reset_released();
  endtask

  // Bench and model forget what was in flight as rst_n falls
  function automatic void core_reset_asserted(int keep);
    drop_detectors(keep);
    compare_events("before reset", 1'b1);
    model.reset();
    accept_cycles.delete();
    restart_trace();
    have_adjusted  = 1'b0;
    bist_done_seen = 1'b0;
    bist_run       = 1'b0;
  endfunction

  function automatic void core_reset_released();
    output_quiet = 1'b1;
    for (int b = 0; b < N_BEAMS; b++)
      beam_quiet_from[b] = cycle + 16;
  endfunction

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
    part_expect(0, P_STATUS, 32'd1024, "back-pressure: partition STATUS with the FIFO full");
    reg_read(R_STATUS, status);
    check(status[10:0] >= 11'(1024 - 5) && status[10:0] <= 11'd1024, "back-pressure",
          $sformatf("output FIFO fill %0d with the list held", status[10:0]));
    wait_cycles(200);
    ready_hold_low = 1'b0;
    drain("back-pressure");
    check_counters("back-pressure");
    check_partition_counters("back-pressure");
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

  // RESET AGENT
  // The agent asserts the core reset, or axil_rst_n alone, a given number of
  // falling edges after it is started, while the test sequence waits for a
  // bus answer or drives the detectors. A kept input goes on offering.
  bit     agent_start;
  int     agent_delay;
  int     agent_length;
  bit     agent_both;
  bit     agent_axil_only;
  int     agent_keep;

  initial begin
    @(posedge clk);
    forever begin
      wait (agent_start);
      repeat (agent_delay) @(negedge clk);
      if (agent_axil_only)
        axil_reset(AXIL_RESET_MIN);
      else
        core_reset(agent_length, agent_both, 1'b0, agent_keep);
      agent_start = 1'b0;
    end
  end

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

  // RESTARTS OF DET_TIME
  // det_time counts on from a lower value, as a pulse processor restart
  // gives. Records stamped before a restart must leave within the latency they
  // would have had without it, and later records keep their own adjusted
  // times. These checks read the list directly, so the model only sees the
  // phases before and after.
  localparam int RESTART_MARGIN = 16;      // clk cycles over the specified latency
  localparam int OFFER_WAIT_MAX = 16;      // offer to acceptance without back-pressure

  function automatic longint watch_key(int input_index, word_t data);
    return {longint'(input_index), 35'(data[34:0])};
  endfunction

  // Checks every event on the list against the watched records, one failure
  // per rule with the first case and the count. Returns the records checked.
  function automatic int check_watched(string name, bit every_primary);
    bit       listed[longint];
    int       missing;
    string    first_missing;
    int       checked;
    int       slow;
    int       moved;
    int       held;
    longint   key;
    longint   latest;
    longint   worst;
    string    first_slow;
    string    first_moved;
    string    first_held;
    watched_t w;
    word_t    record;
    checked = 0;
    slow    = 0;
    moved   = 0;
    held    = 0;
    worst   = 0;
    foreach (dut_events[e]) begin
      foreach (dut_events[e].records[r]) begin
        record = dut_events[e].records[r];
        key    = watch_key(8 * rec_beam(record) + int'(record[37:35]), record);
        if (!watched.exists(key)) begin
          fail($sformatf("%0s: record %0s on the list was never offered", name, record_text(record)));
          continue;
        end
        w = watched[key];
        listed[key] = 1'b1;
        checked++;
        if (w.after && rec_time(record) != w.adjusted) begin
          if (moved == 0)
            first_moved = $sformatf("record %0s stamped after the restart has the adjusted time %06h",
                                    record_text(record), w.adjusted);
          moved++;
        end
        if (r > 0)
          continue;
        latest = w.accepted + longint'(model.cfg.transit[rec_beam(record)]) +
                 model.cfg.timeout_span() + HEADER_LATENCY_MAX + RESTART_MARGIN;
        if (dut_events[e].header_cycle > latest &&
            dut_events[e].header_cycle > dut_events[e].previous_last + 2) begin
          if (slow == 0)
            first_slow = $sformatf("event %0s left %0d cycles after its first record was taken, at most %0d",
                                   header_text(dut_events[e].header),
                                   dut_events[e].header_cycle - w.accepted, latest - w.accepted);
          slow++;
          if (dut_events[e].header_cycle - latest > worst)
            worst = dut_events[e].header_cycle - latest;
        end
      end
    end
    foreach (watched[k])
      if (watched[k].after && watched[k].waited > OFFER_WAIT_MAX) begin
        if (held == 0)
          first_held = $sformatf("input %0d held a record stamped after the restart %0d cycles on offer",
                                 k >> 35, watched[k].waited);
        held++;
      end
    missing = 0;
    foreach (watched[k])
      if (every_primary && watched[k].after && (k >> 38) == model.cfg.primary && !listed.exists(k)) begin
        if (missing == 0)
          first_missing = $sformatf("input %0d, adjusted time %06h", k >> 35, watched[k].adjusted);
        missing++;
      end
    check(missing == 0, name, $sformatf("%0d primary records stamped after the restart not on the list, first: %0s",
                                        missing, first_missing));
    check(slow == 0, name, $sformatf("%0d events late, up to %0d cycles over the bound, first: %0s",
                                     slow, worst, first_slow));
    check(moved == 0, name, $sformatf("%0d records moved off their own time, first: %0s", moved,
                                      first_moved));
    check(held == 0, name, $sformatf("%0d records waited on offer, first: %0s", held, first_held));
    return checked;
  endfunction

  task automatic restart_phase_end(input string name, input bit every_primary);
    int checked;
    settle(name);
    checked = check_watched(name, every_primary);
    $display("%0s: %0d events, %0d records checked against their own times", name,
             dut_events.size(), checked);
    watching    = 1'b0;
    watch_after = 1'b0;
    watched.delete();
    discard_events(name);
  endtask

  // At the next falling edge det_time moves by amount instead of one.
  task automatic restart_time(input int amount);
    @(posedge clk);
    time_jump = amount;
    @(negedge clk);
    for (int i = 0; i < 32; i++)
      det_has_last[i] = 1'b0;
  endtask

  // a: one primary record held across a restart 3,000 lower, then one
  // stamped after it on the same beam.
  task automatic restart_single();
    stamp_t t;
    string  name;
    name = "restart with one record held";
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    repeat (6) @(posedge clk);
    configure(R_CTRL, 1);
    configure(R_TRANSIT + 12'h4, 300);
    wait_clear_pass(name);
    watching = 1'b1;

    @(posedge clk);
    t = det_time + 24'd40;
    void'(offer(1, 0, t, 0));
    while (det_time != t + 24'd102)
      @(posedge clk);
    restart_time(-3_000);
    watch_after = 1'b1;
    while (det_time != t - 24'd2_796)
      @(posedge clk);
    void'(offer(1, 1, t - 24'd2_795, 0));
    restart_phase_end(name, 1'b1);
    part_expect(1, P_CLAMP, 32'd0, {name, ": CLAMP_COUNT"});
  endtask

  // b: traffic on every beam, a restart 3,000 lower and one 12,000 lower,
  // each while the partitions hold records, then traffic that the model
  // checks again.
  task automatic restart_traffic();
    stamp_t      finish;
    string       name;
    name = "restarts in traffic";
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    repeat (6) @(posedge clk);
    configure(R_WINDOW, 16);
    configure(R_GUARD, 3);
    beam_delay = '{0, 4, 8, 12};
    set_transit(200, 400, 300, 250);
    wait_clear_pass(name);
    watching = 1'b1;

    finish = particle_train(ts_now_cur + 24'd16, 600, 20, 300);
    wait_until(finish + 24'd8);
    restart_time(-3_000);
    watch_after = 1'b1;
    finish = particle_train(det_time + 24'd8, 600, 20, 300);
    wait_until(finish + 24'd8);
    restart_time(-12_000);
    finish = particle_train(det_time + 24'd8, 600, 20, 300);
    wait_until(finish + 24'd8);
    restart_phase_end(name, 1'b0);
    for (int b = 0; b < N_BEAMS; b++)
      part_expect(b, P_CLAMP, 32'd0, {name, ": CLAMP_COUNT"});

    finish = particle_train(ts_now_cur + 24'd16, 1_000, 20, 200);
    wait_until(finish);
    drain("after the restarts in traffic");
  endtask

  // c: det_time restarts 5,000 lower during a core reset while one pulse
  // processor holds a record stamped before it. Its later records must not
  // wait behind that one.
  task automatic restart_in_reset();
    localparam int KEPT = 2;
    string  name;
    longint release_at;
    name = "restart during a core reset";
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    repeat (6) @(posedge clk);
    wait_clear_pass(name);
    watching = 1'b1;

    // The record is stamped and offered once the core is in reset, so the
    // partition cannot take it before the restart.
    @(negedge clk);
    agent_delay  = 0;
    agent_length = 10;
    agent_both   = 1'b0;
    agent_keep   = KEPT;
    agent_start  = 1'b1;
    repeat (3) @(posedge clk);
    void'(offer(0, KEPT, det_time + 24'd1, 0));
    repeat (2) @(posedge clk);
    time_jump = -5_000;
    @(negedge clk);
    for (int i = 0; i < 32; i++)
      det_has_last[i] = 1'b0;
    wait (!agent_start);
    agent_keep = -1;
    wait_cycles(3);
    release_at  = core_release_cycle;
    watch_after = 1'b1;
    while (det_offering[KEPT] && cycle < release_at + 64)
      @(posedge clk);
    check(!det_offering[KEPT], name, $sformatf("record held from before the reset not taken %0d cycles after it",
                                               cycle - release_at));
    for (int k = 0; k < 3; k++)
      void'(offer(0, KEPT, det_time + 24'(4 + 20 * k), 0));
    restart_phase_end(name, 1'b1);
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

    restart_single();
    restart_traffic();
    restart_in_reset();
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
    foreach (UNUSED_ADDRESSES[i]) begin
      reg_write(UNUSED_ADDRESSES[i], $urandom);
      reg_expect(UNUSED_ADDRESSES[i], 32'h0,
                 $sformatf("unused address %03h", UNUSED_ADDRESSES[i]));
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

    // random values, low address bits ignored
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

  // rst_n alone, or with axil_rst_n, delay clk cycles after a partition
  // access was accepted. An answer already valid at the first axil_clk edge in
  // the core reset stands. Any other is given once, SLVERR, with zero read data.
  task automatic core_reset_case(input int delay, input bit both, input bit write,
                                 input int length);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      valid_from;
    int          answers;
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
    answers      = write ? b_answers : r_answers;
    agent_delay  = delay;
    agent_length = length;
    agent_both   = both;
    agent_start  = 1'b1;
    if (write)
      write_response(response, done);
    else
      read_response(data, response, done);
    wait (!agent_start);
    valid_from = write ? b_valid_from : r_valid_from;
    partition_access(beam, 1'b0);
    if (done && valid_from >= 0 && valid_from <= core_axil_cycle)
      check(response == OKAY && (write || data == fine_pattern(beam, 2)), name,
            $sformatf("answered %0d with %08h before the reset acted", response, data));
    else if (!both)
      check(done && response == SLVERR && (write || data === 32'd0), name,
            $sformatf("answered %0b %0d with %08h, valid from cycle %0d, reset at cycle %0d",
                      done, response, data, valid_from, core_axil_cycle));
    wait_cycles(8);
    if (!both)
      check((write ? b_answers : r_answers) == answers + 1, name,
            $sformatf("%0d answers", (write ? b_answers : r_answers) - answers));

    // the first accesses after the reset
    reg_expect(R_ID, TOP_ID, {name, ": ID after the reset"});
    part_expect(beam, P_ID, PART_ID, {name, ": partition ID after the reset"});
    reg_expect(R_WINDOW, 32'd64, {name, ": WINDOW back to its reset value"});
    part_expect(beam, P_HOLDOFF, 32'd32, {name, ": HOLDOFF back to its reset value"});
    part_expect(beam, P_FINE + 2, 32'd0, {name, ": FINE_OFFSET back to its reset value"});
    check_counters(name);
    resets_setup();
  endtask

  // rst_n asserted lead clk cycles after a partition request is presented,
  // so that the request is taken before the core reset, at its first
  // axil_clk edge, or only after it. One taken by that edge and not yet
  // answered gets SLVERR, one taken after the reset is served as usual.
  task automatic core_reset_request_case(input int lead, input bit write);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      taken;
    longint      valid_from;
    int          answers;
    int          beam;
    string       name;
    beam = lead % N_BEAMS;
    name = $sformatf("core reset %0d cycles after a partition %0s was presented", lead,
                     write ? "write" : "read");
    wait_cycles($urandom_range(20, 60));
    @(negedge clk);
    partition_access(beam, 1'b1);
    answers      = write ? b_answers : r_answers;
    agent_delay  = lead + 1;
    agent_length = CORE_RESET_MIN;
    agent_both   = 1'b0;
    agent_start  = 1'b1;
    if (write)
      axil_write(part_address(beam, P_HOLDOFF), 32'd40, response, done);
    else
      axil_read(part_address(beam, P_FINE + 2), data, response, done);
    wait (!agent_start);
    wait_cycles(8);
    partition_access(beam, 1'b0);
    taken      = write ? aw_taken_cycle : ar_taken_cycle;
    valid_from = write ? b_valid_from : r_valid_from;
    check(done, name, "no answer");
    check((write ? b_answers : r_answers) == answers + 1, name,
          $sformatf("%0d answers", (write ? b_answers : r_answers) - answers));
    if (taken > core_axil_cycle)
      check(response == OKAY && (write || data === 32'd0), name,
            $sformatf("taken after the reset, answered %0d with %08h", response, data));
    else if (valid_from >= 0 && valid_from <= core_axil_cycle)
      check(response == OKAY && (write || data == fine_pattern(beam, 2)), name,
            $sformatf("answered %0d with %08h before the reset acted", response, data));
    else
      check(response == SLVERR && (write || data === 32'd0), name,
            $sformatf("taken %0d cycles before the first axil_clk edge in reset, answered %0d with %08h",
                      core_axil_cycle - taken, response, data));
    part_expect(beam, P_HOLDOFF, (write && taken > core_axil_cycle) ? 32'd40 : 32'd32,
                {name, ": HOLDOFF"});
    resets_setup();
  endtask

  // Clock cycles from a partition read's handshake to its answer's
  function automatic int waiting_span();
    return int'(r_cycle - ar_taken_cycle);
  endfunction

  // rst_n while the formatter writes an event into the output FIFO, after a
  // given number of its words. The checkers on the SRAM pins see that no bank
  // is written from then until the synchronizer releases. Without them the
  // words are counted on the list output instead, a few cycles later.
  function automatic longint list_words();
    return (sram_pins_pkg::sp_checkers > 0) ? sram_pins_pkg::list_writes : words_sent;
  endfunction

  task automatic list_reset_case(input int words);
    longint first;
    longint start;
    string  name;
    name = $sformatf("core reset after %0d words of an event", words);
    void'(particle(ts_now_cur + 24'd48, 1000, 1'b1));
    first = list_words();
    start = cycle;
    while (list_words() < first + words && cycle - start < DRAIN_TIMEOUT)
      @(posedge clk);
    check(list_words() >= first + words, name, "too few words written");
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    check_counters(name);
    resets_setup();
  endtask

  // IDLE PARTITIONS THROUGH A CORE RESET
  // Registers are at their reset values and every partition has been idle
  // long enough for its root gate to close. rst_n falls just after clk edge
  // e0 and rises just after the last edge at which it is sampled low, so the
  // pin is low at l1 = e0 + 1 to l(length) and the core is in reset from l3
  // to h2. One detector raises det_valid for l2 and another for l3, and most
  // rounds also have a read of a third partition taken at l1. Both records
  // must wait at their ports through the reset and then reach the list or the
  // counters as the model says.
  localparam int IDLE_ROUNDS = 12;
  localparam int IDLE_CYCLES = 220;       // idle time before rst_n falls
  localparam int TAKE_LIMIT  = 64;        // h2 to the transfer of a waiting record

  int idle_offers_taken;
  int idle_reads;

  task automatic idle_reset_round(input int round);
    int          length;
    int          beam_a;
    int          det_a;
    int          beam_b;
    int          det_b;
    int          beam_c;
    int          first;
    int          second;
    int          input_index;
    bit          read;
    longint      edge0;
    longint      last_edge;               // h2
    longint      valid_from;
    int          answers;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    string       name;

    length = CORE_RESET_MIN + round % 5;
    beam_a = round % N_BEAMS;
    det_a  = (3 * round) % N_DET;
    beam_b = (beam_a + round / 4) % N_BEAMS;
    det_b  = (beam_b == beam_a) ? (det_a + 5) % N_DET : (det_a + 2) % N_DET;
    beam_c = (beam_a + 3) % N_BEAMS;
    read   = (round % 3 != 2);
    first  = 8 * beam_a + det_a;
    second = 8 * beam_b + det_b;
    name   = $sformatf("idle reset %0d, %0d cycles, b%0d d%0d from l2, b%0d d%0d from l3%0s", round,
                       length, beam_a, det_a, beam_b, det_b,
                       read ? $sformatf(", b%0d read at l1", beam_c) : "");

    wait_clear_pass(name);
    wait_cycles(IDLE_CYCLES);

    // The slave picks a request at one axil_clk edge and takes it at the
    // next, so a read raised before edge e0 - 1 is taken at l1. Rounds
    // without a read put e0 on an axil_clk edge instead.
    @(posedge clk);
    while (axil_clk !== 1'b1)
      @(posedge clk);
    answers = r_answers;
    if (read) begin
      repeat (2) @(negedge clk);
      partition_access(beam_c, 1'b1);
      s_axil_araddr  = part_address(beam_c, P_ID);
      s_axil_arvalid = 1'b1;
      repeat (2) @(posedge clk);
    end

    // ASSERT
    #(period_ns / 10.0);
    edge0     = cycle;
    last_edge = edge0 + length + 2;
    rst_n     = 1'b0;
    core_reset_asserted(-1);
    check(offer(beam_a, det_a, det_time + 24'd1 - 24'(round % 3), 1 + round % 3) &&
          offer(beam_b, det_b, det_time + 24'd2 - 24'(round % 2), 1 + round % 2), name,
          "records not queued");

    // The histograms' clear pass writes 256 bins through one port, so it
    // still runs when these records reach the window.
    model.refuse_updates = 1'b1;

    @(posedge clk);
    if (read) begin
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      s_axil_araddr  = 12'($urandom);
    end

    // RELEASE
    fork
      if (read)
        read_response(data, response, done);
      begin
        repeat (length - 1) @(posedge clk);
        #(period_ns / 10.0);
        rst_n = 1'b1;
        core_reset_released();
      end
    join

    check(det_offer_cycle[first] == edge0 + 2 && det_offer_cycle[second] == edge0 + 3, name,
          $sformatf("records first offered at cycles %0d and %0d, l2 is cycle %0d",
                    det_offer_cycle[first], det_offer_cycle[second], edge0 + 2));
    while (cycle <= last_edge)
      @(posedge clk);
    check(core_release_cycle == last_edge, name,
          $sformatf("last edge in reset at cycle %0d, expected %0d", core_release_cycle, last_edge));
    while ((det_offering[first] || det_offering[second]) && cycle < last_edge + TAKE_LIMIT)
      @(posedge clk);
    for (int k = 0; k < 2; k++) begin
      input_index = (k == 0) ? first : second;
      if (det_offering[input_index])
        fail($sformatf("%0s: record of b%0d d%0d not taken %0d cycles after the reset", name,
                       input_index / 8, input_index % 8, TAKE_LIMIT));
      else if (det_taken_cycle[input_index] <= last_edge)
        fail($sformatf("%0s: record of b%0d d%0d taken at cycle %0d, l1 is cycle %0d and h2 cycle %0d",
                       name, input_index / 8, input_index % 8, det_taken_cycle[input_index],
                       edge0 + 1, last_edge));
      else
        idle_offers_taken++;
    end

    if (read) begin
      wait_cycles(8);
      partition_access(beam_c, 1'b0);
      idle_reads++;
      valid_from = r_valid_from;
      check(ar_taken_cycle == edge0 + 1, name,
            $sformatf("read taken at cycle %0d, l1 is cycle %0d", ar_taken_cycle, edge0 + 1));
      check(r_answers == answers + 1, name, $sformatf("%0d answers", r_answers - answers));
      if (done && valid_from >= 0 && valid_from <= core_axil_cycle)
        check(response == OKAY && data == PART_ID, name,
              $sformatf("answered %0d with %08h before the reset acted", response, data));
      else
        check(done && response == SLVERR && data === 32'd0, name,
              $sformatf("read answered %0b %0d with %08h, valid from cycle %0d, reset at cycle %0d",
                        done, response, data, valid_from, core_axil_cycle));
    end

    // DELIVERY
    drain(name);
    model.refuse_updates = 1'b0;
    check_counters(name);
    part_expect(beam_a, P_RECORD + det_a, 32'(model.record_count[beam_a][det_a]),
                $sformatf("%0s: RECORD_COUNT[%0d]", name, det_a));
    part_expect(beam_b, P_RECORD + det_b, 32'(model.record_count[beam_b][det_b]),
                $sformatf("%0s: RECORD_COUNT[%0d]", name, det_b));
    if (read)
      part_expect(beam_c, P_ID, PART_ID, {name, ": partition ID after the reset"});
  endtask

  task automatic idle_resets();
    longint edges;
    idle_offers_taken = 0;
    idle_reads        = 0;
    edges             = ready_reset_edges;
    for (int round = 0; round < IDLE_ROUNDS; round++)
      idle_reset_round(round);
    $display("resets: %0d resets of idle partitions, %0d to %0d cycles, %0d of %0d records taken after h2",
             IDLE_ROUNDS, CORE_RESET_MIN, CORE_RESET_MIN + 4, idle_offers_taken, 2 * IDLE_ROUNDS);
    $display("resets: %0d partition reads taken at l1, det_ready judged at %0d edges in reset",
             idle_reads, ready_reset_edges - edges);
  endtask

  task automatic test_resets();
    stamp_t finish;
    int     span;
    idle_resets();
    resets_setup();

    finish = particle_train(ts_now_cur + 24'd48, 4_000, 20, 200);
    for (int k = 0; k < 12; k++)
      axil_reset_case(k, k % N_BEAMS, (3 * k) % N_DET, (3 * k + 5) % N_DET, k % 3 == 2);
    wait_until(finish);
    drain("axil resets");
    check_counters("axil resets");
    check_partition_counters("axil resets");

    // every cycle of a waiting request, reads and writes in turn
    reg_expect(part_address(1, P_FINE + 2), fine_pattern(1, 2), "resets: partition read");
    span = waiting_span();
    $display("resets: a partition read is answered %0d clk cycles after its handshake", span);
    for (int k = 0; k <= span + 2; k++)
      core_reset_case(k, 1'b0, k % 2 == 1, CORE_RESET_MIN);
    for (int lead = 0; lead < 6; lead++)
      core_reset_request_case(lead, lead % 2 == 1);
    for (int k = 0; k < 4; k++)
      core_reset_case(3 * k, 1'b1, 1'b0, CORE_RESET_MIN);
    core_reset_case(5, 1'b0, 1'b0, 9);
    for (int words = 1; words <= 5; words += 2)
      list_reset_case(words);
    finish = particle_train(ts_now_cur + 24'd48, 1_000, 20, 200);
    drain("after the resets");
    check_counters("after the resets");
  endtask

  // PARTIAL WRITES
  // A write with any strobe low is refused at every address. Each of the 15
  // such strobes goes to five kinds of target, and the target is read before
  // and after, so a refused write that lands, or lands in some lanes, shows.
  localparam int TARGET_SETTING   = 0;
  localparam int TARGET_COUNTER   = 1;
  localparam int TARGET_PARTITION = 2;
  localparam int TARGET_UNUSED    = 3;
  localparam int TARGET_HIGH      = 4;

  // The loop settings have no effect with the loop disabled, so they can be
  // written freely while records flow.
  localparam logic [11:0] LOOP_SETTINGS [4] = '{R_LOOP_TARGET, R_LOOP_MIN_COUNT, R_LOOP_STEP,
                                                 R_LOOP_INTERVAL};
  localparam string       RESET_NAMES [3]   = '{"axil_rst_n alone", "rst_n alone",
                                                 "both resets"};

  typedef struct {
    logic [3:0] strobe;
    int         kind;
  } strobe_item_t;

  int refused_checked;      // refused writes whose answer and effect were both checked

  function automatic logic [31:0] loop_mask(logic [11:0] address);
    case (address)
      R_LOOP_TARGET:   return 32'hFF;
      R_LOOP_STEP:     return 32'hFFFF;
      R_LOOP_INTERVAL: return 32'hFF_FFFF;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  // The model's value of a loop setting, DOUBLET_COUNT or a partition HOLDOFF.
  function automatic logic [31:0] expected_value(logic [11:0] address);
    case (address)
      R_LOOP_TARGET:    return 32'(model.cfg.loop_target);
      R_LOOP_MIN_COUNT: return model.cfg.loop_min_count;
      R_LOOP_STEP:      return model.cfg.loop_step;
      R_LOOP_INTERVAL:  return model.cfg.loop_interval;
      R_DOUBLET_COUNT:  return 32'(model.doublet_count);
      default:          return 32'(model.cfg.holdoff[address[9:8]]);
    endcase
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    int word;
    if (address >= R_EVENT_COUNT && address <= R_LOOP_REWRITES)
      return 1'b1;
    word = int'(address[7:2]);
    return address >= R_PARTITION && (word == P_CLAMP || (word >= P_RECORD && word < P_LATE + 8));
  endfunction

  // Addresses from 0x800 up alias a loop setting or a partition HOLDOFF in
  // their low bits, which must not change either.
  function automatic logic [11:0] strobe_target(int kind, int pick);
    int beam;
    beam = (pick / 2) % N_BEAMS;
    case (kind)
      TARGET_SETTING:   return LOOP_SETTINGS[pick % 4];
      TARGET_COUNTER:   return R_DOUBLET_COUNT;
      TARGET_PARTITION: return (pick % 2 == 0) ? part_address(beam, P_HOLDOFF) :
                                                 part_address(beam, P_RECORD + (3 * pick) % N_DET);
      TARGET_UNUSED:    return UNUSED_ADDRESSES[pick % 12];
      default:          return 12'h800 | ((pick % 2 == 0) ? LOOP_SETTINGS[(pick / 2) % 4] :
                                                            part_address(beam, P_HOLDOFF));
    endcase
  endfunction

  // Counters may move on with the traffic, but never back.
  task automatic check_untouched(input logic [11:0] address, input logic [31:0] old_value,
                                 input string name);
    logic [31:0] after;
    reg_read(address, after);
    if (is_counter(address))
      check(after >= old_value, name, $sformatf("counter %03h went from %0d to %0d",
                                                 address, old_value, after));
    else
      check(after === old_value, name, $sformatf("%03h read %08h, %08h before the write",
                                                  address, after, old_value));
  endtask

  // The data of the second write is presented while the answer to the first
  // waits with bready low, and its address follows later.
  task automatic overlapped_writes(input logic [11:0] first_address,
                                   input logic [31:0] first_data,
                                   input logic [3:0] first_strobe,
                                   input logic [11:0] second_address,
                                   input logic [31:0] second_data,
                                   input logic [3:0] second_strobe,
                                   output logic [1:0] first_response,
                                   output logic [1:0] second_response,
                                   output bit first_done, output bit second_done);
    bit accepted;
    bit second_accepted;
    int hold;
    int seen;
    first_response  = 2'bxx;
    second_response = 2'bxx;
    first_done      = 1'b0;
    second_done     = 1'b0;
    write_request(first_address, first_data, accepted, first_strobe,
                  int'($urandom_range(2)) - 1);
    if (!accepted)
      return;
    hold = $urandom_range(2, 8);
    fork
      begin
        seen = 0;
        for (int waited = 0; waited < AXIL_TIMEOUT && seen < hold; waited++) begin
          @(posedge axil_clk);
          if (s_axil_bvalid === 1'b1)
            seen++;
        end
        @(negedge clk);
        write_response(first_response, first_done);
      end
      write_request(second_address, second_data, second_accepted, second_strobe, -(hold + 4));
    join
    if (second_accepted)
      write_response(second_response, second_done);
  endtask

  // One refused write, plain, with one channel first, or beside a full-strobe
  // write to another loop setting, before it or after it.
  task automatic strobe_case(input int kind, input logic [3:0] strobe, input int mode);
    logic [11:0] address;
    logic [11:0] seen;
    logic [11:0] partner;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] unused;
    logic [1:0]  response;
    logic [1:0]  partner_response;
    bit          done;
    bit          partner_done;
    string       name;
    address = strobe_target(kind, int'(strobe));
    seen    = address & 12'h7FF;
    partner = LOOP_SETTINGS[int'(strobe) % 4];
    if (partner == seen)
      partner = LOOP_SETTINGS[(int'(strobe) + 1) % 4];
    value = $urandom;
    name  = $sformatf("strobe %h to %03h", strobe, address);
    reg_read(seen, old_value);
    if (is_counter(seen))
      check(old_value != 0, name, "counter still zero before the write");

    case (mode)
      0: bus_access(1'b1, address, ~old_value, unused, response, done, strobe);
      1: bus_access(1'b1, address, ~old_value, unused, response, done, strobe,
                    $urandom_range(1, 4));
      2: bus_access(1'b1, address, ~old_value, unused, response, done, strobe,
                    -int'($urandom_range(1, 4)));
      3: overlapped_writes(address, ~old_value, strobe, partner, value, 4'hF, response,
                           partner_response, done, partner_done);
      default: overlapped_writes(partner, value, 4'hF, address, ~old_value, strobe,
                                 partner_response, response, partner_done, done);
    endcase
    check(done && response === evb_model_pkg::write_response(address, strobe), name,
          $sformatf("answered %0b %0d", done, response));
    check_untouched(seen, old_value, name);
    if (address[11]) begin
      bus_access(1'b0, address, 'x, unused, response, done);
      check(done && response === SLVERR, name, $sformatf("read answered %0d", response));
    end
    if (mode >= 3) begin
      check(partner_done && partner_response === OKAY, name,
            $sformatf("full-strobe write beside it answered %0d", partner_response));
      mirror(partner, value);
      reg_expect(partner, value & loop_mask(partner), {name, ": full-strobe write beside it"});
    end
    if (done)
      refused_checked++;
  endtask

  // Full-strobe writes, some with one channel first, and reads between the
  // refused writes.
  task automatic strobe_filler();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] unused;
    logic [1:0]  response;
    bit          done;
    int          beam;
    beam  = $urandom_range(N_BEAMS - 1);
    value = $urandom;
    case ($urandom_range(7))
      0: begin
        address = LOOP_SETTINGS[$urandom_range(3)];
        bus_access(1'b1, address, value, unused, response, done, 4'hF,
                   int'($urandom_range(8)) - 4);
        check(done && response === OKAY, "full-strobe write",
              $sformatf("write of %03h answered %0d", address, response));
        mirror(address, value);
        reg_expect(address, value & loop_mask(address), "full-strobe write");
      end
      // Records are flowing, so HOLDOFF is only raised. Lowering it can make
      // a record late, which the holdoff run checks with traffic of its own.
      1: begin
        if (model.cfg.holdoff[beam] + 2 <= model.cfg.release_lag[beam] - 8)
          configure(part_address(beam, P_HOLDOFF), model.cfg.holdoff[beam] + 2);
        part_expect(beam, P_HOLDOFF, model.cfg.holdoff[beam], "full-strobe HOLDOFF write");
      end
      2: begin
        address = UNUSED_ADDRESSES[$urandom_range(11)];
        reg_write(address, value);
        reg_expect(address, 32'h0, "full-strobe write to an unused address");
      end
      3: expect_slverr(12'h800 | 12'($urandom));
      4: reg_expect(R_ID, TOP_ID, "ID between refused writes");
      5: part_expect(beam, P_ID, PART_ID, "partition ID between refused writes");
      default: ;
    endcase
  endtask

  // A refused write with a reset asserted delay clk cycles after its
  // handshake. The target keeps its old value under axil_rst_n alone and
  // takes its reset value under rst_n, and DOUBLET_COUNT is never cleared
  // by the write.
  task automatic refused_reset_case(input int kind, input int delay, input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    string       name;
    name = $sformatf("%0s %0d cycles into a refused write to %03h", RESET_NAMES[kind], delay,
                     address);
    if (kind != 0)
      configure(address, (address >= R_PARTITION) ? 40 : $urandom & loop_mask(address));
    data = ~expected_value(address);
    wait_cycles($urandom_range(4, 12));
    write_request(address, data, done, 4'($urandom_range(14)));
    check(done, name, "request not accepted");
    agent_delay     = delay;
    agent_length    = CORE_RESET_MIN;
    agent_both      = (kind == 2);
    agent_axil_only = (kind == 0);
    agent_start     = 1'b1;
    write_response(response, done);
    wait (!agent_start);
    agent_axil_only = 1'b0;
    if (kind == 1)
      check(done, name, "no answer, though the AXI4-Lite side kept running");
    if (done)
      check(response === SLVERR, name, $sformatf("answered %0d", response));
    reg_expect(address, expected_value(address), name);
    if (address != R_DOUBLET_COUNT)
      reg_expect(R_DOUBLET_COUNT, expected_value(R_DOUBLET_COUNT), {name, ": DOUBLET_COUNT"});
    if (done)
      refused_checked++;
  endtask

  // A refused write presented from the first rising axil_clk edge after a
  // reset is released. Both reset tasks release after an even number of
  // clk cycles, so starting with axil_clk high puts the release just before
  // a falling axil_clk edge, and the write is driven before the next rising
  // one.
  task automatic refused_after_reset(input int kind, input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    bit          done;
    string       name;
    strobe = 4'($urandom_range(14));
    name   = $sformatf("strobe %h to %03h after %0s", strobe, address, RESET_NAMES[kind]);
    if (kind != 0)
      configure(address, (address >= R_PARTITION) ? 40 : $urandom & loop_mask(address));
    @(negedge clk);
    while (axil_clk !== 1'b1)
      @(negedge clk);
    if (kind == 0)
      axil_reset(AXIL_RESET_MIN);
    else
      core_reset(CORE_RESET_MIN, kind == 2, 1'b0);
    data = ~expected_value(address);
    write_request(address, data, done, strobe);
    check(done, name, "request not accepted");
    if (done)
      write_response(response, done);
    check(done && response === SLVERR, name, $sformatf("answered %0b %0d", done, response));
    reg_expect(address, expected_value(address), name);
    if (address != R_DOUBLET_COUNT)
      reg_expect(R_DOUBLET_COUNT, expected_value(R_DOUBLET_COUNT), {name, ": DOUBLET_COUNT"});
    if (done)
      refused_checked++;
  endtask

  // Every clk cycle from the handshake of a refused write to its B handshake,
  // for each reset, then a refused write right after each reset. DOUBLET_COUNT
  // still holds the doublets of the traffic until the first core reset.
  task automatic strobe_resets();
    logic [31:0] old_value;
    logic [1:0]  response;
    bit          done;
    longint      start;
    int          span;
    logic [11:0] address;
    bready_delay_max = 0;
    reg_read(R_LOOP_MIN_COUNT, old_value);
    write_request(R_LOOP_MIN_COUNT, ~old_value, done, 4'h7);
    start = cycle;
    if (done)
      write_response(response, done);
    check(done && response === SLVERR, "reset sweep", "first refused write not answered SLVERR");
    check_untouched(R_LOOP_MIN_COUNT, old_value, "reset sweep");
    if (done)
      refused_checked++;
    span = int'(b_cycle - start) + 1;
    $display("strobes: B handshake %0d clk cycles after the write handshake", span - 1);

    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= span; delay++) begin
        address = (delay % 2 == 0) ? LOOP_SETTINGS[(delay / 2) % 4] :
                                     part_address((delay / 2) % N_BEAMS, P_HOLDOFF);
        refused_reset_case(kind, delay, address);
        if (kind == 0)
          refused_reset_case(kind, delay, R_DOUBLET_COUNT);
      end
      refused_after_reset(kind, R_LOOP_MIN_COUNT);
      refused_after_reset(kind, part_address(kind, P_HOLDOFF));
      if (kind == 0)
        refused_after_reset(kind, R_DOUBLET_COUNT);
    end
    bready_delay_max = 1;
  endtask

  task automatic test_strobes();
    strobe_item_t items[$];
    stamp_t       finish;
    resets_setup();

    // doublets first, so that DOUBLET_COUNT has something to lose
    finish = particle_train(ts_now_cur + 24'd48, 1_500, 20, 200);
    wait_until(finish);
    drain("strobes warm-up");
    check_counters("strobes warm-up");
    check(model.doublet_count > 0, "strobes warm-up", "no doublet counted");

    // every pattern at every kind of target, in random order, with records flowing
    for (int pattern = 0; pattern < 15; pattern++)
      for (int kind = TARGET_SETTING; kind <= TARGET_HIGH; kind++)
        items.push_back('{4'(pattern), kind});
    items.shuffle();
    finish = particle_train(ts_now_cur + 24'd48, 1_000, 20, 200);
    foreach (items[i]) begin
      if (ahead_of(finish, ts_now_cur) < 400)
        finish = particle_train(finish, 1_000, 20, 200);
      strobe_filler();
      strobe_case(items[i].kind, items[i].strobe, i % 5);
    end
    wait_until(finish);
    drain("strobes");
    check_counters("strobes");
    check_partition_counters("strobes");
    foreach (LOOP_SETTINGS[i])
      reg_expect(LOOP_SETTINGS[i], expected_value(LOOP_SETTINGS[i]), "loop setting");

    strobe_resets();

    // records flow as before once the resets are over
    resets_setup();
    finish = particle_train(ts_now_cur + 24'd48, 1_000, 20, 200);
    wait_until(finish);
    drain("after the refused writes");
    check_counters("after the refused writes");
    check_partition_counters("after the refused writes");
    $display("FIGURE refused_writes %0d", refused_checked);
  endtask

  // HOLD-OFF LOWERED UNDER LOAD
  // Each step raises one partition's HOLDOFF and then lowers it while all
  // four beams carry records, and reads that partition's late counters after
  // each change. The primary beam fires nothing near a lowering, so a record
  // that may turn late finds no window whether it is late or not, and the
  // list must still be the model's exactly.
  localparam int HOLDOFF_STEPS     = 9;        // per phase, three on each secondary beam
  localparam int HOLDOFF_LEAD      = 400;      // train start to the first change
  localparam int HOLDOFF_SLOT      = 1_000;    // from one change to the next
  localparam int HOLDOFF_WRITE_MAX = 32;       // cycles a partition write may take
  localparam int HOLDOFF_LOWEST    = 16;       // above the bench's offer latency and a burst
  localparam int HOLDOFF_HIGHEST   = 56;       // RELEASE_LAG - 8
  localparam int HOLDOFF_MARGIN    = 4;        // cycles either side of a primary gap
  localparam int HOLDOFF_DROPS [HOLDOFF_STEPS] = '{1, 2, 4, 8, 12, 16, 24, 32, 40};

  typedef struct {
    int     beam;
    int     high;              // HOLDOFF before the change
    int     low;               // HOLDOFF after it
    stamp_t at;                // ts_now when the lowering write starts
  } holdoff_step_t;

  int holdoff_possible;        // records that could turn late, over all steps
  int holdoff_late;            // records counted late

  // No primary record may open a window that a record of a step's range
  // could join, so primary adjusted times within WINDOW cycles before the
  // range, or inside it, are left out. The range allows for the write's
  // span and for one record per detector queued ahead, as particles are at
  // least 10 cycles apart.
  function automatic bit near_change(stamp_t t0, holdoff_step_t steps[$]);
    int primary;
    int first;
    int lowest;
    int highest;
    int transit;
    primary = model.cfg.primary;
    foreach (steps[i]) begin
      first   = ahead_of(t0 + stamp_t'(beam_delay[primary]) + stamp_t'(model.cfg.transit[primary]),
                         steps[i].at);
      transit = int'(model.cfg.transit[steps[i].beam]);
      lowest  = -2 - steps[i].high - 3 - N_DET + transit - model.cfg.window + 1 - HOLDOFF_MARGIN;
      highest = HOLDOFF_WRITE_MAX + 1 - steps[i].low + N_DET + transit + HOLDOFF_MARGIN;
      if (first + jitter >= lowest && first <= highest)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic stamp_t holdoff_train(stamp_t t0, int span, holdoff_step_t steps[$]);
    stamp_t t;
    t = t0;
    while (ahead_of(t, t0) < span) begin
      void'(particle(t, 350, $urandom_range(99) >= 4 && !near_change(t, steps)));
      t += stamp_t'($urandom_range(10, 24));
    end
    return t;
  endfunction

  // The raise may make no record late. The lowering is made at its planned
  // time, which the train has left clear of primary records, and every rise
  // of a late counter must be among the records that could turn late. Each
  // of them is late at the top merge as well, which TOP_LATE_COUNT shows at
  // the end of the phase.
  task automatic holdoff_step(input holdoff_step_t step, input string phase);
    stamp_t      first_now;
    stamp_t      last_now;
    int          possible;
    int          rise;
    int          late;
    logic [31:0] count;
    string       name;
    name = $sformatf("%0s, beam %0d HOLDOFF %0d to %0d", phase, step.beam, step.high, step.low);
    configure(part_address(step.beam, P_HOLDOFF), step.high);
    for (int d = 0; d < N_DET; d++)
      part_expect(step.beam, P_LATE + d, 32'(model.late_count[step.beam][d]),
                  $sformatf("%0s: LATE_COUNT[%0d] after the raise", name, d));
    check(ahead_of(step.at, ts_now_cur) > 0, name, "step reached after its planned time");
    wait_until(step.at);

    // The partition's copy of ts_now lags by a cycle, and the write takes
    // effect before its answer.
    first_now = ts_now_cur - 24'd2;
    unsure_marks.push_back('{cycle, step.beam});
    configure(part_address(step.beam, P_HOLDOFF), step.low);
    last_now = ts_now_cur + 24'd1;
    unsure_marks.push_back('{cycle, step.beam});
    check(ahead_of(last_now, first_now) <= HOLDOFF_WRITE_MAX, name,
          $sformatf("write answered after %0d cycles", ahead_of(last_now, first_now)));
    possible = model.lower_holdoff(step.beam, step.high, step.low, first_now, last_now, N_DET);

    // every record of the range leaves the merge within a few cycles of the change
    wait_until(last_now + 24'd64);
    late = 0;
    for (int d = 0; d < N_DET; d++) begin
      reg_read(part_address(step.beam, P_LATE + d), count);
      rise = int'(count) - int'(model.late_count[step.beam][d]);
      check(rise >= 0 && rise <= model.late_possible[step.beam][d], name,
            $sformatf("LATE_COUNT[%0d] rose by %0d, and %0d records could turn late", d, rise,
                      model.late_possible[step.beam][d]));
      model.late_count[step.beam][d] = count;
      late += rise;
    end
    model.top_late_count += late;
    holdoff_possible += possible;
    holdoff_late     += late;
    $display("holdoff: %0s: %0d records could turn late, %0d did", name, possible, late);
  endtask

  // Nine steps on the three secondary beams, with drops from 1 to 40 cycles
  // in random order.
  task automatic holdoff_phase(input int primary);
    holdoff_step_t steps[$];
    holdoff_step_t step;
    int            drops[$];
    int            level [N_BEAMS];
    stamp_t        start;
    stamp_t        finish;
    string         phase;
    phase = $sformatf("holdoff, primary beam %0d", primary);
    configure(R_CTRL, primary);
    wait_clear_pass(phase);

    foreach (HOLDOFF_DROPS[i])
      drops.push_back(HOLDOFF_DROPS[i]);
    drops.shuffle();
    for (int b = 0; b < N_BEAMS; b++)
      level[b] = model.cfg.holdoff[b];
    start = ts_now_cur + 24'd48;
    for (int s = 0; s < HOLDOFF_STEPS; s++) begin
      step.beam = (primary + 1 + s % 3) % N_BEAMS;
      step.high = $urandom_range(HOLDOFF_HIGHEST,
                                 (level[step.beam] > HOLDOFF_LOWEST + drops[s]) ?
                                 level[step.beam] : HOLDOFF_LOWEST + drops[s]);
      step.low  = step.high - drops[s];
      step.at   = start + stamp_t'(HOLDOFF_LEAD + s * HOLDOFF_SLOT);
      level[step.beam] = step.low;
      steps.push_back(step);
    end
    finish = holdoff_train(start, HOLDOFF_LEAD + HOLDOFF_STEPS * HOLDOFF_SLOT, steps);

    foreach (steps[s])
      holdoff_step(steps[s], phase);
    wait_until(finish);
    drain(phase);
    check_counters(phase);
    check_partition_counters(phase);
  endtask

  task automatic test_holdoff();
    configure(R_WINDOW, 24);
    configure(R_GUARD, 3);
    beam_delay = '{0, 4, 8, 12};
    set_transit(12, 8, 4, 0);
    set_fine_offsets(15);
    jitter = 3;
    wait_clear_pass("holdoff");
    holdoff_phase(0);
    holdoff_phase(3);
    $display("holdoff: %0d records could turn late in %0d steps, %0d were counted late",
             holdoff_possible, 2 * HOLDOFF_STEPS, holdoff_late);
    check(holdoff_possible > 0, "holdoff", "no record near any change");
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

  // TOP OF THE COUNT RANGE
  // Bins start near the top of their range, preset through the SRAM model,
  // and each takes two updates in back-to-back cycles, so that the second
  // write is built from the first one's base. The counts carry into every
  // bit, or stop at a clear nibble below an all-ones run, in both alignments
  // of the increment (the base and its bits 31:1). Counts at 2^32 - 1 stay.
  localparam int          RANGE_BINS_PER_EVENT = 4;
  localparam logic [31:0] NIBBLE               = 32'hF;

  logic [31:0] range_counts[$];

  function automatic void make_range_counts();
    logic [31:0] ones;
    range_counts.delete();
    for (int m = 1; m <= 32; m++) begin
      ones = (m == 32) ? 32'hFFFF_FFFF : (32'd1 << m) - 32'd1;
      range_counts.push_back(ones - 32'd1);
      range_counts.push_back(ones);
    end
    for (int g = 2; g < 8; g++)
      for (int j = 0; j < g - 1; j++) begin
        range_counts.push_back(((32'd1 << (4 * g)) - 32'd1) & ~(NIBBLE << (4 * j)));
        range_counts.push_back(((32'd1 << (4 * g + 1)) - 32'd2) & ~(NIBBLE << (4 * j + 1)));
      end
    range_counts.push_back(32'hFFFF_FFFD);
  endfunction

  function automatic logic [31:0] count_after(logic [31:0] count, int updates);
    longint unsigned sum;
    sum = longint'(count) + longint'(updates);
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  // Bin d of every histogram is written with count, in the SRAM and the model.
  function automatic void preset_bin(int bin, logic [31:0] count);
    for (int i = 0; i < 3; i++) begin
      sram_pins_pkg::presets.push_back('{i, bin, count});
      model.hist[i][bin] = count;
    end
  endfunction

  // The checkers take the list as the round changes, so it is kept until the
  // next clock edge.
  task automatic apply_presets();
    sram_pins_pkg::preset_round++;
    @(negedge clk);
    sram_pins_pkg::presets.delete();
  endtask

  // Two records of each secondary beam at every bin, one primary record
  // opening the window.
  function automatic void range_event(stamp_t t, int first_bin, int bin_count);
    void'(offer(0, first_bin % N_DET, t));
    for (int k = 0; k < bin_count; k++)
      for (int b = 1; b < N_BEAMS; b++)
        for (int j = 0; j < 2; j++)
          void'(offer(b, 2 * k + j, t + stamp_t'(first_bin + k)));
  endfunction

  task automatic loop_count_range();
    stamp_t      t;
    logic [31:0] expected [3][256];
    int          writes [3][256];
    string       name;
    name = "count range";
    if (sram_pins_pkg::dp_checkers == 0) begin
      $display("%0s: skipped, no checker on the histogram SRAMs to preset their bins", name);
      return;
    end
    make_range_counts();

    // written values, seen at the SRAM pins with the loop off
    configure(R_CTRL, 32'h0);
    configure(R_WINDOW, 8'(range_counts.size() + 8));
    foreach (range_counts[k])
      preset_bin(k + 1, range_counts[k]);
    apply_presets();
    for (int i = 0; i < 3; i++)
      for (int bin = 0; bin < 256; bin++) begin
        expected[i][bin] = 32'(model.hist[i][bin]);
        writes[i][bin]   = 0;
      end
    sram_pins_pkg::captured.delete();
    sram_pins_pkg::capture = 1'b1;
    t = ts_now_cur + 24'd40;
    for (int k = 0; k < range_counts.size(); k += RANGE_BINS_PER_EVENT) begin
      range_event(t, k + 1, (range_counts.size() - k < RANGE_BINS_PER_EVENT) ?
                            range_counts.size() - k : RANGE_BINS_PER_EVENT);
      t += stamp_t'(model.cfg.window + 24);
    end
    drain(name);
    sram_pins_pkg::capture = 1'b0;
    foreach (sram_pins_pkg::captured[n]) begin
      sram_pins_pkg::bin_value_t w;
      w = sram_pins_pkg::captured[n];
      if (w.hist < 0 || w.hist > 2) begin
        fail($sformatf("%0s: write to an SRAM of no histogram", name));
        continue;
      end
      expected[w.hist][w.bin] = count_after(expected[w.hist][w.bin], 1);
      writes[w.hist][w.bin]++;
      check(w.value === expected[w.hist][w.bin], name,
            $sformatf("histogram %0d bin %0d written %08h, expected %08h", w.hist, w.bin, w.value,
                      expected[w.hist][w.bin]));
    end
    foreach (range_counts[k])
      for (int i = 0; i < 3; i++) begin
        check(writes[i][k + 1] == 2, name, $sformatf("histogram %0d bin %0d written %0d times",
                                                     i, k + 1, writes[i][k + 1]));
        check(model.hist[i][k + 1] == count_after(range_counts[k], 2), name,
              $sformatf("model histogram %0d bin %0d", i, k + 1));
      end
    foreach (range_counts[k])
      preset_bin(k + 1, 32'd0);
    apply_presets();

    // the peak: a bin one count above the result of a carry into bits
    // 31:28 past a clear nibble stays the peak
    configure(R_WINDOW, 64);
    configure(R_LOOP_MIN_COUNT, 32'hFFFF_FFFF);
    preset_bin(8, 32'h1FFF_FE21);
    preset_bin(9, 32'h1FFF_FE1E);
    apply_presets();
    configure(R_CTRL, 32'h100);
    range_event(ts_now_cur + 24'd40, 9, 1);
    drain(name);
    wait_scans(name);
    for (int i = 0; i < 3; i++) begin
      check(model.peak_bin(i) == 8, name, "model peak");
      reg_expect(R_PEAK + 12'(4 * i), model.peak_word(i), $sformatf("%0s: PEAK[%0d]", name, i));
    end
    model.clear_histograms();
    configure(R_LOOP_MIN_COUNT, 1_000);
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

  // LOOP AGAINST A HOST WRITE
  // Each run starts from a core reset. Beam 2 gives eight records at d = 5 in
  // windows of beam 1, 20 cycles apart so that all eight reach the histogram
  // within the interval, and the scan rewrites its offset from 1000 to 997.
  // A host write of a fresh value is accepted a given number of clk cycles
  // after the first primary stamp, and the runs step it across the rewrite,
  // one axil_clk cycle at a time on each clk phase.
  localparam int RACE_PRIMARY = 1;
  localparam int RACE_BEAM    = 2;
  localparam int RACE_OFFSET  = 1000;
  localparam int RACE_BEFORE  = 40;        // clk cycles swept before the rewrite shows
  localparam int RACE_AFTER   = 24;
  localparam int RACE_TAIL    = 120;       // from the last write to the reads

  // Without a write (lead < 0) the run polls the offset and returns the
  // cycle at which the rewrite was first read.
  task automatic race_run(input int parity, input int lead, input logic [31:0] value,
                          input longint finish, output logic [31:0] top_value,
                          output logic [31:0] part_value, output logic [31:0] rewrites,
                          output longint seen_at);
    stamp_t     t;
    longint     first;
    bit         done;
    logic [1:0] response;
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    loop_rewrites = 0;
    repeat (6) @(posedge clk);
    configure(R_LOOP_INTERVAL, 200);
    configure(R_LOOP_MIN_COUNT, 1);
    configure(R_LOOP_TARGET, 0);
    configure(R_LOOP_STEP, 3);
    configure(R_TRANSIT + 12'(4 * RACE_BEAM), RACE_OFFSET);
    configure(R_CTRL, 32'h100 | RACE_PRIMARY);
    wait_clear_pass("loop race");

    // beam 2 is stamped a transit offset before the primary beam
    t = ts_now_cur + 24'(RACE_OFFSET + 40 + parity);
    for (int k = 0; k < 8; k++) begin
      void'(offer(RACE_PRIMARY, 0, t + 24'(20 * k)));
      void'(offer(RACE_BEAM, 3, t + 24'(20 * k + 5 - RACE_OFFSET)));
    end
    wait_until(t);
    first   = cycle;
    seen_at = -1;
    if (lead >= 0) begin
      while (cycle < first + lead - 2)
        @(posedge clk);
      write_request(R_TRANSIT + 12'(4 * RACE_BEAM), value, done);
      seen_at = aw_taken_cycle - first;
      if (done)
        write_response(response, done);
      check(done && response === OKAY, "loop race", "host write not answered OKAY");
    end else begin
      do begin
        reg_read(R_TRANSIT + 12'(4 * RACE_BEAM), top_value);
      end while (top_value == RACE_OFFSET && cycle < first + 4_000);
      seen_at = ar_taken_cycle - first;
    end
    while (cycle < first + finish)
      @(posedge clk);
    reg_read(R_TRANSIT + 12'(4 * RACE_BEAM), top_value);
    reg_read(part_address(RACE_BEAM, P_TRANSIT), part_value);
    reg_read(R_LOOP_REWRITES, rewrites);
    discard_events("loop race");
  endtask

  task automatic loop_host_race();
    logic [31:0] top_value;
    logic [31:0] part_value;
    logic [31:0] rewrites;
    logic [31:0] value;
    longint      seen_at;
    longint      shown;
    int          lead;
    int          early;
    int          late;
    int          changes;
    bit          previous;
    string       name;
    bit          rewritten[$];

    race_run(0, -1, 0, 4_000, top_value, part_value, rewrites, shown);
    check(top_value == RACE_OFFSET - 3 && part_value == RACE_OFFSET - 3 && rewrites == 1,
          "loop race", $sformatf("rewrite alone gave %0d, partition %0d, LOOP_REWRITES %0d",
                                 top_value, part_value, rewrites));
    $display("loop race: the rewrite is read %0d cycles after the first record", shown);

    for (int j = 0; j < RACE_BEFORE + RACE_AFTER; j++) begin
      value = 32'(2_000 + 13 * j);
      lead  = int'(shown) - RACE_BEFORE + 2 * (j / 2);
      race_run(j % 2, lead, value, shown + RACE_AFTER + RACE_TAIL, top_value, part_value,
               rewrites, seen_at);
      name = $sformatf("loop race: host write of %0d accepted %0d cycles after the first record",
                       value, seen_at);
      check(top_value == value || top_value == value - 3, name,
            $sformatf("TRANSIT_OFFSET[%0d] reads %0d", RACE_BEAM, top_value));
      check(part_value == top_value, name,
            $sformatf("partition TRANSIT_OFFSET %0d, top %0d", part_value, top_value));
      check(rewrites == 1, name, $sformatf("LOOP_REWRITES %0d", rewrites));
      rewritten.push_back(top_value == value - 3);
    end

    // one change-over from the rewritten value to the host value on each phase
    for (int phase = 0; phase < 2; phase++) begin
      early    = 0;
      late     = 0;
      changes  = 0;
      previous = 1'b1;
      foreach (rewritten[i])
        if (i % 2 == phase) begin
          if (rewritten[i] != previous)
            changes++;
          previous = rewritten[i];
          if (rewritten[i])
            early++;
          else
            late++;
        end
      check(changes == 1 && early >= 4 && late >= 4, "loop race",
            $sformatf("phase %0d: %0d writes rewritten, %0d kept, %0d change-overs", phase,
                      early, late, changes));
      $display("loop race phase %0d: %0d writes rewritten, %0d kept", phase, early, late);
    end
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, 1'b0);
    loop_rewrites = 0;
    repeat (6) @(posedge clk);
  endtask

  task automatic test_loop();
    loop_first_scan();
    loop_high_count();
    loop_count_range();
    loop_disabled();
    loop_rewrite();
    loop_refusal();
    check_counters("loop");
    loop_step_response();
    reg_write(R_LOOP_REWRITES, $urandom);
    reg_expect(R_LOOP_REWRITES, 32'h0, "LOOP_REWRITES after the clearing write");
    loop_host_race();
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
    reset_acted          = 1'b0;
    core_pin_last        = 1'b0;
    core_pin_before      = 1'b0;
    axil_pin_last        = 1'b0;
    axil_pin_before      = 1'b0;
    core_release_cycle   = 0;
    core_high_cycle      = 0;
    core_axil_cycle      = 0;
    in_core_reset        = 1'b1;
    core_reset_edges     = 0;
    core_reset_near      = 1'b0;
    axil_edge_core_reset = 1'b1;
    ready_reset_edges    = 0;
    in_axil_reset        = 1'b1;
    bist_run           = 1'b0;
    bist_done_seen     = 1'b0;
    for (int i = 0; i < 32; i++) begin
      det_offering[i]    = 1'b0;
      det_has_last[i]    = 1'b0;
      det_last_ts[i]     = '0;
      det_taken_cycle[i] = -1;
      det_queue[i].delete();
    end
    for (int b = 0; b < N_BEAMS; b++) begin
      beam_quiet_from[b] = 0;
      part_busy[b]       = 1'b0;
    end
    list_quiet_from  = 0;
    last_adjusted    = '0;
    have_adjusted    = 1'b0;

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

    writes_pending   = 0;
    reads_pending    = 0;
    aw_taken_cycle   = 0;
    ar_taken_cycle   = 0;
    b_valid_from     = -1;
    r_valid_from     = -1;
    b_answers        = 0;
    r_answers        = 0;
    axil_rise_time   = 0;
    r_cycle          = 0;
    b_cycle          = 0;
    bus_start        = 1'b0;
    bus_strobe       = 4'hF;
    bus_lead         = 0;
    agent_start      = 1'b0;
    agent_axil_only  = 1'b0;
    agent_keep       = -1;
    watching         = 1'b0;
    watch_after      = 1'b0;
    refused_checked  = 0;
    holdoff_possible = 0;
    holdoff_late     = 0;
    test_index       = -1;
    test_done        = 1'b0;

    sram_pins_pkg::armed        = 1'b0;
    sram_pins_pkg::list_writes  = 0;
    sram_pins_pkg::capture      = 1'b0;
    sram_pins_pkg::preset_round = 0;
    sram_pins_pkg::presets.delete();
    sram_pins_pkg::captured.delete();
    bench_defaults();
  endfunction

  // Settings of the bench's own that tests change
  function automatic void bench_defaults();
    active_beams = 4'b1111;
    jitter       = 1;
    for (int b = 0; b < N_BEAMS; b++)
      beam_delay[b] = 0;
    ready_permille       = 1000;
    ready_hold_low       = 1'b0;
    ready_burst_permille = 0;
    ready_burst_max      = 0;
    ready_burst_left     = 0;
    rready_delay_max     = 1;
    bready_delay_max     = 1;
    loop_rewrites        = 0;
  endfunction

  // The bench starts in test mode, where the reset synchronizers pass their
  // input straight through, with both resets inactive. The resets assert and
  // test mode ends before the first clock edge, so every reset net falls once,
  // clock-gated registers and the partitions included, while no edge finds the
  // unknown start state out of reset.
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
    sram_pins_pkg::armed = 1'b1;
    $display("checkers bound: %0s", sram_pins_pkg::attached());
    for (int b = 0; b < N_BEAMS; b++)
      beam_quiet_from[b] = cycle + 16;
  endtask

  // A later test of a list starts from both resets and the bench's own
  // settings, as the first one does after power-on.
  task automatic restart_test();
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b1, 1'b0);
    bench_defaults();
    repeat (6) @(posedge clk);
  endtask

  // Each test runs in a process of its own, which keeps every process's
  // code a manageable size for the compiler. A run takes one test or a list
  // of them, such as +test=registers,strobes, which run in that order.
  localparam string TESTS [13] = '{"workload", "idle", "onebeam", "stall", "cases", "timejump",
                                   "registers", "resets", "loop", "bist", "bist_done",
                                   "strobes", "holdoff"};

  initial begin
    string test_list;
    string names[$];
    int    from;
    int    index;
    init_bench();
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    model = new();
    restart_trace();
    power_on();

    // a test process runs once, so a name may not come twice
    foreach (names[n]) begin
      if (n > 0)
        restart_test();
      test_name = names[n];
      index     = -1;
      foreach (TESTS[i])
        if (names[n] == TESTS[i])
          index = i;
      for (int m = 0; m < n; m++)
        if (names[m] == names[n])
          index = -1;
      if (index < 0) begin
        fail($sformatf("unknown or repeated test %0s", names[n]));
        break;
      end
      test_done  = 1'b0;
      test_index = index;
      wait (test_done);
    end
    test_name = test_list;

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
  initial begin @(posedge clk); wait (test_index == 11); test_strobes();  test_done = 1'b1; end
  initial begin @(posedge clk); wait (test_index == 12); test_holdoff();  test_done = 1'b1; end

endmodule
