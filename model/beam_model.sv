package beam_model_pkg;

  // SIZES
  localparam int N_DET        = 8;
  localparam int MERGE_LEVELS = 3;
  localparam int FIFO_DEPTH   = 1024;
  localparam int FUTURE_SPAN  = 1 << 17;
  localparam int AHEAD_LIMIT  = 512;

  // REGISTER ADDRESSES
  localparam int ADDR_ID           = 'h00;
  localparam int ADDR_HOLDOFF      = 'h01;
  localparam int ADDR_RELEASE_LAG  = 'h02;
  localparam int ADDR_TRANSIT      = 'h03;
  localparam int ADDR_STATUS       = 'h04;
  localparam int ADDR_CLAMP_COUNT  = 'h05;
  localparam int ADDR_FINE_OFFSET  = 'h08;
  localparam int ADDR_RECORD_COUNT = 'h10;
  localparam int ADDR_LATE_COUNT   = 'h18;

  localparam bit [31:0] ID_VALUE          = 32'h0000_4245;
  localparam bit [11:0] HOLDOFF_RESET     = 12'd32;
  localparam bit [15:0] RELEASE_LAG_RESET = 16'd64;

  typedef bit [23:0] ts_t;

  // TIME BASE
  function automatic bit ts_ahead(ts_t x, ts_t now);
    ts_t diff;
    diff = x - now;
    return diff != 0 && int'(diff) <= FUTURE_SPAN;
  endfunction

  function automatic bit ts_due(ts_t x, ts_t now);
    return !ts_ahead(x, now);
  endfunction

  function automatic int ts_age(ts_t x, ts_t now);
    ts_t diff;
    if (ts_ahead(x, now))
      return 0;
    diff = now - x;
    return int'(diff);
  endfunction

  function automatic ts_t ts_key(ts_t x, ts_t now);
    return x - now - ts_t'(FUTURE_SPAN + 1);
  endfunction

  function automatic bit ts_earlier(ts_t x, ts_t y, ts_t now);
    return ts_key(x, now) < ts_key(y, now);
  endfunction

  // Signed distance from now, for times that lie within a few thousand cycles.
  function automatic int ts_offset(ts_t x, ts_t now);
    ts_t diff;
    diff = x - now;
    return diff[23] ? int'(diff) - (1 << 24) : int'(diff);
  endfunction

  // RECORD FIELDS
  function automatic ts_t rec_time(bit [63:0] data);
    return data[63:40];
  endfunction

  function automatic bit [63:0] rec_with_time(bit [63:0] data, ts_t time_value);
    bit [63:0] result;
    result = data;
    result[63:40] = time_value;
    return result;
  endfunction

  function automatic bit [63:0] rec_with_detector(bit [63:0] data, int det);
    bit [63:0] result;
    result = data;
    result[39:35] = {2'b00, 3'(det)};
    return result;
  endfunction

  class beam_record;
    bit [63:0] raw;               // as offered by the detector
    bit [63:0] data;              // as expected on rec_data
    int        det;
    longint    seq;
    ts_t       merge_time;        // timestamp plus fine offset
    ts_t       adjusted;          // after the transit stage
    longint    emit_sample;
    longint    due_sample;        // first sample with adjusted + L due, -1 before
    bit        in_time;
    bit        late;
    bit        fresh_reference;   // written with no clamp reference held
    bit        stale;             // held at a jump, or accepted far ahead

    function new();
      due_sample = -1;
      emit_sample = -1;
    endfunction
  endclass

  class beam_model;

    // REGISTERS
    bit [11:0] holdoff;
    bit [15:0] release_lag;
    bit [15:0] transit_offset;
    bit [31:0] clamp_count;
    bit [7:0]  fine_offset [N_DET];
    bit [31:0] record_count [N_DET];
    bit [31:0] late_count [N_DET];

    // RECORD STATE
    beam_record pool[$];          // accepted, not yet out of the merge
    beam_record fifo[$];          // written, not yet taken on rec_
    bit         last_valid;
    ts_t        last_time;
    bit         last_stale;
    bit         ref_valid;
    ts_t        ref_time;
    bit         decrease_pending;
    bit         have_prev;
    ts_t        prev_now;         // partition's copy of ts_now in the last cycle
    longint     seq;

    function new();
      reset();
    endfunction

    function void reset();
      holdoff = HOLDOFF_RESET;
      release_lag = RELEASE_LAG_RESET;
      transit_offset = '0;
      clamp_count = '0;
      foreach (fine_offset[d]) begin
        fine_offset[d] = '0;
        record_count[d] = '0;
        late_count[d] = '0;
      end
      pool.delete();
      fifo.delete();
      last_valid = 0;
      last_time = '0;
      last_stale = 0;
      ref_valid = 0;
      ref_time = '0;
      decrease_pending = 0;
      have_prev = 0;
      prev_now = '0;
      seq = 0;
    endfunction

    // INGRESS
    // The input judges a record against the copy of ts_now of the cycle in
    // which it was offered, one sample before it is taken.
    function beam_record accept(int det, bit [63:0] raw, ts_t now, longint sample);
      beam_record rec;
      ts_t        offered_now;
      ts_t        ahead;
      rec = new();
      rec.raw = raw;
      rec.det = det;
      rec.seq = seq++;
      rec.merge_time = rec_time(raw) + ts_t'(fine_offset[det]);
      rec.in_time = ts_offset(now, rec.merge_time) <= int'(holdoff) - 6;
      offered_now = have_prev ? prev_now : now - ts_t'(1);
      ahead = rec.merge_time - offered_now;
      rec.stale = int'(ahead) > AHEAD_LIMIT && int'(ahead) <= FUTURE_SPAN;
      record_count[det]++;
      pool.push_back(rec);
      return rec;
    endfunction

    // A stale record counts as earlier than every other, and two stale
    // records keep the order of their keys.
    function bit rec_earlier(ts_t x, bit x_stale, ts_t y, bit y_stale, ts_t now);
      if (x_stale != y_stale)
        return x_stale;
      return ts_earlier(x, y, now);
    endfunction

    // Position of the record that the merge tree forwards next.
    function int earliest_in_pool(ts_t now);
      int best;
      best = -1;
      foreach (pool[i]) begin
        if (best < 0)
          best = i;
        else if (rec_earlier(pool[i].merge_time, pool[i].stale, pool[best].merge_time, pool[best].stale, now))
          best = i;
        else if (pool[i].merge_time == pool[best].merge_time && pool[i].stale == pool[best].stale &&
                 (pool[i].det < pool[best].det ||
                  (pool[i].det == pool[best].det && pool[i].seq < pool[best].seq)))
          best = i;
      end
      return best;
    endfunction

    // JUMPS
    // Any step of ts_now other than one cycle is a jump, a restart of the
    // clock included. Every record held turns stale and the clamp reference
    // goes. The merge's reference goes only while a record is held, and no
    // record leaves the merge in the cycle of the jump.
    function bit jump(ts_t now);
      bit jumped;
      jumped = have_prev && now != prev_now + ts_t'(1);
      have_prev = 1;
      prev_now = now;
      if (!jumped)
        return 0;
      if (held() > 0)
        last_valid = 0;
      ref_valid = 0;
      decrease_pending = 0;
      foreach (pool[i])
        mark_stale(pool[i]);
      foreach (fifo[i])
        mark_stale(fifo[i]);
      return 1;
    endfunction

    // The release of a record held at a jump no longer follows its time, and
    // one still on its way to the FIFO head can take a few cycles to get there.
    function void mark_stale(beam_record rec);
      rec.stale = 1;
      rec.in_time = 0;
    endfunction

    // MERGE AND TRANSIT
    // The merge is modelled by its order only: a record leaves once it is the
    // earliest held and its age reaches the hold-off of the last level, or at
    // once if it is stale.
    function void step(ts_t now, longint sample);
      int index;
      beam_record rec;
      ts_t adjusted;
      bit clamp;
      bit jumped;

      jumped = jump(now);
      forever begin
        if (ref_valid && fifo.size() == 0 && ts_due(ref_time, now))
          ref_valid = 0;
        if (last_valid && ts_due(last_time, now) && ts_age(last_time, now) >= ts_t'(1 << 23))
          last_valid = 0;
        if (last_valid && !ts_due(last_time, now) && ts_t'(last_time - now) > ts_t'(AHEAD_LIMIT))
          last_valid = 0;
        if (pool.size() == 0 || jumped)
          break;
        index = earliest_in_pool(now);
        rec = pool[index];
        if (!rec.stale && (!ts_due(rec.merge_time, now) || ts_age(rec.merge_time, now) < int'(holdoff) + MERGE_LEVELS))
          break;
        pool.delete(index);

        rec.late = last_valid && rec_earlier(rec.merge_time, rec.stale, last_time, last_stale, now);
        last_valid = 1;
        last_time = rec.merge_time;
        last_stale = rec.stale;
        if (rec.late) begin
          late_count[rec.det]++;
        end

        // Clamping only follows a decrease of the offset, and a stale record
        // leaves no reference behind.
        adjusted = rec.merge_time + ts_t'(transit_offset);
        rec.fresh_reference = !ref_valid;
        clamp = decrease_pending && ref_valid && !rec.late && !rec.stale && ts_earlier(adjusted, ref_time, now);
        if (clamp) begin
          adjusted = ref_time;
          clamp_count++;
        end
        if (rec.stale) begin
          ref_valid = 0;
          decrease_pending = 0;
        end else begin
          ref_valid = 1;
          ref_time = adjusted;
          if (!rec.late && !clamp)
            decrease_pending = 0;
        end

        rec.adjusted = adjusted;
        rec.emit_sample = sample;
        rec.data = rec_with_time(rec_with_detector(rec.raw, rec.det), adjusted);
        if (rec.stale || ts_due(adjusted + ts_t'(release_lag), now))
          rec.due_sample = sample;
        fifo.push_back(rec);
      end
      if (!ref_valid)
        decrease_pending = 0;
    endfunction

    // Marks the records whose release time has come.
    function void mark_due(ts_t now, longint sample);
      foreach (fifo[i])
        if (fifo[i].due_sample < 0 && (fifo[i].stale || ts_due(fifo[i].adjusted + ts_t'(release_lag), now)))
          fifo[i].due_sample = sample;
    endfunction

    function int held();
      return pool.size() + fifo.size();
    endfunction

    // REGISTERS
    function bit [31:0] read(int addr, bit mbist_done, bit mbist_fail);
      bit [31:0] value;
      value = '0;
      case (addr) inside
        ADDR_ID:          value = ID_VALUE;
        ADDR_HOLDOFF:     value[11:0] = holdoff;
        ADDR_RELEASE_LAG: value[15:0] = release_lag;
        ADDR_TRANSIT:     value[15:0] = transit_offset;
        ADDR_STATUS: begin
          value[10:0] = 11'(fifo.size());
          value[16] = mbist_done;
          value[17] = mbist_fail;
        end
        ADDR_CLAMP_COUNT: value = clamp_count;
        [ADDR_FINE_OFFSET : ADDR_FINE_OFFSET + 7]:   value[7:0] = fine_offset[addr - ADDR_FINE_OFFSET];
        [ADDR_RECORD_COUNT : ADDR_RECORD_COUNT + 7]: value = record_count[addr - ADDR_RECORD_COUNT];
        [ADDR_LATE_COUNT : ADDR_LATE_COUNT + 7]:     value = late_count[addr - ADDR_LATE_COUNT];
        default:          value = '0;
      endcase
      return value;
    endfunction

    function void write(int addr, bit [31:0] value);
      case (addr) inside
        ADDR_HOLDOFF:     holdoff = value[11:0];
        ADDR_RELEASE_LAG: release_lag = value[15:0];
        ADDR_CLAMP_COUNT: clamp_count = '0;
        [ADDR_FINE_OFFSET : ADDR_FINE_OFFSET + 7]:   fine_offset[addr - ADDR_FINE_OFFSET] = value[7:0];
        [ADDR_RECORD_COUNT : ADDR_RECORD_COUNT + 7]: record_count[addr - ADDR_RECORD_COUNT] = '0;
        [ADDR_LATE_COUNT : ADDR_LATE_COUNT + 7]:     late_count[addr - ADDR_LATE_COUNT] = '0;
        default: ;
      endcase
    endfunction

    // A lower offset lets the stage clamp from the next record on.
    function void load_transit(bit [15:0] value);
      if (value < transit_offset)
        decrease_pending = 1;
      transit_offset = value;
    endfunction

  endclass

endpackage
