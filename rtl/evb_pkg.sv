// Shared sizes, record fields and time-base arithmetic of Puppis-EVB.
package evb_pkg;

  // SIZES
  localparam int N_BEAMS        = 4;
  localparam int N_DET          = 8;
  localparam int N_SLOTS        = 8;    // event slots, 8 to 24
  localparam int TS_W           = 24;
  localparam int REC_W          = 64;
  localparam int CFG_ADDR_W     = 6;
  localparam int OFFSET_W       = 16;
  localparam int SCAN_BEAM      = 8;    // chains per partition
  localparam int SCAN_TOP       = 10;   // chains of the top's own logic
  localparam int SCAN_ALL       = SCAN_TOP + N_BEAMS * SCAN_BEAM;
  localparam int FUTURE_SPAN    = 1 << 17;
  localparam int AHEAD_LIMIT    = 512;  // a fine offset puts a record at most 255 ahead

  // RECORD FIELDS
  localparam int TS_LSB         = 40;
  localparam int CH_LSB         = 35;
  localparam int PEAK_LSB       = 23;
  localparam int AREA_LSB       = 7;
  localparam int WIDTH_LSB      = 0;

  typedef logic [TS_W-1:0] ts_t;
  typedef logic [REC_W-1:0] rec_t;

  function automatic ts_t rec_ts(rec_t rec);
    return rec[TS_LSB +: TS_W];
  endfunction

  function automatic rec_t rec_with_ts(rec_t rec, ts_t ts);
    rec_t result;
    result = rec;
    result[TS_LSB +: TS_W] = ts;
    return result;
  endfunction

  // TIME-BASE ORDER
  // A stored time is "future" only while it lies 1 to 2^17 cycles ahead of
  // ts_now. The key maps the oldest possible time to 0 and ts_now + 2^17 to
  // the all-ones value, so keys of live times compare as plain unsigned values.
  function automatic ts_t ts_key(ts_t ts, ts_t now);
    return ts - now - ts_t'(FUTURE_SPAN + 1);
  endfunction

  localparam ts_t KEY_NOW = ts_t'(-(FUTURE_SPAN + 1));

  // Age in cycles of a time that is not in the future, else 0.
  function automatic ts_t ts_age(ts_t ts, ts_t now);
    ts_t ahead;
    ahead = ts - now;
    if (ahead != 0 && ahead <= ts_t'(FUTURE_SPAN))
      return '0;
    return now - ts;
  endfunction

  // A time is due once it is not in the future.
  function automatic logic ts_due(ts_t ts, ts_t now);
    ts_t ahead;
    ahead = ts - now;
    return !(ahead != 0 && ahead <= ts_t'(FUTURE_SPAN));
  endfunction

  // TOP TIME BASE
  // Records reach the top only once they are due in their partition, so no
  // time held there lies ahead of ts_now and every time is due. The key maps
  // ts_now + 1 to 0 and ts_now to the all-ones value, so a time that does
  // read as ahead, as a record released early after a jump can, is the oldest.
  function automatic ts_t top_key(ts_t ts, ts_t now);
    return ts - now - ts_t'(1);
  endfunction

  localparam ts_t TOP_KEY_NOW = '1;

  function automatic ts_t top_age(ts_t ts, ts_t now);
    return now - ts;
  endfunction

endpackage
