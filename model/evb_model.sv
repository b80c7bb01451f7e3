package evb_model_pkg;

  import evb_pkg::N_SLOTS;
  import evb_pkg::N_BEAMS;
  import evb_pkg::N_DET;

  typedef logic [23:0] stamp_t;
  typedef logic [63:0] word_t;

  localparam int unsigned FUTURE_SPAN = 1 << 17;
  localparam int          HIST_BINS   = 256;

  // SERIAL TIME
  // A time is ahead of now while it lies 1 to 2^17 cycles in front of it.
  // The top treats every time as due, but the model decides the top order
  // before the records have reached the top, when their times can still read
  // as ahead. For a time that is due the two orders agree, so the model uses
  // this one throughout.
  function automatic bit is_ahead(stamp_t x, stamp_t now);
    stamp_t ahead;
    ahead = x - now;
    return ahead != 0 && ahead <= stamp_t'(FUTURE_SPAN);
  endfunction

  function automatic stamp_t order_key(stamp_t x, stamp_t now);
    return x - now - stamp_t'(FUTURE_SPAN + 1);
  endfunction

  function automatic bit earlier(stamp_t x, stamp_t y, stamp_t now);
    return order_key(x, now) < order_key(y, now);
  endfunction

  // RECORD FIELDS
  function automatic stamp_t rec_time(word_t w);
    return w[63:40];
  endfunction

  function automatic int rec_beam(word_t w);
    return int'(w[39:38]);
  endfunction

  function automatic string record_text(word_t w);
    return $sformatf("t=%06h b%0d d%0d peak=%03h area=%04h width=%02h", w[63:40], w[39:38],
                     w[37:35], w[34:23], w[22:7], w[6:0]);
  endfunction

  // HEADER FIELDS
  function automatic word_t make_header(stamp_t t, logic [4:0] channel, int count, bit doublet,
                                        bit overflow, int dropped, int number);
    word_t w;
    w[63:40] = t;
    w[39:35] = channel;
    w[34:30] = 5'(count);
    w[29]    = doublet;
    w[28]    = overflow;
    w[27:20] = (dropped > 255) ? 8'd255 : 8'(dropped);
    w[19:0]  = 20'(number);
    return w;
  endfunction

  function automatic int header_count(word_t w);
    return int'(w[34:30]);
  endfunction

  function automatic string header_text(word_t w);
    return $sformatf("t=%06h ch=b%0d/d%0d k=%0d doublet=%0b overflow=%0b dropped=%0d seq=%0d",
                     w[63:40], w[39:38], w[37:35], w[34:30], w[29], w[28], w[27:20], w[19:0]);
  endfunction

  // REGISTER WRITES
  // Only a write with all four strobes high reaches a register. Every other
  // write is answered SLVERR and changes nothing, whatever its address.
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic bit write_refused(logic [3:0] strobe);
    return strobe != 4'hF;
  endfunction

  function automatic logic [1:0] write_response(logic [11:0] address, logic [3:0] strobe);
    if (write_refused(strobe) || address[11])
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // HISTOGRAM AND LOOP ARITHMETIC
  // Histogram i serves the i-th beam other than the primary, in rising beam order.
  function automatic int hist_index(int beam, int primary);
    return (beam > primary) ? beam - 1 : beam;
  endfunction

  function automatic int unsigned next_offset(int unsigned offset, int peak_bin, int target,
                                              int unsigned step);
    longint change;
    longint result;
    change = longint'(peak_bin) - longint'(target);
    if (change > longint'(step))
      change = longint'(step);
    if (change < -longint'(step))
      change = -longint'(step);
    result = longint'(offset) - change;
    if (result < 0)
      result = 0;
    if (result > 65535)
      result = 65535;
    return 32'(result);
  endfunction

  // SETTINGS
  class evb_config;
    int          primary;
    int          window;
    int          guard;
    int          top_holdoff;
    int          top_release_lag;
    int          holdoff      [N_BEAMS];
    int          release_lag  [N_BEAMS];
    int unsigned transit      [N_BEAMS];
    int          fine         [N_BEAMS][N_DET];
    bit          loop_enable;
    int          loop_target;
    int unsigned loop_min_count;
    int unsigned loop_step;
    int unsigned loop_interval;

    function new();
      reset();
    endfunction

    function void reset();
      primary         = 0;
      window          = 64;
      guard           = 4;
      top_holdoff     = 16;
      top_release_lag = 64;
      loop_enable     = 0;
      loop_target     = 16;
      loop_min_count  = 32;
      loop_step       = 4;
      loop_interval   = 65536;
      for (int b = 0; b < N_BEAMS; b++) begin
        holdoff[b]     = 32;
        release_lag[b] = 64;
        transit[b]     = 0;
        for (int d = 0; d < N_DET; d++)
          fine[b][d] = 0;
      end
    endfunction

    // Cycles from the opening time after which an idle window closes on its own.
    function int timeout_span();
      return window + top_release_lag + top_holdoff + 16;
    endfunction
  endclass

  // EVENT
  class evb_event;
    stamp_t     t;
    logic [4:0] channel;
    bit         doublet;
    bit         overflow;
    int         dropped;
    int         number;            // event number from the header
    bit         closed_by_record;  // else by the timeout
    stamp_t     closer;            // time of the record that closed it
    word_t      records[$];

    function word_t header();
      return make_header(t, channel, records.size(), doublet, overflow, dropped, number);
    endfunction

  endclass

  // RECORD IN FLIGHT
  class evb_entry;
    int     beam;
    int     det;
    int     order;       // acceptance order
    int     written;     // order of writing into the partition FIFO
    stamp_t merged;      // time after the fine offset, as the partition merge sees it
    int unsigned offset; // transit offset in use when the record was accepted
    word_t  rec;         // record as the top should see it
  endclass

  // EVENT BUILDER
  // Records go in as the detectors deliver them. Each partition orders its own
  // records and adds the transit offset, then the top order is rebuilt and the
  // window rules are applied in that order.
  class evb_builder;
    evb_config   cfg;
    stamp_t      now;

    evb_entry    partition_queue[N_BEAMS][$];
    evb_entry    top_queue[$];
    evb_entry    stream[N_BEAMS][$];    // records in partition FIFO order, until the bench takes them
    int          accepted;
    int          written;

    bit          ref_valid  [N_BEAMS];
    stamp_t      ref_time   [N_BEAMS];
    bit          decrease_pending [N_BEAMS];
    bit          offset_seen[N_BEAMS];
    int unsigned last_offset[N_BEAMS];    // offset of the last record through the transit stage
    longint      clamp_count[N_BEAMS];
    longint      record_count[N_BEAMS][N_DET];
    longint      late_count[N_BEAMS][N_DET];
    longint      top_late_count;
    int          late_possible[N_BEAMS][N_DET];   // may turn late since HOLDOFF was lowered

    bit          open;
    evb_event    current;
    int          next_number;
    evb_event    events[$];

    longint      event_count;
    longint      doublet_count;
    longint      dropped_count;
    longint      unmatched_count;
    longint      refused_count;

    longint unsigned hist[3][HIST_BINS];
    bit          refuse_updates;

    function new();
      cfg = new();
      reset();
    endfunction

    // CORE RESET
    function void reset();
      cfg.reset();
      for (int b = 0; b < N_BEAMS; b++) begin
        partition_queue[b].delete();
        stream[b].delete();
        ref_valid[b]   = 0;
        ref_time[b]    = '0;
        decrease_pending[b] = 0;
        offset_seen[b] = 0;
        last_offset[b] = 0;
        clamp_count[b] = 0;
        for (int d = 0; d < N_DET; d++) begin
          record_count[b][d]  = 0;
          late_count[b][d]    = 0;
          late_possible[b][d] = 0;
        end
      end
      top_late_count  = 0;
      top_queue.delete();
      events.delete();
      accepted        = 0;
      written         = 0;
      open            = 0;
      current         = null;
      next_number     = 0;
      event_count     = 0;
      doublet_count   = 0;
      dropped_count   = 0;
      unmatched_count = 0;
      refused_count   = 0;
      refuse_updates  = 0;
      clear_histograms();
    endfunction

    function void clear_histograms();
      for (int i = 0; i < 3; i++)
        for (int bin = 0; bin < HIST_BINS; bin++)
          hist[i][bin] = 0;
    endfunction

    // Record as the top delivers it: adjusted time and full channel written.
    function word_t adjusted(int beam, int det, word_t raw);
      word_t rec;
      rec        = raw;
      rec[63:40] = raw[63:40] + stamp_t'(cfg.fine[beam][det]) + stamp_t'(cfg.transit[beam]);
      rec[39:35] = {2'(beam), 3'(det)};
      return rec;
    endfunction

    // PARTITION STAGE
    function void push(int beam, int det, word_t raw);
      evb_entry e;
      int       pos;
      e        = new();
      e.beam   = beam;
      e.det    = det;
      e.order  = accepted++;
      e.merged = raw[63:40] + stamp_t'(cfg.fine[beam][det]);
      e.offset = cfg.transit[beam];
      e.rec    = raw;
      e.rec[39:35] = {2'(beam), 3'(det)};
      record_count[beam][det]++;

      pos = partition_queue[beam].size();
      while (pos > 0 && partition_before(e, partition_queue[beam][pos-1]))
        pos--;
      partition_queue[beam].insert(pos, e);
    endfunction

    function bit partition_before(evb_entry a, evb_entry b);
      if (a.merged != b.merged)
        return earlier(a.merged, b.merged, now);
      if (a.det != b.det)
        return a.det < b.det;
      return a.order < b.order;
    endfunction

    function bit top_before(evb_entry a, evb_entry b);
      bit a_primary;
      bit b_primary;
      if (rec_time(a.rec) != rec_time(b.rec))
        return earlier(rec_time(a.rec), rec_time(b.rec), now);
      a_primary = (a.beam == cfg.primary);
      b_primary = (b.beam == cfg.primary);
      if (a_primary != b_primary)
        return a_primary;
      if (a.beam != b.beam)
        return a.beam < b.beam;
      return a.written < b.written;
    endfunction

    // Transit stage: offset, then the clamp against the last record written.
    // The stage clamps only after a decrease of the offset, until the first
    // record that needs no clamp.
    function void transit_stage(evb_entry e);
      stamp_t a;
      int     pos;
      bit     clamp;
      a = e.merged + stamp_t'(e.offset);
      if (offset_seen[e.beam] && e.offset < last_offset[e.beam])
        decrease_pending[e.beam] = 1;
      offset_seen[e.beam] = 1;
      last_offset[e.beam] = e.offset;
      clamp = decrease_pending[e.beam] && ref_valid[e.beam] && earlier(a, ref_time[e.beam], now);
      if (clamp) begin
        a = ref_time[e.beam];
        clamp_count[e.beam]++;
      end else begin
        decrease_pending[e.beam] = 0;
      end
      ref_valid[e.beam] = 1;
      ref_time[e.beam]  = a;
      e.rec[63:40]      = a;
      e.written         = written++;
      stream[e.beam].push_back(e);

      pos = top_queue.size();
      while (pos > 0 && top_before(e, top_queue[pos-1]))
        pos--;
      top_queue.insert(pos, e);
    endfunction

    // HOLD-OFF CHANGES
    // The partition's HOLDOFF went from high to low in a cycle in which its
    // copy of ts_now lay from first_now to last_now. A record still in the
    // merge then can turn late only if its time after the fine offset lies
    // from n - high - 3 to n - low, widened by queued records at both ends.
    // Every record accepted with such a time is counted, whether it had left
    // the merge or not. A raise makes no record late.
    function int lower_holdoff(int beam, int high, int low, stamp_t first_now, stamp_t last_now,
                               int queued);
      stamp_t first;
      stamp_t span;
      int     total;
      first = first_now - stamp_t'(high + 3 + queued);
      span  = last_now - stamp_t'(low - queued) - first;
      total = 0;
      for (int d = 0; d < N_DET; d++)
        late_possible[beam][d] = 0;
      for (int i = 0; i < partition_queue[beam].size(); i++)
        if (stamp_t'(partition_queue[beam][i].merged - first) <= span) begin
          late_possible[beam][partition_queue[beam][i].det]++;
          total++;
        end
      return total;
    endfunction

    // The clamp reference is gone once a partition has emptied and the reference is due.
    function void drop_references();
      for (int b = 0; b < N_BEAMS; b++) begin
        ref_valid[b] = 0;
        decrease_pending[b] = 0;
      end
    endfunction

    // Every record still to come has a time no earlier than horizon, so every
    // record before it is final and can go through the window.
    function void flush(stamp_t horizon, bit all = 0);
      for (int b = 0; b < N_BEAMS; b++)
        while (partition_queue[b].size() > 0 &&
               (all || earlier(partition_queue[b][0].merged, horizon, now)))
          transit_stage(partition_queue[b].pop_front());
      while (top_queue.size() > 0 && (all || earlier(rec_time(top_queue[0].rec), horizon, now)))
        take(top_queue.pop_front().rec);
    endfunction

    // COINCIDENCE WINDOW
    function void take(word_t rec);
      stamp_t x;
      int     beam;
      int     distance;
      x    = rec_time(rec);
      beam = rec_beam(rec);
      if (open) begin
        if (earlier(x, current.t, now)) begin
          unmatched_count++;
          return;
        end
        distance = int'(stamp_t'(x - current.t));
        if (distance >= cfg.window) begin
          close(0, 1, x);
        end else if (beam == cfg.primary) begin
          if (distance <= cfg.guard)
            add(rec);
          else begin
            close(1, 1, x);
            open_window(rec);
          end
          return;
        end else begin
          add(rec);
          hist_update(hist_index(beam, cfg.primary), distance);
          return;
        end
      end
      if (beam == cfg.primary)
        open_window(rec);
      else
        unmatched_count++;
    endfunction

    // A late record reaches the window out of time order, so the bench hands
    // it over once every record ahead of it has been taken.
    function void take_late(int beam, int det, word_t raw, stamp_t adjusted_time,
                            bit partition_late, bit merge_late);
      word_t rec;
      rec        = raw;
      rec[63:40] = adjusted_time;
      rec[39:35] = {2'(beam), 3'(det)};
      record_count[beam][det]++;
      accepted++;
      if (partition_late)
        late_count[beam][det]++;
      if (merge_late)
        top_late_count++;
      take(rec);
    endfunction

    function void open_window(word_t rec);
      current         = new();
      current.t       = rec_time(rec);
      current.channel = rec[39:35];
      current.records.push_back(rec);
      open = 1;
    endfunction

    function void add(word_t rec);
      if (current.records.size() < N_SLOTS)
        current.records.push_back(rec);
      else begin
        current.overflow = 1;
        current.dropped++;
        dropped_count++;
      end
    endfunction

    function void close(bit doublet, bit by_record = 0, stamp_t closer = '0);
      current.doublet          = doublet;
      current.closed_by_record = by_record;
      current.closer           = closer;
      current.number           = next_number;
      next_number              = (next_number + 1) % (1 << 20);
      events.push_back(current);
      event_count++;
      if (doublet)
        doublet_count++;
      open    = 0;
      current = null;
    endfunction

    // Window closed by the timeout once nothing is left upstream.
    function void timeout();
      if (open)
        close(0);
    endfunction

    // HISTOGRAMS
    function void hist_update(int index, int bin);
      if (refuse_updates) begin
        refused_count++;
        return;
      end
      if (hist[index][bin] != 64'(32'hFFFF_FFFF))
        hist[index][bin]++;
    endfunction

    function int peak_bin(int index);
      int best;
      best = 0;
      for (int bin = 1; bin < HIST_BINS; bin++)
        if (hist[index][bin] > hist[index][best])
          best = bin;
      return best;
    endfunction

    function longint unsigned peak_count(int index);
      return hist[index][peak_bin(index)];
    endfunction

    // PEAK register: bin in 7:0, count saturating in 31:8.
    function logic [31:0] peak_word(int index);
      longint unsigned count;
      count = peak_count(index);
      if (count > 64'hFF_FFFF)
        count = 64'hFF_FFFF;
      return {24'(count), 8'(peak_bin(index))};
    endfunction

  endclass

endpackage
