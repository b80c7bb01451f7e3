// Transit stage: adds the beam's transit offset and clamps after a decrease.
module beam_transit
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ts_t         now,
  input  logic        jump,            // takes no record, drops the reference
  input  logic [15:0] transit_offset,
  input  logic        transit_load,
  output logic [15:0] offset,          // offset in use

  // FROM THE MERGE
  input  logic        in_valid,
  input  ts_t         in_ts,
  input  logic [37:0] in_body,
  input  logic        in_late,
  input  logic        in_stale,
  output logic        in_ready,

  // TO THE FIFO
  output logic        out_valid,
  output rec_t        out_data,
  input  logic        out_ready,
  input  logic        fifo_full,
  input  logic        fifo_empty,

  output logic        clamp_inc,
  output logic        holding
);

  ts_t         stage_ts;               // also the clamp reference once written
  logic [37:0] stage_body;
  logic        stage_clamped;
  logic        stage_stale;
  logic        stage_valid;
  logic        reference_valid;
  logic        decrease_pending;       // clamping allowed

  ts_t         adjusted_ts;
  ts_t         adjusted_ahead;
  ts_t         reference_ahead;
  logic        adjusted_not_past;
  logic        reference_not_past;
  logic        reference_due;
  logic        earlier;
  logic        offset_lower;
  logic        reference_next;
  logic        settled;
  logic        clamp;
  ts_t         final_ts;
  logic        load;
  logic        leave;
  logic        offset_clk;
  logic        stage_clk;

  // OFFSET
  evb_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (transit_load),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= transit_offset;
    end
  end

  // CLAMP
  // The stage register keeps the last record's time after it has been
  // written, so it is the reference both while it waits and afterwards.
  // A stale record drops it instead, so that no later record is clamped to
  // a time from before a jump.
  assign adjusted_ts        = in_ts + ts_t'(offset);
  assign adjusted_ahead     = in_ts + ts_t'(offset) - now;
  assign reference_ahead    = stage_ts - now;
  assign adjusted_not_past  = adjusted_ahead <= ts_t'(FUTURE_SPAN);
  assign reference_not_past = reference_ahead <= ts_t'(FUTURE_SPAN);
  assign reference_due      = !(reference_ahead != '0 && reference_ahead <= ts_t'(FUTURE_SPAN));
  assign earlier            = (adjusted_not_past != reference_not_past) ? reference_not_past : (adjusted_ahead < reference_ahead);
  assign clamp              = decrease_pending && reference_valid && !in_late && !in_stale && earlier;
  assign final_ts           = clamp ? stage_ts : adjusted_ts;

  // STAGE
  assign in_ready = (!stage_valid || out_ready) && !fifo_full && !jump;
  assign load     = in_valid && in_ready;
  assign leave    = stage_valid && out_ready;

  evb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ts      <= '0;
      stage_body    <= '0;
      stage_clamped <= 1'b0;
    end else begin
      stage_ts      <= final_ts;
      stage_body    <= in_body;
      stage_clamped <= clamp;
    end
  end

  // DECREASE
  // The clamp only repairs the step back of a lower offset. It stops at the
  // first record that is neither late nor stale and needs no clamp, because
  // every later record then follows in order, and when the reference goes.
  // A load lowers the offset for the records after its edge, so a record
  // written in the same cycle cannot end it.
  assign offset_lower   = transit_load && (transit_offset < offset);
  assign reference_next = jump ? 1'b0 :
                          load ? !in_stale :
                          (reference_valid && !(fifo_empty && reference_due));
  assign settled        = load && !in_late && !in_stale && !clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_stale      <= 1'b0;
      reference_valid  <= 1'b0;
      decrease_pending <= 1'b0;
    end else begin
      stage_valid      <= load || (stage_valid && !out_ready);
      stage_stale      <= jump || (load ? in_stale : stage_stale);
      reference_valid  <= reference_next;
      decrease_pending <= offset_lower || (decrease_pending && reference_next && !settled);
    end
  end

  // OUTPUT
  assign out_valid = stage_valid;
  // Bit 38 of the FIFO word carries the stale flag, and the release clears
  // it. A record written in the cycle of a jump is marked here.
  assign out_data  = {stage_ts, 1'b0, stage_stale || jump, stage_body};
  assign clamp_inc = leave && stage_clamped;
  assign holding   = stage_valid || reference_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && load && reference_valid && !in_late && !in_stale) begin
      assert (!(ts_key(final_ts, now) < ts_key(stage_ts, now)))
        else $error("beam_transit: record written earlier than its reference");
    end
    if (rst_n && reference_valid) begin
      assert (reference_due == ts_due(stage_ts, now))
        else $error("beam_transit: reference due differs from ts_due");
    end
  end

endmodule
