`timescale 1ns/1ps

interface beam_bus;
  logic         root_clk;       // the top's clock ahead of the partition's root gate
  logic         clk;
  logic         rst_n;
  logic [7:0]   det_valid;
  logic [7:0]   det_ready;
  logic [511:0] det_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [23:0]  ts_now;
  logic [15:0]  transit_offset;
  logic         transit_load;
  logic         busy;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  real          period_ns;
  bit           clock_enable = 1'b1;

  // DUT INPUTS
  // Every input reaches the DUT through a copy made on commit. A write through
  // the virtual interface alone did not always wake the clock-gate latches.
  logic         rst_n_pin;
  logic [7:0]   det_valid_pin;
  logic [511:0] det_data_pin;
  logic         rec_ready_pin;
  logic         cfg_req_pin;
  logic         cfg_we_pin;
  logic [5:0]   cfg_addr_pin;
  logic [31:0]  cfg_wdata_pin;
  logic [23:0]  ts_now_pin;
  logic [15:0]  transit_offset_pin;
  logic         transit_load_pin;
  logic         test_mode_pin;
  logic         scan_en_pin;
  logic [7:0]   scan_in_pin;
  logic         mbist_mode_pin;

  event         commit;

  always @(commit) begin
    rst_n_pin = rst_n;
    det_valid_pin = det_valid;
    det_data_pin = det_data;
    rec_ready_pin = rec_ready;
    cfg_req_pin = cfg_req;
    cfg_we_pin = cfg_we;
    cfg_addr_pin = cfg_addr;
    cfg_wdata_pin = cfg_wdata;
    ts_now_pin = ts_now;
    transit_offset_pin = transit_offset;
    transit_load_pin = transit_load;
    test_mode_pin = test_mode;
    scan_en_pin = scan_en;
    scan_in_pin = scan_in;
    mbist_mode_pin = mbist_mode;
  end
endinterface

package tb_evb_beam_env_pkg;
  import beam_model_pkg::*;

  // BENCH LIMITS
  localparam int LATENCY_MAX     = 2;         // due sample to rec_valid
  localparam int BUBBLE_MAX      = 2;         // empty cycles between due records
  localparam int PIPE_MAX        = 16;        // merge exit to rec_valid
  localparam int IDLE_SLACK      = 4;
  localparam int CFG_TIMEOUT     = 64;
  localparam int ERROR_LIMIT     = 20;
  localparam int BIST_TIMEOUT    = 80_000;
  localparam int BIST_MIN_CYCLES = 10 * 512 * 2;    // march C- on two 512-word banks, one at a time
  localparam int BIST_DONE_CYCLES = 10_245;          // specified test time, in cycles from the first edge with rst_n high
  localparam real RESET_DELAY    = 0.1;       // of a period, from the top's clk edge to a move of rst_n
  localparam int JUMP_MARGIN     = 24;        // clk cycles over a record's normal release
  localparam int JUMP_WAIT_MAX   = 16;        // det_valid high with det_ready low, over a lone record's hold-off
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_RANGE = 2;

  class beam_env;

    virtual beam_bus bus;

    // BENCH STATE
    beam_model  model;
    string      test_name;
    longint     sample;
    int         errors;

    bit         reset_seen;
    bit         edge_in_reset;        // rst_n is low at this edge
    bit         prev_in_reset;        // and was at the edge before
    int         reset_age;
    bit         bist_active;
    bit         bist_done_seen;
    longint     release_sample;       // first edge with rst_n high

    // detector side
    typedef struct {
      int        det;
      bit [63:0] data;
      ts_t       offer_at;
    } offer_t;

    bit [63:0]  det_queue [N_DET][$];
    bit         det_taken [N_DET];
    longint     acc_total [N_DET];
    offer_t     offers[$];

    bit         gen_on;
    int         gen_permille [N_DET];
    int         gen_jitter;
    ts_t        gen_last [N_DET];
    longint     gen_older [N_DET];      // sample of the last record but one
    longint     gen_newer [N_DET];

    // record side
    int         ready_permille;
    bit         rec_shown;
    bit [63:0]  rec_shown_data;
    beam_record shown_rec;
    longint     last_transfer;
    bit         have_last_out;
    ts_t        last_out_time;
    int         latency0;
    longint     taken_count;

    // transit strobe
    bit         load_pending;
    bit [15:0]  load_value;

    // register bus
    bit         cfg_pending;
    bit         cfg_is_write;
    int         cfg_pending_addr;
    bit [31:0]  cfg_pending_wdata;
    int         cfg_mode;
    bit         cfg_done;
    bit [31:0]  cfg_result;
    bit [31:0]  last_read_rdata;      // a write answer repeats it
    longint     cfg_first_sample;
    bit [31:0]  cfg_snapshots[$];
    bit         ack_prev;

    // busy history
    int         held_prev1;
    int         held_prev2;
    bit         valid_prev;
    bit         req_prev1;
    bit         req_prev2;
    bit         req_prev3;
    bit         ack_prev2;
    bit         bist_run_prev1;
    bit         bist_run_prev2;
    int         idle_run;

    // time-base restarts, judged apart from the model
    typedef struct {
      ts_t    adjusted;
      longint due_by;
      bit     after;
      bit     released;
    } jump_record_t;

    jump_record_t jump_records[longint];
    bit         jump_on;
    bit         jump_after;           // records now accepted were stamped after the restart
    int         jump_wait [N_DET];
    int         jump_wait_max;
    int         jump_slow;
    int         jump_moved;
    int         jump_unknown;
    longint     jump_worst;

    // acceptance trace for a counter clear
    bit         trace_on;
    int         trace_det;
    longint     trace[$];

    // REPORTING
    function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("ERROR [%0s] sample %0d ts_now %06h: %0s", test_name, sample, bus.ts_now, message);
      if (errors == ERROR_LIMIT) begin
        $display("error limit reached");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function longint max2(longint a, longint b);
      return a > b ? a : b;
    endfunction

    function bit [63:0] make_record(ts_t time_value);
      bit [63:0] data;
      data = {$urandom, $urandom};
      data[63:40] = time_value;
      return data;
    endfunction

    // MONITOR
    function void on_edge();
      ts_t now;
      int  held_now;
      bit  active;
      bit  bist_running;

      sample++;
      now = bus.ts_now;

      // The edges in reset are those at which rst_n is low, in test mode too.
      prev_in_reset = edge_in_reset;
      edge_in_reset = bus.rst_n !== 1'b1;
      if (model == null || !reset_seen)
        return;

      if (edge_in_reset) begin
        reset_age = 0;
        bist_active = bus.mbist_mode;
        bist_done_seen = 1'b0;
      end else if (reset_age < 1000) begin
        reset_age++;
      end
      if (reset_age == 1)
        release_sample = sample;

      if ($isunknown({bus.det_ready, bus.rec_valid, bus.cfg_ack, bus.busy, bus.mbist_done, bus.mbist_fail}))
        fail($sformatf("control output unknown: det_ready %b rec_valid %b cfg_ack %b busy %b mbist_done %b mbist_fail %b",
                       bus.det_ready, bus.rec_valid, bus.cfg_ack, bus.busy, bus.mbist_done, bus.mbist_fail));

      // BIST TEST TIME
      if (!edge_in_reset && bist_active) begin
        if (sample - release_sample < BIST_DONE_CYCLES && bus.mbist_done === 1'b1)
          fail($sformatf("mbist_done high %0d cycles after rst_n released, the test time is %0d",
                         sample - release_sample, BIST_DONE_CYCLES));
        if (sample - release_sample == BIST_DONE_CYCLES && bus.mbist_done !== 1'b1)
          fail($sformatf("mbist_done still low at the test time of %0d cycles", BIST_DONE_CYCLES));
      end

      // RESET
      // Registers took their reset values as rst_n fell, and show them up to
      // the first edge after the last edge in reset. A record on offer may
      // vanish with the fall, and the bench drops its model there.
      if (edge_in_reset || prev_in_reset) begin
        if (bus.det_ready !== 8'h00)
          fail($sformatf("det_ready %02h during reset", bus.det_ready));
        if (bus.rec_valid !== 1'b0)
          fail("rec_valid high during reset");
        if (bus.cfg_ack !== 1'b0)
          fail("cfg_ack high during reset");
        last_read_rdata = '0;
        if (bus.busy !== 1'b1)
          fail("busy low during reset");
        if (bus.mbist_done !== 1'b0 || bus.mbist_fail !== 1'b0)
          fail("mbist_done or mbist_fail high during reset");
        rec_shown = 1'b0;
        ack_prev = 1'b0;
        ack_prev2 = 1'b0;
        held_prev1 = 0;
        held_prev2 = 0;
        valid_prev = 1'b0;
        req_prev1 = 1'b0;
        req_prev2 = 1'b0;
        req_prev3 = 1'b0;
        bist_run_prev1 = 1'b0;
        bist_run_prev2 = 1'b0;
        idle_run = 0;
        return;
      end

      // BIST OUTPUTS
      if (bus.mbist_fail !== 1'b0)
        fail("mbist_fail high");
      if (!bist_active && bus.mbist_done !== 1'b0)
        fail("mbist_done high without a BIST run");
      if (bist_active && bist_done_seen && bus.mbist_done !== 1'b1)
        fail("mbist_done fell before the next reset");
      if (bist_active && bus.mbist_done === 1'b1 && !bist_done_seen) begin
        bist_done_seen = 1'b1;
        $display("[%0s] mbist_done rose %0d cycles after rst_n released", test_name, sample - release_sample);
        if (sample - release_sample < BIST_MIN_CYCLES)
          fail($sformatf("mbist_done rose %0d cycles after reset, a march C- of both banks needs %0d",
                         sample - release_sample, BIST_MIN_CYCLES));
      end
      if (bus.mbist_mode === 1'b1 && (bus.det_ready !== 8'h00 || bus.rec_valid !== 1'b0))
        fail("det_ready or rec_valid high while mbist_mode is high");
      if (bus.busy === 1'b0 && bus.det_ready !== 8'h00)
        fail($sformatf("det_ready %02h while busy is low", bus.det_ready));

      if (jump_on)
        jump_watch(now);

      // RECORD OUTPUT
      model.mark_due(now, sample);
      if (bus.rec_valid === 1'b1) begin
        if ($isunknown(bus.rec_data))
          fail("rec_data unknown while rec_valid is high");
        if (!rec_shown) begin
          rec_shown = 1'b1;
          rec_shown_data = bus.rec_data;
          record_appeared(now);
        end else if (bus.rec_data !== rec_shown_data) begin
          fail($sformatf("rec_data changed from %016h to %016h while waiting for rec_ready", rec_shown_data, bus.rec_data));
        end
        if (bus.rec_ready === 1'b1)
          record_taken(now);
      end else if (rec_shown) begin
        fail($sformatf("rec_valid fell before record %016h was taken", rec_shown_data));
        rec_shown = 1'b0;
      end

      // DETECTOR INPUTS
      for (int d = 0; d < N_DET; d++) begin
        if (bus.det_valid[d] === 1'b1 && bus.det_ready[d] === 1'b1) begin
          note_order_open(model.accept(d, bus.det_data[64*d +: 64], now, sample), now);
          det_taken[d] = 1'b1;
          acc_total[d]++;
        end
      end

      if (bus.transit_load === 1'b1)
        model.load_transit(bus.transit_offset);

      model.step(now, sample);

      // REGISTER BUS
      if (bus.cfg_ack === 1'b1) begin
        if (ack_prev)
          fail("cfg_ack high for two cycles");
        if (!cfg_pending) begin
          fail("cfg_ack without a request");
        end else begin
          if (sample <= cfg_first_sample)
            fail("cfg_ack in the cycle in which the request was raised");
          if ($isunknown(bus.cfg_rdata))
            fail("cfg_rdata unknown with cfg_ack");
          cfg_result = bus.cfg_rdata;
          cfg_done = 1'b1;
          cfg_pending = 1'b0;
          if (cfg_is_write) begin
            if (bus.cfg_rdata !== last_read_rdata)
              fail($sformatf("cfg_rdata %08h on a write answer, last read answer %08h", bus.cfg_rdata, last_read_rdata));
            model.write(cfg_pending_addr, cfg_pending_wdata);
          end else begin
            last_read_rdata = bus.cfg_rdata;
            check_read_value();
          end
        end
      end else if (cfg_pending) begin
        cfg_snapshots.push_back(model.read(cfg_pending_addr, bus.mbist_done, bus.mbist_fail));
      end

      if (trace_on)
        trace.push_back(acc_total[trace_det]);

      // BUSY
      held_now = model.held();
      bist_running = bist_active && bus.mbist_done !== 1'b1;
      if (valid_prev && bus.busy !== 1'b1)
        fail("busy low in the cycle after det_valid was high");
      if (held_prev2 > 0 && held_prev1 > 0 && bus.busy !== 1'b1)
        fail($sformatf("busy low while %0d records are held", held_prev1));
      if (req_prev1 && req_prev2 && req_prev3 && !ack_prev && !ack_prev2 && bus.busy !== 1'b1)
        fail("busy low while a register request is served");
      if (bist_run_prev1 && bist_run_prev2 && bus.busy !== 1'b1)
        fail("busy low while BIST runs");

      active = |bus.det_valid || bus.cfg_req === 1'b1 || bus.transit_load === 1'b1 || held_now > 0 ||
               bus.rec_valid === 1'b1 || bist_running || cfg_pending;
      idle_run = active ? 0 : idle_run + 1;
      if (idle_run > IDLE_SLACK && bus.busy !== 1'b0)
        fail("busy high while the partition is idle");

      ack_prev2 = ack_prev;
      ack_prev = bus.cfg_ack === 1'b1;
      held_prev2 = held_prev1;
      held_prev1 = held_now;
      valid_prev = |bus.det_valid;
      req_prev3 = req_prev2;
      req_prev2 = req_prev1;
      req_prev1 = bus.cfg_req === 1'b1;
      bist_run_prev2 = bist_run_prev1;
      bist_run_prev1 = bist_running;
    endfunction

    // RESTART WATCH
    // Every record accepted while the watch is on must leave within the lag,
    // offsets and a margin of its acceptance, and one stamped after the
    // restart with its own adjusted time.
    function longint jump_key(int det, bit [63:0] data);
      return {longint'(det), 35'(data[34:0])};
    endfunction

    function void jump_watch(ts_t now);
      jump_record_t entry;
      longint       key;
      for (int d = 0; d < N_DET; d++) begin
        if (bus.det_valid[d] === 1'b1 && bus.det_ready[d] === 1'b1) begin
          entry.adjusted = rec_time(bus.det_data[64*d +: 64]) + ts_t'(model.fine_offset[d]) +
                           ts_t'(model.transit_offset);
          entry.due_by   = sample + longint'(model.fine_offset[d]) + longint'(model.transit_offset) +
                           longint'(model.release_lag) + JUMP_MARGIN;
          entry.after    = jump_after;
          entry.released = 1'b0;
          jump_records[jump_key(d, bus.det_data[64*d +: 64])] = entry;
        end
        if (bus.det_valid[d] === 1'b1 && bus.det_ready[d] !== 1'b1) begin
          jump_wait[d]++;
          if (jump_wait[d] > jump_wait_max)
            jump_wait_max = jump_wait[d];
        end else begin
          jump_wait[d] = 0;
        end
      end
      if (bus.rec_valid === 1'b1 && bus.rec_ready === 1'b1) begin
        key = jump_key(int'(bus.rec_data[37:35]), bus.rec_data);
        if (!jump_records.exists(key)) begin
          jump_unknown++;
        end else begin
          if (jump_records[key].after && rec_time(bus.rec_data) != jump_records[key].adjusted) begin
            if (jump_moved == 0)
              fail($sformatf("record %016h stamped after the restart released at %06h, its adjusted time is %06h",
                             bus.rec_data, rec_time(bus.rec_data), jump_records[key].adjusted));
            jump_moved++;
          end
          if (sample > jump_records[key].due_by) begin
            if (jump_slow == 0)
              fail($sformatf("record %016h released %0d cycles after its bound", bus.rec_data,
                             sample - jump_records[key].due_by));
            jump_slow++;
            if (sample - jump_records[key].due_by > jump_worst)
              jump_worst = sample - jump_records[key].due_by;
          end
          jump_records[key].released = 1'b1;
        end
      end
    endfunction

    function int jump_pending();
      int count;
      count = 0;
      foreach (jump_records[k])
        if (!jump_records[k].released)
          count++;
      return count;
    endfunction

    task jump_start();
      jump_records.delete();
      jump_on = 1'b1;
      jump_after = 1'b0;
      jump_wait_max = 0;
      jump_slow = 0;
      jump_moved = 0;
      jump_unknown = 0;
      jump_worst = 0;
      for (int d = 0; d < N_DET; d++)
        jump_wait[d] = 0;
    endtask

    // Waits for every watched record, reports, and resets the partition so
    // that the model starts again from a known state.
    task jump_finish(string name, bit [31:0] clamps_before);
      bit [31:0] clamps;
      int        waited;
      waited = 0;
      while ((inputs_pending() || jump_pending() > 0) && waited < 8000) begin
        cycle();
        waited++;
      end
      if (jump_pending() > 0)
        fail($sformatf("%0s: %0d records never released", name, jump_pending()));
      if (jump_slow > 0)
        fail($sformatf("%0s: %0d records released late, up to %0d cycles over the bound", name,
                       jump_slow, jump_worst));
      if (jump_moved > 0)
        fail($sformatf("%0s: %0d records stamped after the restart moved off their own time", name,
                       jump_moved));
      if (jump_unknown > 0)
        fail($sformatf("%0s: %0d records released that were never accepted", name, jump_unknown));
      // A lone record waits for its hold-off at up to three merge levels, and the
      // records queued behind it in the skid buffer wait as long, with or without a jump.
      if (jump_wait_max > int'(model.holdoff) + 3 + JUMP_WAIT_MAX)
        fail($sformatf("%0s: det_valid waited %0d cycles for det_ready", name, jump_wait_max));
      reg_read(ADDR_CLAMP_COUNT, clamps);
      if (clamps != clamps_before)
        fail($sformatf("%0s: CLAMP_COUNT went from %0d to %0d", name, clamps_before, clamps));
      $display("[%0s] %0s: %0d records watched, det_ready low for at most %0d cycles", test_name,
               name, jump_records.size(), jump_wait_max);
      jump_on = 1'b0;
      apply_reset(4);
      wait_cycles(4);
    endtask

    // A backward jump of ts_now while the FIFO holds records, then a record
    // stamped 5,000 ahead of ts_now taken after a reset, followed by records
    // of the same detector stamped at ts_now.
    task test_restarts();
      bit [31:0] clamps;

      reg_write(ADDR_RELEASE_LAG, 32'd64);
      transit_step(16'd300);
      reg_read(ADDR_CLAMP_COUNT, clamps);
      jump_start();
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_merged(12);
      jump_time(32'(24'(-3_000)));
      jump_after = 1'b1;
      transit_batch(bus.ts_now + 24'd2, 8);
      jump_finish("restart while records are held", clamps);

      reg_read(ADDR_CLAMP_COUNT, clamps);
      jump_start();
      // Every input judges the lead of its own records, so each one is offered a
      // record stamped before the restart.
      for (int d = 0; d < N_DET; d++)
        push_now(d, bus.ts_now + 24'(5_000 + d));
      wait_cycles(2);
      jump_after = 1'b1;
      for (int i = 0; i < 3; i++)
        push_now(3, bus.ts_now + 24'(2 + 2 * i));
      push_now(5, bus.ts_now + 24'd3);
      jump_finish("record stamped before a restart", clamps);
    endtask

    // A record taken after most of its hold-off may pass or follow the later
    // records still in the merge, so its place is not fixed.
    function void note_order_open(beam_record rec, ts_t now);
      bit open;
      if (rec.in_time)
        return;
      open = 1'b0;
      foreach (model.pool[i])
        if (model.pool[i] != rec && model.pool[i].det != rec.det &&
            !ts_earlier(model.pool[i].merge_time, rec.merge_time, now))
          open = 1'b1;
      for (int i = model.fifo.size() - 1; i >= 0 && model.fifo[i].emit_sample + PIPE_MAX >= sample; i--)
        if (model.fifo[i].det != rec.det && !ts_earlier(model.fifo[i].merge_time, rec.merge_time, now))
          open = 1'b1;
      if (open)
        $display("note [%0s] sample %0d: detector %0d record taken %0d cycles after its time beside later records",
                 test_name, sample, rec.det, ts_offset(now, rec.merge_time));
    endfunction

    // Finds the record on rec_data among those the model holds.
    function void record_appeared(ts_t now);
      int        position;
      bit [63:0] expected;
      position = -1;
      foreach (model.fifo[i])
        if (position < 0 && model.fifo[i].data == bus.rec_data)
          position = i;
      if (position == 0) begin
        shown_rec = model.fifo[0];
        check_release_time(shown_rec, now);
        return;
      end
      if (position > 0) begin
        shown_rec = model.fifo[position];
        fail($sformatf("record %016h released out of order: expected %016h first (%0d records ahead)",
                       bus.rec_data, model.fifo[0].data, position));
        return;
      end
      foreach (model.pool[i]) begin
        expected = rec_with_detector(model.pool[i].raw, model.pool[i].det);
        if (position < 0 && bus.rec_data[39:0] == expected[39:0])
          position = i;
      end
      shown_rec = null;
      if (position >= 0)
        fail($sformatf("record %016h released before its merge hold-off expired", bus.rec_data));
      else if (model.fifo.size() > 0)
        fail($sformatf("record %016h released, expected %016h", bus.rec_data, model.fifo[0].data));
      else
        fail($sformatf("record %016h released, none expected", bus.rec_data));
    endfunction

    function void check_release_time(beam_record rec, ts_t now);
      longint earliest;
      longint latest;
      bit     strict;
      bit     isolated;
      int     lat;

      if (rec.due_sample < 0) begin
        fail($sformatf("record %016h released before due: adjusted %06h lag %0d ts_now %06h",
                       rec.data, rec.adjusted, model.release_lag, now));
        return;
      end
      lat = latency0 >= 0 ? latency0 : 0;
      earliest = max2(rec.due_sample + lat, last_transfer + 1);
      strict = rec.in_time && rec.due_sample > rec.emit_sample;
      isolated = rec.due_sample >= last_transfer + 1 + BUBBLE_MAX;
      if (strict)
        latest = max2(rec.due_sample + (latency0 >= 0 ? latency0 : LATENCY_MAX), last_transfer + 1 + BUBBLE_MAX);
      else
        latest = max2(max2(rec.due_sample + LATENCY_MAX, last_transfer + 1 + BUBBLE_MAX), rec.emit_sample + PIPE_MAX);

      if (sample < earliest)
        fail($sformatf("record %016h released %0d cycles early (adjusted %06h, lag %0d)",
                       rec.data, earliest - sample, rec.adjusted, model.release_lag));
      else if (sample > latest)
        fail($sformatf("record %016h released %0d cycles late (adjusted %06h, lag %0d, due at sample %0d)",
                       rec.data, sample - latest, rec.adjusted, model.release_lag, rec.due_sample));
      else if (strict && isolated && latency0 < 0) begin
        latency0 = int'(sample - rec.due_sample);
        $display("[%0s] release latency %0d cycles after the due sample", test_name, latency0);
      end
    endfunction

    function void record_taken(ts_t now);
      bit exempt;

      // A late record keeps its time. So does the first record after the clamp
      // reference was dropped, which may be older than the last one released.
      exempt = shown_rec != null && (shown_rec.late || shown_rec.fresh_reference);
      if (have_last_out && ts_earlier(rec_time(bus.rec_data), last_out_time, now) && !exempt)
        fail($sformatf("rec_ stream went back in time from %06h to %06h without a late record",
                       last_out_time, rec_time(bus.rec_data)));
      have_last_out = 1'b1;
      last_out_time = rec_time(bus.rec_data);
      if (shown_rec != null) begin
        foreach (model.fifo[i])
          if (model.fifo[i] == shown_rec) begin
            model.fifo.delete(i);
            break;
          end
      end
      shown_rec = null;
      rec_shown = 1'b0;
      last_transfer = sample;
      taken_count++;
    endfunction

    function string reg_name(int addr);
      case (addr) inside
        ADDR_ID:          return "ID";
        ADDR_HOLDOFF:     return "HOLDOFF";
        ADDR_RELEASE_LAG: return "RELEASE_LAG";
        ADDR_TRANSIT:     return "TRANSIT_OFFSET";
        ADDR_STATUS:      return "STATUS";
        ADDR_CLAMP_COUNT: return "CLAMP_COUNT";
        [ADDR_FINE_OFFSET : ADDR_FINE_OFFSET + 7]:   return $sformatf("FINE_OFFSET[%0d]", addr - ADDR_FINE_OFFSET);
        [ADDR_RECORD_COUNT : ADDR_RECORD_COUNT + 7]: return $sformatf("RECORD_COUNT[%0d]", addr - ADDR_RECORD_COUNT);
        [ADDR_LATE_COUNT : ADDR_LATE_COUNT + 7]:     return $sformatf("LATE_COUNT[%0d]", addr - ADDR_LATE_COUNT);
        default:          return $sformatf("unused 0x%02h", addr);
      endcase
    endfunction

    function void check_read_value();
      bit [31:0] low;
      bit [31:0] high;
      bit        found;
      if (cfg_mode == CHECK_NONE || cfg_snapshots.size() == 0)
        return;
      found = 1'b0;
      low = cfg_snapshots[0];
      high = cfg_snapshots[0];
      foreach (cfg_snapshots[i]) begin
        if (cfg_snapshots[i] == bus.cfg_rdata)
          found = 1'b1;
        if (cfg_snapshots[i] < low)
          low = cfg_snapshots[i];
        if (cfg_snapshots[i] > high)
          high = cfg_snapshots[i];
      end
      if (cfg_mode == CHECK_EXACT && !found)
        fail($sformatf("%0s read %08h, expected %08h", reg_name(cfg_pending_addr), bus.cfg_rdata, cfg_snapshots[$]));
      if (cfg_mode == CHECK_RANGE && (bus.cfg_rdata + 32'd2 < low || bus.cfg_rdata > high))
        fail($sformatf("%0s read %08h, expected %08h to %08h", reg_name(cfg_pending_addr), bus.cfg_rdata, low, high));
    endfunction

    // DRIVERS
    function void update_detectors();
      for (int d = 0; d < N_DET; d++) begin
        if (det_taken[d]) begin
          void'(det_queue[d].pop_front());
          det_taken[d] = 1'b0;
        end
        if (det_queue[d].size() > 0) begin
          bus.det_valid[d] = 1'b1;
          bus.det_data[64*d +: 64] = det_queue[d][0];
        end else begin
          bus.det_valid[d] = 1'b0;
          bus.det_data[64*d +: 64] = {$urandom, $urandom};
        end
      end
      ->bus.commit;
    endfunction

    // At most two records per detector within a hold-off, so that the skid
    // buffer takes each one in time and the merge order is fixed.
    function void generate_records();
      ts_t stamp;
      for (int d = 0; d < N_DET; d++) begin
        if (gen_permille[d] > 0 && det_queue[d].size() == 0 &&
            sample - gen_older[d] > longint'(model.holdoff) + 10 &&
            $urandom_range(999, 0) < gen_permille[d]) begin
          gen_older[d] = gen_newer[d];
          gen_newer[d] = sample;
          stamp = bus.ts_now - ts_t'($urandom_range(gen_jitter, 0));
          if (ts_offset(stamp, gen_last[d]) < 0)
            stamp = gen_last[d];
          gen_last[d] = stamp;
          det_queue[d].push_back(make_record(stamp));
        end
      end
    endfunction

    task drive();
      bus.ts_now = bus.ts_now + 24'd1;
      for (int i = 0; i < offers.size(); ) begin
        if (ts_offset(bus.ts_now, offers[i].offer_at) >= 0) begin
          det_queue[offers[i].det].push_back(offers[i].data);
          offers.delete(i);
        end else begin
          i++;
        end
      end
      if (gen_on)
        generate_records();
      update_detectors();
      bus.rec_ready = $urandom_range(999, 0) < ready_permille;
      if (load_pending) begin
        bus.transit_load = 1'b1;
        bus.transit_offset = load_value;
        load_pending = 1'b0;
      end else begin
        bus.transit_load = 1'b0;
        bus.transit_offset = 16'($urandom);
      end
      if (bus.cfg_req !== 1'b1) begin
        bus.cfg_we = 1'($urandom);
        bus.cfg_addr = 6'($urandom);
        bus.cfg_wdata = $urandom;
      end
      ->bus.commit;
    endtask

    task cycle();
      @(negedge bus.clk);
      drive();
    endtask

    task wait_cycles(int count);
      repeat (count)
        cycle();
    endtask

    function void schedule(int det, ts_t stamp, int delay);
      offer_t offer;
      offer.det = det;
      offer.data = make_record(stamp);
      offer.offer_at = stamp + ts_t'(delay);
      offers.push_back(offer);
    endfunction

    function void schedule_adjusted(int det, ts_t adjusted, int delay);
      schedule(det, adjusted - ts_t'(model.fine_offset[det]), delay);
    endfunction

    // Offers a record at once with the given merge time.
    function void push_now(int det, ts_t merge_time);
      det_queue[det].push_back(make_record(merge_time - ts_t'(model.fine_offset[det])));
      update_detectors();
    endfunction

    function bit inputs_pending();
      if (offers.size() > 0)
        return 1'b1;
      for (int d = 0; d < N_DET; d++)
        if (det_queue[d].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    task wait_drain(int limit = 4000);
      int waited;
      waited = 0;
      while (inputs_pending() || model.held() > 0 || bus.rec_valid === 1'b1) begin
        cycle();
        waited++;
        if (waited > limit) begin
          fail($sformatf("records did not drain: %0d in the merge, %0d in the FIFO", model.pool.size(), model.fifo.size()));
          model.pool.delete();
          model.fifo.delete();
          break;
        end
      end
      wait_cycles(2);
    endtask

    // Waits until every offered record has left the merge, then a margin.
    task wait_merged(int margin, int limit = 4000);
      int waited;
      waited = 0;
      while (inputs_pending() || model.pool.size() > 0) begin
        cycle();
        waited++;
        if (waited > limit) begin
          fail("records did not leave the merge");
          break;
        end
      end
      wait_cycles(margin);
    endtask

    function void load_transit(bit [15:0] value);
      load_pending = 1'b1;
      load_value = value;
    endfunction

    task transit_step(bit [15:0] value);
      load_transit(value);
      wait_cycles(2);
    endtask

    // REGISTER ACCESS
    task cfg_start(bit write, int addr, bit [31:0] wdata, int mode);
      bus.cfg_req = 1'b1;
      bus.cfg_we = write;
      bus.cfg_addr = 6'(addr);
      bus.cfg_wdata = wdata;
      ->bus.commit;
      cfg_pending = 1'b1;
      cfg_is_write = write;
      cfg_pending_addr = addr;
      cfg_pending_wdata = wdata;
      cfg_mode = mode;
      cfg_done = 1'b0;
      cfg_first_sample = sample + 1;
      cfg_snapshots.delete();
      cfg_snapshots.push_back(model.read(addr, bus.mbist_done, bus.mbist_fail));
    endtask

    task cfg_finish(output bit [31:0] rdata);
      int waited;
      waited = 0;
      while (!cfg_done) begin
        cycle();
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("no cfg_ack for %0s of %0s", cfg_is_write ? "write" : "read", reg_name(cfg_pending_addr)));
          cfg_pending = 1'b0;
          break;
        end
      end
      bus.cfg_req = 1'b0;
      ->bus.commit;
      rdata = cfg_result;
    endtask

    task reg_access(bit write, int addr, bit [31:0] wdata, int mode, output bit [31:0] rdata);
      cfg_start(write, addr, wdata, mode);
      cfg_finish(rdata);
    endtask

    task reg_write(int addr, bit [31:0] value);
      bit [31:0] unused;
      reg_access(1'b1, addr, value, CHECK_NONE, unused);
    endtask

    task reg_read(int addr, output bit [31:0] value);
      reg_access(1'b0, addr, 32'd0, CHECK_NONE, value);
    endtask

    task check_reg(int addr);
      bit [31:0] value;
      reg_access(1'b0, addr, 32'd0, CHECK_EXACT, value);
    endtask

    task check_reg_range(int addr);
      bit [31:0] value;
      reg_access(1'b0, addr, 32'd0, CHECK_RANGE, value);
    endtask

    task expect_reg(int addr, bit [31:0] expected);
      bit [31:0] value;
      reg_read(addr, value);
      if (value !== expected)
        fail($sformatf("%0s read %08h, expected %08h", reg_name(addr), value, expected));
    endtask

    task check_all_registers();
      for (int addr = 0; addr < 64; addr++)
        check_reg(addr);
    endtask

    task check_counters();
      check_reg(ADDR_STATUS);
      check_reg(ADDR_CLAMP_COUNT);
      for (int d = 0; d < N_DET; d++) begin
        check_reg(ADDR_RECORD_COUNT + d);
        check_reg(ADDR_LATE_COUNT + d);
      end
    endtask

    task set_fine_offsets(bit [7:0] offsets [N_DET]);
      for (int d = 0; d < N_DET; d++)
        reg_write(ADDR_FINE_OFFSET + d, ($urandom & 32'hFFFF_FF00) | 32'(offsets[d]));
    endtask

    // RESET
    // Records already on offer may stay at their ports through the reset.
    function void reset_bench(bit keep_ports = 1'b0);
      model.reset();
      offers.delete();
      for (int d = 0; d < N_DET; d++) begin
        if (!keep_ports)
          det_queue[d].delete();
        det_taken[d] = 1'b0;
      end
      shown_rec = null;
      have_last_out = 1'b0;
      last_transfer = -1000;
      load_pending = 1'b0;
      if (cfg_pending) begin
        cfg_snapshots.delete();
        cfg_snapshots.push_back(model.read(cfg_pending_addr, 1'b0, 1'b0));
      end
      update_detectors();
    endfunction

    // Outside test mode rst_n comes from the top's synchronizer, which moves it
    // just after a rising edge of the ungated clock. In test mode the top
    // passes its pin through, and rst_n moves at test_phase_ns from here.
    task move_reset(logic value, real test_phase_ns);
      if (bus.test_mode === 1'b1) begin
        #(test_phase_ns);
      end else begin
        @(posedge bus.root_clk);
        #(bus.period_ns * RESET_DELAY);
      end
      bus.rst_n = value;
      ->bus.commit;
    endtask

    // Every register takes its reset value as rst_n falls, with or without a clock.
    function void check_reset_values(string when);
      if (bus.det_ready !== 8'h00 || bus.rec_valid !== 1'b0 || bus.cfg_ack !== 1'b0)
        fail($sformatf("outputs did not fall when rst_n was asserted %0s: det_ready %02h rec_valid %b cfg_ack %b",
                       when, bus.det_ready, bus.rec_valid, bus.cfg_ack));
      if (bus.busy !== 1'b1)
        fail($sformatf("busy did not rise when rst_n was asserted %0s", when));
      if (bus.mbist_done !== 1'b0 || bus.mbist_fail !== 1'b0)
        fail($sformatf("mbist_done or mbist_fail high after rst_n was asserted %0s", when));
    endfunction

    // Holds rst_n low for exactly `cycles` edges of the clock.
    task apply_reset(int cycles, int bist_mode = -1, real test_phase_ns = 0.0);
      move_reset(1'b0, test_phase_ns);
      reset_bench();
      #(0.01);
      check_reset_values(bus.test_mode === 1'b1 ? "in test mode" : "after a clock edge");
      for (int i = 0; i < cycles; i++) begin
        @(negedge bus.clk);
        drive();
        if (i == cycles / 2 && bist_mode >= 0) begin
          bus.mbist_mode = bist_mode[0];
          ->bus.commit;
        end
      end
      move_reset(1'b1, test_phase_ns);
    endtask

    // A scan test may hold its clock while it pulses rst_n, so every register
    // must clear with no edge.
    task reset_clock_held(int periods);
      if (bus.test_mode !== 1'b1)
        fail("reset with the clock held needs test_mode");
      bus.clock_enable = 1'b0;
      #(bus.period_ns);
      bus.rst_n = 1'b0;
      ->bus.commit;
      reset_bench();
      #(0.01);
      check_reset_values("with the clock held");
      #(bus.period_ns * periods);
      bus.rst_n = 1'b1;
      ->bus.commit;
      #(bus.period_ns);
      if (bus.det_ready !== 8'h00 || bus.rec_valid !== 1'b0 || bus.busy !== 1'b1)
        fail("outputs left their reset values with the clock held");
      bus.clock_enable = 1'b1;
    endtask

    task start(bit with_bist);
      bus.rst_n = 1'b1;
      bus.det_valid = '0;
      bus.det_data = '0;
      bus.rec_ready = 1'b1;
      bus.cfg_req = 1'b0;
      bus.cfg_we = 1'b0;
      bus.cfg_addr = '0;
      bus.cfg_wdata = '0;
      bus.transit_offset = '0;
      bus.transit_load = 1'b0;
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      bus.mbist_mode = 1'b0;

      // The first assertion comes before the first clock edge, which only test
      // mode allows, and clears whatever state a gate-level run started in.
      bus.test_mode = 1'b1;
      ->bus.commit;
      #1;
      bus.rst_n = 1'b0;
      ->bus.commit;
      reset_seen = 1'b1;
      reset_bench();
      #1;
      bus.test_mode = 1'b0;
      bus.mbist_mode = with_bist;
      ->bus.commit;
      repeat (6) begin
        @(negedge bus.clk);
        drive();
      end
      move_reset(1'b1, 0.0);
      wait_cycles(4);
      sram_pins_pkg::armed = 1'b1;
      $display("[%0s] %0d checkers bound to the SRAM macros", test_name, sram_pins_pkg::sp_checkers);
    endtask

    task finish_test();
      wait_cycles(4);
      $display("[%0s] %0d records accepted, %0d released, %0d samples", test_name,
               acc_total[0] + acc_total[1] + acc_total[2] + acc_total[3] +
               acc_total[4] + acc_total[5] + acc_total[6] + acc_total[7], taken_count, sample);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // TIME-BASE JUMP
    // Moves ts_now forward between two clock edges, as after a long pause of the time base.
    function void jump_time(int unsigned distance);
      bus.ts_now = bus.ts_now + ts_t'(distance);
      ->bus.commit;
    endfunction

    // CLOCK STOP
    task wait_clock_stoppable(int limit = 64);
      int waited;
      waited = 0;
      while (bus.busy !== 1'b0 || bus.det_valid !== 8'h00 || bus.cfg_req === 1'b1 || bus.transit_load === 1'b1 || inputs_pending()) begin
        cycle();
        waited++;
        if (waited > limit) begin
          fail("busy did not fall for a clock stop");
          break;
        end
      end
    endtask

    task stop_clock(int periods);
      if (bus.busy !== 1'b0 || bus.det_ready !== 8'h00)
        fail("clock stopped while busy or det_ready is high");
      bus.clock_enable = 1'b0;
      #(bus.period_ns * periods);
      if (bus.det_ready !== 8'h00 || bus.rec_valid !== 1'b0)
        fail("det_ready or rec_valid high while the clock is stopped");
    endtask

    task restart_clock();
      bus.clock_enable = 1'b1;
    endtask

    // BASIC RECORDS
    task test_basic();
      bit [7:0] fine [N_DET];
      ts_t base;

      start(1'b0);
      check_all_registers();
      fine = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd0, 8'd5, 8'd9, 8'd4};
      set_fine_offsets(fine);
      check_all_registers();

      // records in time order on every detector
      base = bus.ts_now + 24'd6;
      for (int i = 0; i < 6; i++)
        for (int d = 0; d < N_DET; d++)
          schedule(d, base + ts_t'(5 * i + d % 3), $urandom_range(3, 0));
      wait_drain();
      check_all_registers();

      // equal adjusted times leave in detector order
      base = bus.ts_now + 24'd20;
      for (int i = 0; i < 2; i++)
        for (int d = N_DET - 1; d >= 0; d--)
          schedule_adjusted(d, base + ts_t'(i), 0);
      wait_drain();

      // FIFO level while records wait for their release
      reg_write(ADDR_RELEASE_LAG, 32'd200);
      base = bus.ts_now + 24'd4;
      for (int i = 0; i < 13; i++)
        schedule(i % N_DET, base + ts_t'(i / N_DET), 0);
      wait_merged(16);
      check_reg(ADDR_STATUS);
      wait_drain();
      check_reg(ADDR_STATUS);
      reg_write(ADDR_RELEASE_LAG, 32'd64);

      // largest fine offset
      reg_write(ADDR_FINE_OFFSET + 6, 32'hFFFF_FFFF);
      base = bus.ts_now + 24'd4;
      schedule(6, base, 0);
      schedule(6, base + 24'd1, 2);
      schedule(1, base + 24'd100, 0);
      schedule(3, base + 24'd254, 1);
      wait_drain();
      check_all_registers();
    endtask

    // MERGE ORDER AND LATE RECORDS
    task test_merge();
      bit [7:0] fine [N_DET];
      ts_t base;

      start(1'b0);

      // detectors 1 to 3 silent, 0 at a, 4 and 5 at a+1, 6 and 7 at a+2
      base = bus.ts_now + 24'd8;
      schedule(0, base, 0);
      schedule(4, base + 24'd1, 0);
      schedule(5, base + 24'd1, 0);
      schedule(6, base + 24'd2, 0);
      schedule(7, base + 24'd2, 0);
      wait_drain();

      // the same with the oldest record delayed by most of the hold-off
      base = bus.ts_now + 24'd8;
      schedule(4, base + 24'd1, 0);
      schedule(5, base + 24'd1, 0);
      schedule(6, base + 24'd2, 0);
      schedule(7, base + 24'd2, 0);
      schedule(0, base, int'(model.holdoff) - 6);
      wait_drain();

      // mirrored, and one pair per level
      base = bus.ts_now + 24'd8;
      schedule(7, base, 20);
      schedule(0, base + 24'd1, 0);
      schedule(1, base + 24'd1, 0);
      schedule(2, base + 24'd1, 0);
      schedule(3, base + 24'd2, 0);
      wait_drain();
      base = bus.ts_now + 24'd8;
      schedule(3, base, 12);
      schedule(2, base + 24'd1, 0);
      schedule(5, base + 24'd3, 15);
      schedule(1, base + 24'd4, 0);
      schedule(4, base + 24'd6, 22);
      schedule(6, base + 24'd7, 0);
      wait_drain();
      for (int d = 0; d < N_DET; d++)
        check_reg(ADDR_LATE_COUNT + d);

      // records that arrive after a later one has left the merge are late
      base = bus.ts_now + 24'd4;
      schedule(2, base, 0);
      wait_merged(20);
      push_now(5, model.last_time - 24'd5);
      wait_merged(20);
      push_now(1, model.last_time - 24'd20);
      wait_drain();
      base = bus.ts_now + 24'd4;
      schedule(0, base, 0);
      schedule(4, base, 1);
      schedule(6, base, 0);
      wait_merged(20);
      push_now(3, base - 24'd30);
      wait_merged(8);
      schedule(7, bus.ts_now + 24'd2, 0);
      schedule(3, bus.ts_now + 24'd3, 0);
      wait_drain();
      check_counters();

      // records older than 2^17 and than half the wrap still count as old
      push_now(5, bus.ts_now - 24'h02_000A);
      wait_merged(20);
      push_now(1, bus.ts_now - 24'h02_0014);
      wait_merged(20);
      push_now(6, bus.ts_now - 24'h80_0005);
      wait_merged(20);
      push_now(2, bus.ts_now - 24'h90_0000);
      wait_merged(20);
      push_now(7, bus.ts_now - 24'hE0_0000);
      wait_drain();
      schedule(4, bus.ts_now + 24'd2, 0);
      wait_drain();
      check_counters();

      // long hold-off with the minimum release lag
      reg_write(ADDR_HOLDOFF, 32'd100);
      reg_write(ADDR_RELEASE_LAG, 32'd108);
      base = bus.ts_now + 24'd8;
      schedule(4, base + 24'd1, 0);
      schedule(5, base + 24'd1, 0);
      schedule(6, base + 24'd2, 0);
      schedule(1, base + 24'd40, 0);
      schedule(0, base, 94);
      schedule(7, base + 24'd41, 3);
      wait_drain();

      // no hold-off: records ahead of ts_now by their fine offset
      fine = '{8'd10, 8'd10, 8'd11, 8'd10, 8'd12, 8'd10, 8'd10, 8'd13};
      set_fine_offsets(fine);
      reg_write(ADDR_HOLDOFF, 32'd0);
      reg_write(ADDR_RELEASE_LAG, 32'd8);
      base = bus.ts_now + 24'd4;
      for (int d = 0; d < N_DET; d++)
        schedule_adjusted(d, base + 24'd20, 0);
      for (int d = 0; d < N_DET; d++)
        schedule_adjusted(d, base + 24'd60 + ts_t'(d % 2), 0);
      wait_drain();
      check_all_registers();
    endtask

    // RELEASE TIMING
    task release_batch(int isolated, int burst);
      ts_t base;
      base = bus.ts_now + 24'd6;
      for (int i = 0; i < isolated; i++)
        schedule($urandom_range(N_DET - 1, 0), base + ts_t'(24 * i), $urandom_range(2, 0));
      base = base + ts_t'(24 * isolated + 10);
      for (int i = 0; i < burst; i++)
        schedule(i % N_DET, base, i / N_DET);
      wait_drain();
    endtask

    task test_release();
      int lags [4];
      ts_t base;

      start(1'b0);
      release_batch(8, 0);
      release_batch(2, 16);

      lags = '{45, 40, 77, 129};
      foreach (lags[i]) begin
        reg_write(ADDR_RELEASE_LAG, 32'(lags[i]));
        check_reg(ADDR_RELEASE_LAG);
        release_batch(4, 10);
      end

      // back-pressure on a burst that falls due at once
      reg_write(ADDR_RELEASE_LAG, 32'd64);
      ready_permille = 400;
      release_batch(0, 16);
      ready_permille = 700;
      release_batch(6, 12);
      ready_permille = 1000;

      // long lags, passed with a jump of the time base
      foreach (lags[i])
        lags[i] = i == 0 ? 'h9A5C : i == 1 ? 'h5A5A : i == 2 ? 'hFFFF : 'h0101;
      foreach (lags[i]) begin
        reg_write(ADDR_RELEASE_LAG, 32'(lags[i]));
        base = bus.ts_now + 24'd4;
        for (int j = 0; j < 5; j++)
          schedule(j, base + ts_t'(3 * j), 0);
        wait_merged(16);
        if (lags[i] > 200)
          jump_time((int'(base) + lags[i] - 40 - int'(bus.ts_now)) & 32'h00FF_FFFF);
        wait_drain(600);
      end

      // the lag counts from the adjusted time, transit offset included
      reg_write(ADDR_RELEASE_LAG, 32'd64);
      transit_step(16'd300);
      release_batch(3, 8);
      transit_step(16'd301);
      release_batch(3, 8);
      check_all_registers();

      test_restarts();
      check_all_registers();
    endtask

    // TRANSIT OFFSET AND CLAMP
    task transit_batch(ts_t base, int count);
      for (int i = 0; i < count; i++)
        schedule(i % N_DET, base + ts_t'(i / 2), 0);
    endtask

    task test_transit();
      ts_t base;
      ts_t old_ref;
      ts_t old_last;

      start(1'b0);
      check_reg(ADDR_TRANSIT);
      transit_step(16'd300);
      check_reg(ADDR_TRANSIT);
      transit_batch(bus.ts_now + 24'd4, 8);
      wait_merged(12);

      // increase while records wait in the FIFO
      transit_step(16'd450);
      check_reg(ADDR_TRANSIT);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_merged(12);

      // decrease: records are clamped to the last adjusted time written
      transit_step(16'd20);
      check_reg(ADDR_TRANSIT);
      transit_batch(bus.ts_now + 24'd2, 10);
      wait_merged(12);
      check_reg(ADDR_CLAMP_COUNT);
      check_reg(ADDR_STATUS);
      reg_write(ADDR_CLAMP_COUNT, $urandom);
      check_reg(ADDR_CLAMP_COUNT);
      transit_batch(bus.ts_now + 24'd2, 6);
      wait_merged(4);
      base = bus.ts_now + 24'd2;
      schedule(3, base, 0);
      schedule(3, base + 24'd600, 0);
      wait_drain();
      check_counters();

      // a step down with a record that is not late but older than the reference
      transit_step(16'd400);
      transit_batch(bus.ts_now + 24'd2, 4);
      wait_merged(12);
      transit_step(16'd0);
      push_now(6, model.last_time + 24'd1);
      wait_merged(12);
      check_reg(ADDR_CLAMP_COUNT);
      wait_drain();

      // after an idle gap the reference is dropped
      transit_step(16'd500);
      transit_batch(bus.ts_now + 24'd2, 4);
      wait_merged(12);
      transit_step(16'd30);
      transit_batch(bus.ts_now + 24'd2, 4);
      wait_drain();
      old_ref = model.ref_time;
      old_last = model.last_time;
      if (model.ref_valid)
        fail("model kept its clamp reference after the FIFO emptied");
      if (!ts_earlier(old_last + 24'd31, old_ref, bus.ts_now))
        fail("clamp reference case not set up");
      wait_cycles(10);
      push_now(0, old_last + 24'd1);
      wait_drain();
      check_counters();
      check_reg(ADDR_TRANSIT);

      // largest offset
      transit_step(16'hFFFF);
      check_reg(ADDR_TRANSIT);
      reg_write(ADDR_RELEASE_LAG, 32'd40);
      transit_batch(bus.ts_now + 24'd2, 4);
      wait_merged(12);
      jump_time(32'h0000_FFC0);
      wait_drain(300);
      check_all_registers();
    endtask

    // TIME-BASE ALIASING
    task test_alias();
      ts_t base;

      start(1'b0);
      transit_step(16'd500);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();

      // a jump of more than half the wrap while idle, then a smaller offset
      jump_time(32'h00C0_0000);
      transit_step(16'd100);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();
      check_counters();

      // rec_ready low for longer than 2^17 cycles of ts_now
      ready_permille = 0;
      transit_batch(bus.ts_now + 24'd2, 12);
      wait_merged(12);
      wait_cycles(150);
      if (bus.rec_valid !== 1'b1)
        fail("no record waiting before the jump");
      jump_time(32'h0002_1388);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_merged(12);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_CLAMP_COUNT);
      ready_permille = 1000;
      wait_drain();

      // the same for more than half the wrap, with a step down of the offset
      ready_permille = 0;
      transit_batch(bus.ts_now + 24'd2, 12);
      wait_merged(12);
      wait_cycles(150);
      if (bus.rec_valid !== 1'b1)
        fail("no record waiting before the jump");
      jump_time(32'h00C0_0000);
      transit_step(16'd0);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_merged(12);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_CLAMP_COUNT);
      ready_permille = 1000;
      wait_drain();

      // a jump while records wait for their release time
      base = bus.ts_now + 24'd2;
      transit_step(16'd200);
      transit_batch(base, 8);
      wait_merged(12);
      jump_time(32'h0080_1000);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();
      check_all_registers();
    endtask

    // FIFO FULL
    task test_fifo_full();
      longint taken_before;
      int     extra;

      start(1'b0);
      ready_permille = 0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        det_queue[i % N_DET].push_back(make_record(bus.ts_now));
        cycle();
      end
      wait_merged(24);
      if (inputs_pending())
        fail("the FIFO did not take 1,024 records");
      expect_reg(ADDR_STATUS, 32'd1024);
      check_reg(ADDR_STATUS);

      // further records stay in the merge and the skid buffer
      taken_before = acc_total[5];
      for (int i = 0; i < 40; i++)
        det_queue[5].push_back(make_record(bus.ts_now));
      wait_cycles(80);
      extra = int'(acc_total[5] - taken_before);
      if (extra < 2 || extra > 24)
        fail($sformatf("%0d records taken behind a full FIFO", extra));
      for (int i = 0; i < 60; i++) begin
        if (bus.det_ready[5] !== 1'b0)
          fail("det_ready high while the FIFO is full");
        if (bus.rec_valid !== 1'b1)
          fail("rec_valid low while the FIFO is full");
        cycle();
      end
      expect_reg(ADDR_STATUS, 32'd1024);
      $display("[%0s] %0d records held outside the FIFO", test_name, extra);

      ready_permille = 1000;
      wait_drain(4000);
      check_counters();

      // a second pass wraps the FIFO pointers
      ready_permille = 300;
      for (int i = 0; i < 300; i++) begin
        det_queue[(i * 3) % N_DET].push_back(make_record(bus.ts_now));
        wait_cycles(2);
      end
      ready_permille = 1000;
      wait_drain(2000);
      check_counters();
    endtask

    // CLOCK STOP
    task burst_now(ts_t base, int first_det);
      det_queue[first_det].push_back(make_record(base));
      for (int d = first_det + 1; d < N_DET; d++)
        det_queue[d].push_back(make_record(base + ts_t'((d - first_det + 1) / 2)));
      det_queue[N_DET - 1].push_back(make_record(base + 24'd4));
      update_detectors();
    endtask

    task test_clock_stop();
      bit [31:0] unused;

      start(1'b0);
      transit_step(16'd40);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();

      // restart with a burst after more than half the wrap
      wait_clock_stoppable();
      stop_clock(40);
      jump_time(40 + 32'h0080_3039);
      burst_now(bus.ts_now, 0);
      restart_clock();
      wait_drain();
      check_counters();

      wait_clock_stoppable();
      stop_clock(25);
      jump_time(25 + 32'h00A0_0000);
      burst_now(bus.ts_now - 24'd1, 3);
      restart_clock();
      wait_drain();

      // restart with a register request
      wait_clock_stoppable();
      stop_clock(10);
      jump_time(10);
      cfg_start(1'b0, ADDR_HOLDOFF, 32'd0, CHECK_EXACT);
      restart_clock();
      cfg_finish(unused);
      transit_batch(bus.ts_now + 24'd2, 4);
      wait_drain();

      // restart with a transit load in the first cycle
      wait_clock_stoppable();
      stop_clock(12);
      jump_time(12 + 32'h0002_0010);
      bus.transit_offset = 16'h0123;
      bus.transit_load = 1'b1;
      ->bus.commit;
      restart_clock();
      @(negedge bus.clk);
      drive();
      check_reg(ADDR_TRANSIT);
      burst_now(bus.ts_now, 4);
      wait_drain();

      // restart with a single record
      wait_clock_stoppable();
      stop_clock(8);
      jump_time(8 + 32'h00F0_0000);
      det_queue[2].push_back(make_record(bus.ts_now));
      update_detectors();
      restart_clock();
      wait_drain();
      check_all_registers();
    endtask

    // REGISTERS
    task test_registers();
      bit [7:0]  fine [N_DET];
      bit [31:0] value;
      longint    first;
      longint    final_count;
      longint    low;
      longint    high;

      start(1'b0);
      check_all_registers();
      for (int addr = 0; addr < 64; addr++)
        reg_write(addr, 32'hFFFF_FFFF);
      check_all_registers();
      for (int addr = 63; addr >= 0; addr--)
        reg_write(addr, 32'h0000_0000);
      check_all_registers();
      for (int addr = 0; addr < 64; addr++) begin
        reg_write(addr, addr % 2 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A);
        check_reg(addr);
      end
      for (int addr = 0; addr < 64; addr++) begin
        reg_write(addr, addr % 2 ? 32'h5A5A_5A5A : 32'hA5A5_A5A5);
        check_reg(addr);
      end

      // counters from traffic
      reg_write(ADDR_HOLDOFF, 32'd32);
      reg_write(ADDR_RELEASE_LAG, 32'd64);
      fine = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7};
      set_fine_offsets(fine);
      for (int d = 0; d < N_DET; d++)
        for (int i = 0; i <= d; i++)
          schedule(d, bus.ts_now + 24'd2 + ts_t'(3 * i), 0);
      wait_drain();
      for (int d = 0; d < N_DET; d += 3) begin
        push_now(d, model.last_time - 24'd3);
        wait_merged(20);
      end
      wait_drain();
      transit_step(16'd90);
      transit_batch(bus.ts_now + 24'd2, 6);
      wait_merged(12);
      transit_step(16'd10);
      transit_batch(bus.ts_now + 24'd2, 5);
      wait_drain();
      check_all_registers();

      // each clear leaves the others alone
      for (int d = N_DET - 1; d >= 0; d--) begin
        reg_write(ADDR_RECORD_COUNT + d, $urandom);
        check_counters();
        reg_write(ADDR_LATE_COUNT + d, $urandom);
      end
      reg_write(ADDR_CLAMP_COUNT, $urandom);
      check_all_registers();

      // a clear wins over an increment in the same cycle
      trace_det = 3;
      for (int i = 0; i < 60; i++)
        schedule(3, bus.ts_now + 24'd1 + ts_t'(i), 0);
      wait_cycles(20);
      trace.delete();
      trace_on = 1'b1;
      first = sample + 1;
      reg_write(ADDR_RECORD_COUNT + 3, 32'd0);
      trace_on = 1'b0;
      wait_drain();
      final_count = acc_total[3];
      low = final_count - trace[trace.size() - 1];
      high = final_count - trace[0];
      reg_read(ADDR_RECORD_COUNT + 3, value);
      if (value < low || value > high)
        fail($sformatf("RECORD_COUNT[3] after a clear in traffic is %0d, expected %0d to %0d", value, low, high));
      model.record_count[3] = value;
      check_all_registers();

      // back-to-back requests, then spaced ones
      for (int i = 0; i < 16; i++)
        check_reg($urandom_range(63, 0));
      for (int i = 0; i < 8; i++) begin
        wait_cycles($urandom_range(3, 0));
        reg_write(ADDR_FINE_OFFSET + i, $urandom);
        wait_cycles(i % 2);
        check_reg(ADDR_FINE_OFFSET + i);
      end
    endtask

    // MEMORY BIST
    task test_bist();
      int waited;

      start(1'b1);
      det_queue[0].push_back(make_record(bus.ts_now));
      det_queue[7].push_back(make_record(bus.ts_now));
      update_detectors();
      check_reg(ADDR_ID);
      check_reg(ADDR_STATUS);
      waited = 0;
      while (bus.mbist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
        cycle();
        waited++;
      end
      if (bus.mbist_done !== 1'b1)
        fail("mbist_done did not rise");
      $display("[%0s] BIST finished after %0d cycles", test_name, waited);
      wait_cycles(50);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_HOLDOFF);
      if (bus.det_ready !== 8'h00 || bus.rec_valid !== 1'b0)
        fail("ports active after BIST in BIST mode");

      // back to normal operation
      apply_reset(4, 0);
      wait_cycles(4);
      check_reg(ADDR_STATUS);
      for (int i = 0; i < 24; i++)
        schedule(i % N_DET, bus.ts_now + 24'd2 + ts_t'(i / 3), $urandom_range(2, 0));
      wait_drain();
      check_all_registers();

      // the same test time in test mode, where rst_n moves at any point of a cycle
      bus.test_mode = 1'b1;
      ->bus.commit;
      wait_cycles(2);
      apply_reset(4, 1, bus.period_ns * 0.35);
      waited = 0;
      while (bus.mbist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
        cycle();
        waited++;
      end
      if (bus.mbist_done !== 1'b1)
        fail("mbist_done did not rise in test mode");
      $display("[%0s] BIST in test mode finished after %0d cycles", test_name, waited);
      wait_cycles(20);
      apply_reset(4, 0, bus.period_ns * 0.8);
      bus.test_mode = 1'b0;
      ->bus.commit;
      wait_cycles(4);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();
      check_all_registers();
    endtask

    // RESETS
    task traffic_on(int permille);
      for (int d = 0; d < N_DET; d++) begin
        gen_permille[d] = permille;
        gen_last[d] = bus.ts_now - 24'd100;
      end
      gen_jitter = 2;
      gen_on = 1'b1;
    endtask

    task traffic_off();
      gen_on = 1'b0;
    endtask

    // A stopped partition is in reset at the first edge at which rst_n is low,
    // whichever edges its root gate passed before. With wake_first the records
    // raise det_valid ahead of the edge after which rst_n falls, so that the
    // partition would take them at the next edge. Otherwise the top's reset
    // wake restarts the clock. Either way they wait at their ports and are
    // taken after the reset.
    task reset_stopped(bit wake_first);
      longint taken_before [N_DET];

      wait_clock_stoppable();
      stop_clock(6);
      jump_time(6);
      for (int d = 0; d < N_DET; d++)
        taken_before[d] = acc_total[d];
      if (wake_first) begin
        for (int d = 0; d < N_DET; d++)
          det_queue[d].push_back(make_record(bus.ts_now - ts_t'(d)));
        update_detectors();
        restart_clock();
      end
      move_reset(1'b0, 0.0);
      reset_bench(1'b1);
      #(0.01);
      check_reset_values(wake_first ? "after det_valid rose" : "with the clock stopped");

      @(negedge bus.root_clk);
      if (!wake_first) begin
        for (int d = 0; d < N_DET; d++)
          det_queue[d].push_back(make_record(bus.ts_now - ts_t'(d)));
        restart_clock();
      end
      drive();
      repeat (3) begin
        @(negedge bus.clk);
        drive();
      end
      move_reset(1'b1, 0.0);

      wait_drain();
      for (int d = 0; d < N_DET; d++)
        if (acc_total[d] != taken_before[d] + 1)
          fail($sformatf("detector %0d: %0d records taken after a reset of the stopped partition, 1 was on offer",
                         d, acc_total[d] - taken_before[d]));
      check_counters();
    endtask

    task test_reset();
      bit [31:0] value;

      start(1'b0);
      reg_write(ADDR_HOLDOFF, 32'd20);
      reg_write(ADDR_FINE_OFFSET + 2, 32'd7);

      // reset while records flow and a read waits for its answer
      traffic_on(60);
      ready_permille = 600;
      wait_cycles(150);
      traffic_off();
      cfg_start(1'b0, ADDR_RECORD_COUNT + 1, 32'd0, CHECK_EXACT);
      apply_reset(4);
      cfg_finish(value);
      ready_permille = 1000;
      check_all_registers();

      // reset with rec_valid waiting and a write in the first cycle after it
      transit_step(16'd77);
      ready_permille = 0;
      transit_batch(bus.ts_now + 24'd2, 10);
      wait_merged(12);
      wait_cycles(120);
      if (bus.rec_valid !== 1'b1)
        fail("no record waiting before the reset");
      apply_reset(4);
      ready_permille = 1000;
      cfg_start(1'b1, ADDR_FINE_OFFSET + 5, 32'h0000_0021, CHECK_NONE);
      push_now(4, bus.ts_now + 24'd40);
      push_now(1, bus.ts_now + 24'd1);
      cfg_finish(value);
      wait_drain();
      check_all_registers();

      // reset in the middle of a write, then a read in the first cycle after it
      traffic_on(40);
      wait_cycles(60);
      traffic_off();
      cfg_start(1'b1, ADDR_RELEASE_LAG, 32'd90, CHECK_NONE);
      apply_reset(4);
      cfg_finish(value);
      check_reg(ADDR_RELEASE_LAG);
      cfg_start(1'b0, ADDR_STATUS, 32'd0, CHECK_EXACT);
      cfg_finish(value);
      apply_reset(4);
      cfg_start(1'b0, ADDR_RELEASE_LAG, 32'd0, CHECK_EXACT);
      cfg_finish(value);
      transit_batch(bus.ts_now + 24'd2, 12);
      wait_drain();
      check_all_registers();

      // resets while a burst is written into the FIFO
      for (int offset = 1; offset < 12; offset++) begin
        for (int d = 0; d < N_DET; d++)
          push_now(d, bus.ts_now + 24'd1);
        wait_cycles(offset);
        apply_reset(4);
        wait_cycles(4);
        check_reg(ADDR_STATUS);
        transit_batch(bus.ts_now + 24'd2, 4);
        wait_drain();
      end
      check_counters();

      reset_stopped(1'b1);
      reset_stopped(1'b0);

      // with test_mode high rst_n acts at once, at any point of a cycle
      bus.test_mode = 1'b1;
      ->bus.commit;
      wait_cycles(2);
      traffic_on(50);
      wait_cycles(100);
      traffic_off();
      apply_reset(4, -1, bus.period_ns * 0.6);
      cfg_start(1'b0, ADDR_HOLDOFF, 32'd0, CHECK_EXACT);
      cfg_finish(value);
      traffic_on(50);
      wait_cycles(120);
      traffic_off();
      wait_drain();
      check_counters();

      // clock held through the reset, at each cycle of a burst entering the
      // FIFO, then an access in the first cycle after it
      for (int offset = 0; offset < 12; offset++) begin
        for (int d = 0; d < N_DET; d++)
          push_now(d, bus.ts_now + 24'd1);
        wait_merged(offset);
        reset_clock_held(4);
        cfg_start(1'b0, ADDR_STATUS, 32'd0, CHECK_EXACT);
        push_now(offset % N_DET, bus.ts_now + 24'd1);
        cfg_finish(value);
        wait_drain();
        wait_cycles(int'(model.release_lag));
        check_reg(ADDR_STATUS);
      end
      check_counters();

      // test_mode falls during a reset, which then ends as the synchronizer ends it
      @(negedge bus.clk);
      drive();
      move_reset(1'b0, bus.period_ns * 0.25);
      reset_bench();
      repeat (2) begin
        @(negedge bus.clk);
        drive();
      end
      bus.test_mode = 1'b0;
      ->bus.commit;
      repeat (2) begin
        @(negedge bus.clk);
        drive();
      end
      move_reset(1'b1, 0.0);
      wait_cycles(3);
      transit_batch(bus.ts_now + 24'd2, 8);
      wait_drain();
      check_all_registers();
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      bit [7:0] fine [N_DET];
      longint   first;
      longint   records;

      start(1'b0);
      foreach (fine[d])
        fine[d] = 8'($urandom_range(15, 0));
      set_fine_offsets(fine);
      transit_step(16'd200);
      ready_permille = 950;
      first = sample;
      traffic_on(50);
      for (int i = 0; i < 12; i++) begin
        wait_cycles(400);
        check_reg_range(ADDR_RECORD_COUNT + i % N_DET);
        check_reg(ADDR_HOLDOFF);
        check_reg(ADDR_TRANSIT);
      end
      traffic_off();
      wait_drain();
      records = taken_count;
      $display("FIGURE cycles %0d", sample - first);
      $display("FIGURE records %0d", records);
      check_all_registers();
    endtask

    // RANDOM MIX
    task test_random();
      bit [7:0] fine [N_DET];
      int       holdoff;
      int       lag;

      start(1'b0);
      for (int round = 0; round < 6; round++) begin
        holdoff = $urandom_range(60, 16);
        lag = holdoff + 8 + $urandom_range(40, 0);
        reg_write(ADDR_HOLDOFF, 32'(holdoff));
        reg_write(ADDR_RELEASE_LAG, 32'(lag));
        foreach (fine[d])
          fine[d] = 8'($urandom_range(31, 0));
        set_fine_offsets(fine);
        transit_step(16'($urandom_range(600, 0)));
        ready_permille = round % 3 == 0 ? 1000 : round % 3 == 1 ? 700 : 350;
        for (int d = 0; d < N_DET; d++) begin
          gen_permille[d] = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(80, 10);
          gen_last[d] = bus.ts_now - 24'd100;
        end
        gen_jitter = 3;
        gen_on = 1'b1;
        wait_cycles(300);

        // change the offset between two records while the FIFO holds some
        gen_on = 1'b0;
        wait_merged(10);
        transit_step(16'($urandom_range(600, 0)));
        gen_on = 1'b1;
        wait_cycles(300);
        gen_on = 1'b0;
        wait_drain();
        check_all_registers();
      end
    endtask

    task run_test();
      case (test_name)
        "basic":      test_basic();
        "merge":      test_merge();
        "release":    test_release();
        "transit":    test_transit();
        "alias":      test_alias();
        "fifo_full":  test_fifo_full();
        "clock_stop": test_clock_stop();
        "registers":  test_registers();
        "bist":       test_bist();
        "reset":      test_reset();
        "workload":   test_workload();
        "random":     test_random();
        default: begin
          $display("unknown test %0s", test_name);
          errors++;
        end
      endcase
    endtask

    // Gate-level runs start every variable at random, so the state is set here.
    function new(virtual beam_bus bus_handle, string name);
      bus = bus_handle;
      test_name = name;
      model = new();
      sample = 0;
      errors = 0;
      reset_seen = 1'b0;
      edge_in_reset = 1'b0;
      prev_in_reset = 1'b0;
      reset_age = 0;
      bist_active = 1'b0;
      bist_done_seen = 1'b0;
      release_sample = 0;
      for (int d = 0; d < N_DET; d++) begin
        det_taken[d] = 1'b0;
        acc_total[d] = 0;
        gen_permille[d] = 0;
        gen_last[d] = '0;
        gen_older[d] = -1000;
        gen_newer[d] = -1000;
      end
      gen_on = 1'b0;
      gen_jitter = 0;
      ready_permille = 1000;
      rec_shown = 1'b0;
      shown_rec = null;
      last_transfer = -1000;
      have_last_out = 1'b0;
      latency0 = -1;
      taken_count = 0;
      load_pending = 1'b0;
      cfg_pending = 1'b0;
      cfg_done = 1'b0;
      ack_prev = 1'b0;
      ack_prev2 = 1'b0;
      held_prev1 = 0;
      held_prev2 = 0;
      valid_prev = 1'b0;
      req_prev1 = 1'b0;
      req_prev2 = 1'b0;
      req_prev3 = 1'b0;
      bist_run_prev1 = 1'b0;
      bist_run_prev2 = 1'b0;
      idle_run = 0;
      trace_on = 1'b0;
      jump_on = 1'b0;
      jump_after = 1'b0;
      sram_pins_pkg::armed = 1'b0;
    endfunction

  endclass

endpackage

module tb_evb_beam;
  import tb_evb_beam_env_pkg::*;

  localparam longint WATCHDOG = 400_000;   // clock periods of simulated time

  beam_bus bus ();
  beam_env env;
  string   test_name;

  evb_beam dut (
    .clk            (bus.clk),
    .rst_n          (bus.rst_n_pin),
    .det_valid      (bus.det_valid_pin),
    .det_ready      (bus.det_ready),
    .det_data       (bus.det_data_pin),
    .rec_valid      (bus.rec_valid),
    .rec_ready      (bus.rec_ready_pin),
    .rec_data       (bus.rec_data),
    .cfg_req        (bus.cfg_req_pin),
    .cfg_we         (bus.cfg_we_pin),
    .cfg_addr       (bus.cfg_addr_pin),
    .cfg_wdata      (bus.cfg_wdata_pin),
    .cfg_ack        (bus.cfg_ack),
    .cfg_rdata      (bus.cfg_rdata),
    .ts_now         (bus.ts_now_pin),
    .transit_offset (bus.transit_offset_pin),
    .transit_load   (bus.transit_load_pin),
    .busy           (bus.busy),
    .test_mode      (bus.test_mode_pin),
    .scan_en        (bus.scan_en_pin),
    .scan_in        (bus.scan_in_pin),
    .scan_out       (bus.scan_out),
    .mbist_mode     (bus.mbist_mode_pin),
    .mbist_done     (bus.mbist_done),
    .mbist_fail     (bus.mbist_fail)
  );

  // CLOCK
  initial begin
    bus.root_clk = 1'b0;
    bus.clk = 1'b0;
    wait (bus.period_ns > 0.0);
    forever begin
      #(bus.period_ns / 2.0);
      bus.root_clk = 1'b1;
      if (bus.clock_enable)
        bus.clk = 1'b1;
      #(bus.period_ns / 2.0);
      bus.root_clk = 1'b0;
      bus.clk = 1'b0;
    end
  end

  initial begin
    wait (bus.period_ns > 0.0);
    #(bus.period_ns * WATCHDOG);
    $display("ERROR [%0s] watchdog expired at sample %0d", test_name, env.sample);
    $display("BENCH FAIL");
    $finish;
  end

  // MONITOR
  always @(posedge bus.clk)
    if (env != null)
      env.on_edge();

  // The checkers on the SRAM pins take the reset from here. Outside test mode
  // rst_n moves only just after rising edges, so its value at the falling edge
  // of the ungated clock holds at the next rising one, seen or not.
  always @(bus.rst_n_pin or bus.test_mode_pin) begin
    sram_pins_pkg::reset_n = bus.rst_n_pin;
    sram_pins_pkg::bypass  = bus.test_mode_pin;
  end

  always @(negedge bus.root_clk)
    sram_pins_pkg::core_edge_reset = (bus.rst_n_pin !== 1'b1);

  initial begin
    bus.period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("period_ns=%f", bus.period_ns))
      bus.period_ns = 8.7;
    bus.ts_now = 24'hFFFF00;
    env = new(bus, test_name);
    env.run_test();
    env.finish_test();
  end

endmodule
