--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -131,6 +131,36 @@
 except for late records and for the first record written after the clamp
 reference was dropped.
 
+Hold-off changes
+~~~~~~~~~~~~~~~~
+
+A written ``HOLDOFF`` applies from the cycle in which the partition performs
+the write, to the records already in the merge as well as to later ones.
+Raising it only makes lone records wait longer, so no record becomes late.
+
+Lowering it from ``H`` to ``H'`` lets every lone record whose age has reached
+``H' + k`` leave its node at once. A record with an earlier time can then
+still be on its way up from a lower level, where the old value held it, and
+it leaves the merge after the later record. It is late under the rule of
+section Record path. It keeps its time, increments ``LATE_COUNT[d]`` of its
+own detector and is written to the FIFO behind the later record, which
+releases it as soon as it is at the head. No record is lost or repeated, and
+the records that arrive after the change keep their order.
+
+Only a record that is in the merge when the new value takes effect can become
+late in this way, and only if its time after the fine offset,
+``ts + FINE_OFFSET[d]``, lies from ``n - H - 3`` to ``n - H'``, where ``n`` is
+the partition's copy of ``ts_now`` in that cycle. Each record that leaves a
+node ahead of it while it waits there, as in a burst, widens this range by one
+cycle at both ends.
+
+At the top, such a record arrives in the same input as the later record and
+behind it, so the top merge cannot restore the order. It is late at the top
+merge as well and increments ``TOP_LATE_COUNT`` once, and the window takes it
+as a late record (section Coincidence window). The top merge keeps the order
+of every other record. A lowering made while the partition holds no record
+makes none late.
+
 Transit offset
 ~~~~~~~~~~~~~~
 
@@ -249,6 +279,16 @@
 writes the beam number into the channel. A record that leaves earlier than the
 one before it increments ``TOP_LATE_COUNT``.
 
+A change of ``TOP_HOLDOFF`` while records flow acts on the top merge as a
+change of ``HOLDOFF`` acts on a partition's merge (section Hold-off changes).
+Raising it makes no record late. Lowering it from ``H`` to ``H'`` can make
+late only a record that is in the top merge when the new value takes effect,
+with an adjusted time from ``ts_now - TOP_RELEASE_LAG - H - 2`` to
+``ts_now - TOP_RELEASE_LAG - H'``, widened in the same way by records queued
+ahead of it. Such a record increments ``TOP_LATE_COUNT``, and the window takes
+it as a late record. The timeout of an open window shortens with the new
+value.
+
 Coincidence window
 ~~~~~~~~~~~~~~~~~~
 
--- a/model/evb_model.sv
+++ b/model/evb_model.sv
@@ -198,6 +198,7 @@
     longint      record_count[N_BEAMS][N_DET];
     longint      late_count[N_BEAMS][N_DET];
     longint      top_late_count;
+    int          late_possible[N_BEAMS][N_DET];   // may turn late since HOLDOFF was lowered
 
     bit          open;
     evb_event    current;
@@ -228,8 +229,9 @@
         ref_time[b]    = '0;
         clamp_count[b] = 0;
         for (int d = 0; d < N_DET; d++) begin
-          record_count[b][d] = 0;
-          late_count[b][d]   = 0;
+          record_count[b][d]  = 0;
+          late_count[b][d]    = 0;
+          late_possible[b][d] = 0;
         end
       end
       top_late_count  = 0;
@@ -327,6 +329,31 @@
       top_queue.insert(pos, e);
     endfunction
 
