// Transit stage: adds the beam's transit offset and clamps after a decrease.
module beam_transit
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ts_t         now,
  input  logic [15:0] transit_offset,
  input  logic        transit_load,
  output logic [15:0] offset,          // offset in use

  // FROM THE MERGE
  input  logic        in_valid,
  input  ts_t         in_ts,
  input  logic [37:0] in_body,
  input  logic        in_late,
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
  logic        stage_valid;
  logic        reference_valid;

  ts_t         adjusted_ts;
  ts_t         adjusted_ahead;
  ts_t         reference_ahead;
  logic        adjusted_not_past;
  logic        reference_not_past;
  logic        reference_due;
  logic        earlier;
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
  assign adjusted_ts        = in_ts + ts_t'(offset);
  assign adjusted_ahead     = in_ts + ts_t'(offset) - now;
  assign reference_ahead    = stage_ts - now;
  assign adjusted_not_past  = adjusted_ahead <= ts_t'(FUTURE_SPAN);
  assign reference_not_past = reference_ahead <= ts_t'(FUTURE_SPAN);
  assign reference_due      = !(reference_ahead != '0 && reference_ahead <= ts_t'(FUTURE_SPAN));
  assign earlier            = (adjusted_not_past != reference_not_past) ? reference_not_past : (adjusted_ahead < reference_ahead);
  assign clamp              = reference_valid && !in_late && earlier;
  assign final_ts           = clamp ? stage_ts : adjusted_ts;

  // STAGE
  assign in_ready = (!stage_valid || out_ready) && !fifo_full;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      stage_valid <= load || (stage_valid && !out_ready);
      if (load) begin
        reference_valid <= 1'b1;
      end else if (fifo_empty && reference_due) begin
        reference_valid <= 1'b0;
      end
    end
  end

  // OUTPUT
  assign out_valid = stage_valid;
  assign out_data  = {stage_ts, 2'b00, stage_body};
  assign clamp_inc = leave && stage_clamped;
  assign holding   = stage_valid || reference_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && load && reference_valid && !in_late) begin
      assert (!(ts_key(final_ts, now) < ts_key(stage_ts, now)))
        else $error("beam_transit: record written earlier than its reference");
    end
    if (rst_n && reference_valid) begin
      assert (reference_due == ts_due(stage_ts, now))
        else $error("beam_transit: reference due differs from ts_due");
    end
  end

endmodule
