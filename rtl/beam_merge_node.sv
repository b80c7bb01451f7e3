// Two-way merge node that forwards the earlier head under the hold-off rule.
module beam_merge_node
  import evb_pkg::*;
#(
  parameter bit SKID = 1'b1            // registered in_ready through a second entry
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ts_t         now,
  input  logic [12:0] threshold,       // HOLDOFF + level
  input  logic        hold,            // no decision in this cycle
  input  logic        jump,            // every record held turns stale

  // INPUTS, LEFT HOLDS THE LOWER DETECTORS
  input  logic        left_valid,
  input  ts_t         left_ts,
  input  logic [37:0] left_body,
  input  logic        left_stale,
  output logic        left_ready,
  input  logic        right_valid,
  input  ts_t         right_ts,
  input  logic [37:0] right_body,
  input  logic        right_stale,
  output logic        right_ready,

  // OUTPUT
  output logic        out_valid,
  output ts_t         out_ts,
  output logic [37:0] out_body,
  output logic        out_stale,
  input  logic        out_ready
);

  ts_t         left_ahead;
  ts_t         right_ahead;
  ts_t         age_limit;
  logic        left_not_past;
  logic        right_not_past;
  logic        left_aged;
  logic        right_aged;
  logic        right_first;
  logic        pick_right;
  logic        eligible;
  logic        in_ready;
  logic        take;
  ts_t         in_ts;
  logic [37:0] in_body;
  logic        in_stale;
  ts_t         main_ts;
  logic [37:0] main_body;
  logic        main_valid;
  logic        main_stale;
  logic        main_load;
  logic        main_clk;

  // ORDER AND AGE
  // Both rules of the time base depend only on ts - now. A time 0 to 2^17
  // cycles ahead has the largest keys, and past times follow the
  // difference, so one subtraction per input serves ts_key and ts_age.
  assign left_ahead     = left_ts - now;
  assign right_ahead    = right_ts - now;
  assign left_not_past  = left_ahead <= ts_t'(FUTURE_SPAN);
  assign right_not_past = right_ahead <= ts_t'(FUTURE_SPAN);

  // A stale record goes ahead of every other, and two stale records keep
  // the order of their keys. The flags are registers, so they only steer
  // the last multiplexer of the compare.
  assign right_first    = (left_stale != right_stale)         ? right_stale :
                          (left_not_past != right_not_past)   ? left_not_past :
                                                                (right_ahead < left_ahead);

  // Age at least threshold is compared as ahead <= -threshold to keep the
  // negation off the data path.
  assign age_limit  = ts_t'(0) - ts_t'(threshold);
  assign left_aged  = left_stale || (!left_not_past && (left_ahead <= age_limit));
  assign right_aged = right_stale || (!right_not_past && (right_ahead <= age_limit));

  // DECISION
  assign pick_right  = right_valid && (!left_valid || right_first);
  assign eligible    = (left_valid && right_valid) || (left_valid && left_aged) || (right_valid && right_aged);
  assign take        = eligible && in_ready && !hold;
  assign left_ready  = take && !pick_right;
  assign right_ready = take && pick_right;
  assign in_ts       = pick_right ? right_ts : left_ts;
  assign in_body     = pick_right ? right_body : left_body;
  assign in_stale    = pick_right ? right_stale : left_stale;

  // OUTPUT REGISTERS
  evb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  assign out_valid = main_valid;
  assign out_ts    = main_ts;
  assign out_body  = main_body;
  assign out_stale = main_stale;

  if (SKID) begin : g_skid
    ts_t         skid_ts;
    logic [37:0] skid_body;
    logic        skid_valid;
    logic        skid_stale;
    logic        skid_clk;
    logic        skid_load;
    logic        main_free;

    assign in_ready  = !skid_valid;
    assign main_free = !main_valid || out_ready;
    assign main_load = main_free && (skid_valid || take);
    assign skid_load = take && !main_free;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        main_stale <= 1'b0;
        skid_stale <= 1'b0;
      end else begin
        main_valid <= !main_free || skid_valid || take;
        skid_valid <= !main_free && (skid_valid || take);
        main_stale <= jump || (main_load ? (skid_valid ? skid_stale : in_stale) : main_stale);
        skid_stale <= jump || (skid_load ? in_stale : skid_stale);
      end
    end

    always_ff @(posedge main_clk or negedge rst_n) begin
      if (!rst_n) begin
        main_ts   <= '0;
        main_body <= '0;
      end else begin
        main_ts   <= skid_valid ? skid_ts : in_ts;
        main_body <= skid_valid ? skid_body : in_body;
      end
    end

    evb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_ts   <= '0;
        skid_body <= '0;
      end else begin
        skid_ts   <= in_ts;
        skid_body <= in_body;
      end
    end
  end else begin : g_single
    assign in_ready  = !main_valid || out_ready;
    assign main_load = take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        main_stale <= 1'b0;
      end else begin
        main_valid <= (main_valid && !out_ready) || take;
        main_stale <= jump || (take ? in_stale : main_stale);
      end
    end

    always_ff @(posedge main_clk or negedge rst_n) begin
      if (!rst_n) begin
        main_ts   <= '0;
        main_body <= '0;
      end else begin
        main_ts   <= in_ts;
        main_body <= in_body;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (left_valid && right_valid && !left_stale && !right_stale)
        assert (right_first == (ts_key(right_ts, now) < ts_key(left_ts, now)))
          else $error("beam_merge_node: order differs from ts_key");
      if (left_valid && !left_stale)
        assert (left_aged == ({11'd0, threshold} <= ts_age(left_ts, now)))
          else $error("beam_merge_node: hold-off differs from ts_age");
      if (right_valid && !right_stale)
        assert (right_aged == ({11'd0, threshold} <= ts_age(right_ts, now)))
          else $error("beam_merge_node: hold-off differs from ts_age");
    end
  end

endmodule