+    // HOLD-OFF CHANGES
+    // The partition's HOLDOFF went from high to low in a cycle in which its
+    // copy of ts_now lay from first_now to last_now. A record still in the
+    // merge then can turn late only if its time after the fine offset lies
+    // from n - high - 3 to n - low, widened by queued records at both ends.
+    // Every record accepted with such a time is counted, whether it had left
+    // the merge or not. A raise makes no record late.
+    function int lower_holdoff(int beam, int high, int low, stamp_t first_now, stamp_t last_now,
+                               int queued);
+      stamp_t first;
+      stamp_t span;
+      int     total;
+      first = first_now - stamp_t'(high + 3 + queued);
+      span  = last_now - stamp_t'(low - queued) - first;
+      total = 0;
+      for (int d = 0; d < N_DET; d++)
+        late_possible[beam][d] = 0;
+      for (int i = 0; i < partition_queue[beam].size(); i++)
+        if (stamp_t'(partition_queue[beam][i].merged - first) <= span) begin
+          late_possible[beam][partition_queue[beam][i].det]++;
+          total++;
+        end
+      return total;
+    endfunction
+
     // The clamp reference is gone once a partition has emptied and the reference is due.
     function void drop_references();
       for (int b = 0; b < N_BEAMS; b++)
--- a/tb/tb_puppis_evb.sv
+++ b/tb/tb_puppis_evb.sv
@@ -3008,10 +3008,8 @@
         mirror(address, value);
         reg_expect(address, value & loop_mask(address), "full-strobe write");
       end
-      // Records are flowing, so HOLDOFF is only raised. Lowering it frees a
-      // later record that has already climbed the merge tree together with an
-      // earlier one still held lower down, and the later one then leaves first,
-      // as a late record that the model does not expect.
+      // Records are flowing, so HOLDOFF is only raised. Lowering it can make
+      // a record late, which the holdoff run checks with traffic of its own.
       1: begin
         if (model.cfg.holdoff[beam] + 2 <= model.cfg.release_lag[beam] - 8)
           configure(part_address(beam, P_HOLDOFF), model.cfg.holdoff[beam] + 2);
@@ -3183,6 +3181,170 @@
     $display("FIGURE refused_writes %0d", refused_checked);
   endtask
 
+  // HOLD-OFF LOWERED UNDER LOAD
+  // Each step raises one partition's HOLDOFF and then lowers it while all
+  // four beams carry records, and reads that partition's late counters after
+  // each change. The primary beam fires nothing near a lowering, so a record
+  // that may turn late finds no window whether it is late or not, and the
+  // list must still be the model's exactly.
+  localparam int HOLDOFF_STEPS     = 9;        // per phase, three on each secondary beam
+  localparam int HOLDOFF_LEAD      = 400;      // train start to the first change
+  localparam int HOLDOFF_SLOT      = 1_000;    // from one change to the next
+  localparam int HOLDOFF_WRITE_MAX = 32;       // cycles a partition write may take
+  localparam int HOLDOFF_LOWEST    = 16;       // above the bench's offer latency and a burst
+  localparam int HOLDOFF_HIGHEST   = 56;       // RELEASE_LAG - 8
+  localparam int HOLDOFF_MARGIN    = 4;        // cycles either side of a primary gap
+  localparam int HOLDOFF_DROPS [HOLDOFF_STEPS] = '{1, 2, 4, 8, 12, 16, 24, 32, 40};
+
+  typedef struct {
+    int     beam;
+    int     high;              // HOLDOFF before the change
+    int     low;               // HOLDOFF after it
+    stamp_t at;                // ts_now when the lowering write starts
+  } holdoff_step_t;
+
+  int holdoff_possible;        // records that could turn late, over all steps
+  int holdoff_late;            // records counted late
+
+  // No primary record may open a window that a record of a step's range
+  // could join, so primary adjusted times within WINDOW cycles before the
+  // range, or inside it, are left out. The range allows for the write's
+  // span and for one record per detector queued ahead, as particles are at
+  // least 10 cycles apart.
+  function automatic bit near_change(stamp_t t0, holdoff_step_t steps[$]);
+    int primary;
+    int first;
+    int lowest;
+    int highest;
+    int transit;
+    primary = model.cfg.primary;
+    foreach (steps[i]) begin
+      first   = ahead_of(t0 + stamp_t'(beam_delay[primary]) + stamp_t'(model.cfg.transit[primary]),
+                         steps[i].at);
+      transit = int'(model.cfg.transit[steps[i].beam]);
+      lowest  = -2 - steps[i].high - 3 - N_DET + transit - model.cfg.window + 1 - HOLDOFF_MARGIN;
+      highest = HOLDOFF_WRITE_MAX + 1 - steps[i].low + N_DET + transit + HOLDOFF_MARGIN;
+      if (first + jitter >= lowest && first <= highest)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic stamp_t holdoff_train(stamp_t t0, int span, holdoff_step_t steps[$]);
+    stamp_t t;
+    t = t0;
+    while (ahead_of(t, t0) < span) begin
+      void'(particle(t, 350, $urandom_range(99) >= 4 && !near_change(t, steps)));
+      t += stamp_t'($urandom_range(10, 24));
+    end
+    return t;
+  endfunction
+
+  // The raise may make no record late. The lowering is made at its planned
+  // time, which the train has left clear of primary records, and every rise
+  // of a late counter must be among the records that could turn late. Each
+  // of them is late at the top merge as well, which TOP_LATE_COUNT shows at
+  // the end of the phase.
+  task automatic holdoff_step(input holdoff_step_t step, input string phase);
+    stamp_t      first_now;
+    stamp_t      last_now;
+    int          possible;
+    int          rise;
+    int          late;
+    logic [31:0] count;
+    string       name;
+    name = $sformatf("%0s, beam %0d HOLDOFF %0d to %0d", phase, step.beam, step.high, step.low);
+    configure(part_address(step.beam, P_HOLDOFF), step.high);
+    for (int d = 0; d < N_DET; d++)
+      part_expect(step.beam, P_LATE + d, 32'(model.late_count[step.beam][d]),
+                  $sformatf("%0s: LATE_COUNT[%0d] after the raise", name, d));
+    check(ahead_of(step.at, ts_now_cur) > 0, name, "step reached after its planned time");
+    wait_until(step.at);
+
+    // The partition's copy of ts_now lags by a cycle, and the write takes
+    // effect before its answer.
+    first_now = ts_now_cur - 24'd2;
+    unsure_marks.push_back('{cycle, step.beam});
+    configure(part_address(step.beam, P_HOLDOFF), step.low);
+    last_now = ts_now_cur + 24'd1;
+    unsure_marks.push_back('{cycle, step.beam});
+    check(ahead_of(last_now, first_now) <= HOLDOFF_WRITE_MAX, name,
+          $sformatf("write answered after %0d cycles", ahead_of(last_now, first_now)));
+    possible = model.lower_holdoff(step.beam, step.high, step.low, first_now, last_now, N_DET);
+
+    // every record of the range leaves the merge within a few cycles of the change
+    wait_until(last_now + 24'd64);
+    late = 0;
+    for (int d = 0; d < N_DET; d++) begin
+      reg_read(part_address(step.beam, P_LATE + d), count);
+      rise = int'(count) - int'(model.late_count[step.beam][d]);
+      check(rise >= 0 && rise <= model.late_possible[step.beam][d], name,
+            $sformatf("LATE_COUNT[%0d] rose by %0d, and %0d records could turn late", d, rise,
+                      model.late_possible[step.beam][d]));
+      model.late_count[step.beam][d] = count;
+      late += rise;
+    end
+    model.top_late_count += late;
+    holdoff_possible += possible;
+    holdoff_late     += late;
+    $display("holdoff: %0s: %0d records could turn late, %0d did", name, possible, late);
+  endtask
+
+  // Nine steps on the three secondary beams, with drops from 1 to 40 cycles
+  // in random order.
+  task automatic holdoff_phase(input int primary);
+    holdoff_step_t steps[$];
+    holdoff_step_t step;
+    int            drops[$];
+    int            level [N_BEAMS];
+    stamp_t        start;
+    stamp_t        finish;
+    string         phase;
+    phase = $sformatf("holdoff, primary beam %0d", primary);
+    configure(R_CTRL, primary);
+    wait_clear_pass(phase);
+
+    foreach (HOLDOFF_DROPS[i])
+      drops.push_back(HOLDOFF_DROPS[i]);
+    drops.shuffle();
+    for (int b = 0; b < N_BEAMS; b++)
+      level[b] = model.cfg.holdoff[b];
+    start = ts_now_cur + 24'd48;
+    for (int s = 0; s < HOLDOFF_STEPS; s++) begin
+      step.beam = (primary + 1 + s % 3) % N_BEAMS;
+      step.high = $urandom_range(HOLDOFF_HIGHEST,
+                                 (level[step.beam] > HOLDOFF_LOWEST + drops[s]) ?
+                                 level[step.beam] : HOLDOFF_LOWEST + drops[s]);
+      step.low  = step.high - drops[s];
+      step.at   = start + stamp_t'(HOLDOFF_LEAD + s * HOLDOFF_SLOT);
+      level[step.beam] = step.low;
+      steps.push_back(step);
+    end
+    finish = holdoff_train(start, HOLDOFF_LEAD + HOLDOFF_STEPS * HOLDOFF_SLOT, steps);
+
+    foreach (steps[s])
+      holdoff_step(steps[s], phase);
+    wait_until(finish);
+    drain(phase);
+    check_counters(phase);
+    check_partition_counters(phase);
+  endtask
+
+  task automatic test_holdoff();
+    configure(R_WINDOW, 24);
+    configure(R_GUARD, 3);
+    beam_delay = '{0, 4, 8, 12};
+    set_transit(12, 8, 4, 0);
+    set_fine_offsets(15);
+    jitter = 3;
+    wait_clear_pass("holdoff");
+    holdoff_phase(0);
+    holdoff_phase(3);
+    $display("holdoff: %0d records could turn late in %0d steps, %0d were counted late",
+             holdoff_possible, 2 * HOLDOFF_STEPS, holdoff_late);
+    check(holdoff_possible > 0, "holdoff", "no record near any change");
+  endtask
+
   // LOOP
   // Scans run one at a time and STATUS bit 17 may fall between two of them,
   // so the bench first waits long enough for all three.
@@ -3583,10 +3745,7 @@
       det_last_ts[i]  = '0;
       det_queue[i].delete();
     end
-    active_beams     = 4'b1111;
-    jitter           = 1;
     for (int b = 0; b < N_BEAMS; b++) begin
-      beam_delay[b]      = 0;
       beam_quiet_from[b] = 0;
       part_busy[b]       = 1'b0;
     end
@@ -3594,11 +3753,6 @@
     last_adjusted    = '0;
     have_adjusted    = 1'b0;
 
-    ready_permille       = 1000;
-    ready_hold_low       = 1'b0;
-    ready_burst_permille = 0;
-    ready_burst_max      = 0;
-    ready_burst_left     = 0;
     current_event        = null;
     dut_events.delete();
     in_event             = 1'b0;
@@ -3626,21 +3780,37 @@
     events_sent          = 0;
     output_quiet         = 1'b1;
 
-    rready_delay_max = 1;
-    bready_delay_max = 1;
     writes_pending   = 0;
     reads_pending    = 0;
     r_cycle          = 0;
     b_cycle          = 0;
-    loop_rewrites    = 0;
     bus_start        = 1'b0;
     bus_strobe       = 4'hF;
     bus_lead         = 0;
     agent_start      = 1'b0;
     agent_axil_only  = 1'b0;
     refused_checked  = 0;
+    holdoff_possible = 0;
+    holdoff_late     = 0;
     test_index       = -1;
     test_done        = 1'b0;
+    bench_defaults();
+  endfunction
+
+  // Settings of the bench's own that tests change
+  function automatic void bench_defaults();
+    active_beams = 4'b1111;
+    jitter       = 1;
+    for (int b = 0; b < N_BEAMS; b++)
+      beam_delay[b] = 0;
+    ready_permille       = 1000;
+    ready_hold_low       = 1'b0;
+    ready_burst_permille = 0;
+    ready_burst_max      = 0;
+    ready_burst_left     = 0;
+    rready_delay_max     = 1;
+    bready_delay_max     = 1;
+    loop_rewrites        = 0;
   endfunction
 
   // The bench starts in test mode, where the reset synchronizers pass their
@@ -3663,27 +3833,61 @@
       beam_quiet_from[b] = cycle + 16;
   endtask
 
+  // A later test of a list starts from both resets and the bench's own
+  // settings, as the first one does after power-on.
+  task automatic restart_test();
+    @(negedge clk);
+    core_reset(CORE_RESET_MIN, 1'b1, 1'b0);
+    bench_defaults();
+    repeat (6) @(posedge clk);
+  endtask
+
   // Each test runs in a process of its own, which keeps every process's
-  // code a manageable size for the compiler.
-  localparam string TESTS [12] = '{"workload", "idle", "onebeam", "stall", "cases", "timejump",
+  // code a manageable size for the compiler. A run takes one test or a list
+  // of them, such as +test=registers,strobes, which run in that order.
+  localparam string TESTS [13] = '{"workload", "idle", "onebeam", "stall", "cases", "timejump",
                                    "registers", "resets", "loop", "bist", "bist_done",
-                                   "strobes"};
+                                   "strobes", "holdoff"};
 
   initial begin
+    string test_list;
+    string names[$];
+    int    from;
+    int    index;
     init_bench();
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    from = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        names.push_back(test_list.substr(from, i - 1));
+        from = i + 1;
+      end
     model = new();
     restart_trace();
     power_on();
-    foreach (TESTS[i])
-      if (test_name == TESTS[i])
-        test_index = i;
-    if (test_index < 0) begin
-      fail($sformatf("unknown test %0s", test_name));
-      test_done = 1'b1;
+
+    // a test process runs once, so a name may not come twice
+    foreach (names[n]) begin
+      if (n > 0)
+        restart_test();
+      test_name = names[n];
+      index     = -1;
+      foreach (TESTS[i])
+        if (names[n] == TESTS[i])
+          index = i;
+      for (int m = 0; m < n; m++)
+        if (names[m] == names[n])
+          index = -1;
+      if (index < 0) begin
+        fail($sformatf("unknown or repeated test %0s", names[n]));
+        break;
+      end
+      test_done  = 1'b0;
+      test_index = index;
+      wait (test_done);
     end
-    wait (test_done);
+    test_name = test_list;
 
     wait_cycles(8);
     latency_summary();
@@ -3710,5 +3914,6 @@
   initial begin @(posedge clk); wait (test_index == 9); test_bist();      test_done = 1'b1; end
   initial begin @(posedge clk); wait (test_index == 10); test_bist_done(); test_done = 1'b1; end
   initial begin @(posedge clk); wait (test_index == 11); test_strobes();  test_done = 1'b1; end
+  initial begin @(posedge clk); wait (test_index == 12); test_holdoff();  test_done = 1'b1; end
 
 endmodule
