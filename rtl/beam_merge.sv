// Eight-way merge by adjusted timestamp with late detection at its output.
module beam_merge
  import evb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  ts_t                now,
  input  logic [11:0]        holdoff,
  input  logic               hold,
  input  logic               jump,          // every record held turns stale
  input  logic               drop_reference,

  // DETECTOR HEADS
  input  logic [7:0]         in_valid,
  input  ts_t [7:0]          in_ts,
  input  logic [7:0][37:0]   in_body,
  input  logic [7:0]         in_stale,
  output logic [7:0]         in_ready,

  // MERGED STREAM
  output logic               out_valid,
  output ts_t                out_ts,
  output logic [37:0]        out_body,
  output logic               out_stale,
  output logic               out_late,
  input  logic               out_ready,

  output logic               late_inc,
  output logic [2:0]         late_detector,
  output logic               holding
);

  localparam ts_t HALF_WRAP = ts_t'(1 << 23);

  logic [3:0]         level1_valid;
  ts_t [3:0]          level1_ts;
  logic [3:0][37:0]   level1_body;
  logic [3:0]         level1_stale;
  logic [3:0]         level1_ready;
  logic [1:0]         level2_valid;
  ts_t [1:0]          level2_ts;
  logic [1:0][37:0]   level2_body;
  logic [1:0]         level2_stale;
  logic [1:0]         level2_ready;

  // LEVEL 1
  for (genvar i = 0; i < 4; i++) begin : g_level1
    beam_merge_node #(.SKID(1'b1)) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .now         (now),
      .threshold   (13'(holdoff) + 13'd1),
      .hold        (hold),
      .jump        (jump),
      .left_valid  (in_valid[2*i]),
      .left_ts     (in_ts[2*i]),
      .left_body   (in_body[2*i]),
      .left_stale  (in_stale[2*i]),
      .left_ready  (in_ready[2*i]),
      .right_valid (in_valid[2*i+1]),
      .right_ts    (in_ts[2*i+1]),
      .right_body  (in_body[2*i+1]),
      .right_stale (in_stale[2*i+1]),
      .right_ready (in_ready[2*i+1]),
      .out_valid   (level1_valid[i]),
      .out_ts      (level1_ts[i]),
      .out_body    (level1_body[i]),
      .out_stale   (level1_stale[i]),
      .out_ready   (level1_ready[i])
    );
  end

  // LEVEL 2
  for (genvar i = 0; i < 2; i++) begin : g_level2
    beam_merge_node #(.SKID(1'b1)) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .now         (now),
      .threshold   (13'(holdoff) + 13'd2),
      .hold        (hold),
      .jump        (jump),
      .left_valid  (level1_valid[2*i]),
      .left_ts     (level1_ts[2*i]),
      .left_body   (level1_body[2*i]),
      .left_stale  (level1_stale[2*i]),
      .left_ready  (level1_ready[2*i]),
      .right_valid (level1_valid[2*i+1]),
      .right_ts    (level1_ts[2*i+1]),
      .right_body  (level1_body[2*i+1]),
      .right_stale (level1_stale[2*i+1]),
      .right_ready (level1_ready[2*i+1]),
      .out_valid   (level2_valid[i]),
      .out_ts      (level2_ts[i]),
      .out_body    (level2_body[i]),
      .out_stale   (level2_stale[i]),
      .out_ready   (level2_ready[i])
    );
  end

  // LEVEL 3
  // The transit stage answers from registers, so this node needs no skid entry.
  beam_merge_node #(.SKID(1'b0)) u_level3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .now         (now),
    .threshold   (13'(holdoff) + 13'd3),
    .hold        (hold),
    .jump        (jump),
    .left_valid  (level2_valid[0]),
    .left_ts     (level2_ts[0]),
    .left_body   (level2_body[0]),
    .left_stale  (level2_stale[0]),
    .left_ready  (level2_ready[0]),
    .right_valid (level2_valid[1]),
    .right_ts    (level2_ts[1]),
    .right_body  (level2_body[1]),
    .right_stale (level2_stale[1]),
    .right_ready (level2_ready[1]),
    .out_valid   (out_valid),
    .out_ts      (out_ts),
    .out_body    (out_body),
    .out_stale   (out_stale),
    .out_ready   (out_ready)
  );

  assign holding = out_valid || (|level1_valid) || (|level2_valid);

  // LATE DETECTION
  ts_t  last_ts;
  logic last_stale;                    // the reference is a stale record
  logic last_valid;
  logic last_clk;
  ts_t  out_ahead;
  ts_t  last_ahead;
  logic out_not_past;
  logic last_not_past;
  logic out_earlier;
  logic last_expired;
  logic leave;

  assign out_ahead     = out_ts - now;
  assign last_ahead    = last_ts - now;
  assign out_not_past  = out_ahead <= ts_t'(FUTURE_SPAN);
  assign last_not_past = last_ahead <= ts_t'(FUTURE_SPAN);
  assign out_earlier   = (out_stale != last_stale)         ? out_stale :
                         (out_not_past != last_not_past)   ? last_not_past :
                                                             (out_ahead < last_ahead);
  assign out_late      = last_valid && out_earlier;
  assign leave         = out_valid && out_ready;

  // A reference older than half the wrap is dropped, because it would soon
  // look like a future time and flag the next record as late. One that reads
  // further ahead than any fine offset can put a record lies across the wrap
  // after a gap, with the clock stopped or the time base jumping, so it goes too.
  assign last_expired = (!last_not_past && (last_ahead <= HALF_WRAP)) ||
                        (last_not_past && (last_ahead > ts_t'(AHEAD_LIMIT)));

  evb_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (leave),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ts    <= '0;
      last_stale <= 1'b0;
    end else begin
      last_ts    <= out_ts;
      last_stale <= out_stale;
    end
  end

  // The transit stage takes no record in the cycle of a jump, so no record
  // leaves while the reference is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (drop_reference) begin
      last_valid <= 1'b0;
    end else if (leave) begin
      last_valid <= 1'b1;
    end else if (last_expired) begin
      last_valid <= 1'b0;
    end
  end

  assign late_inc      = leave && out_late;
  assign late_detector = out_body[37:35];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && leave && last_valid && out_stale == last_stale) begin
      assert (out_late == (ts_key(out_ts, now) < ts_key(last_ts, now)))
        else $error("beam_merge: late flag differs from ts_key");
    end
  end

endmodule
