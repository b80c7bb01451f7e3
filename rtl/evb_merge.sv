// Four-way timestamp merge of the partitions' record streams.
module evb_merge
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [3:0]     rec_valid,
  output logic [3:0]     rec_ready,
  input  logic [255:0]   rec_data,        // beam b in bits 64*b+63:64*b

  input  ts_t            ts_now,
  input  logic [1:0]     primary,
  input  logic [11:0]    holdoff,
  input  logic [15:0]    release_lag,

  output logic           out_valid,
  input  logic           out_ready,
  output rec_t           out_data,        // beam number written

  output logic           empty,           // no record held anywhere in the merge
  output logic           late_inc,
  output logic           busy
);

  localparam int  BEAM_LSB  = CH_LSB + 3;
  localparam ts_t EXPIRED_KEY = TOP_KEY_NOW - ts_t'(1 << 23);

  logic [3:0] main_valid;
  logic [3:0] skid_valid;
  logic [3:0] main_pop;
  rec_t       main_data [4];

  logic       low_valid;
  logic       low_pop;
  rec_t       low_data;
  logic       high_valid;
  logic       high_pop;
  rec_t       high_data;

  logic [16:0] lone_wait;
  logic       transfer;
  ts_t        last_ts;
  logic       last_valid;
  ts_t        out_key;
  ts_t        last_key;
  logic       is_late;
  logic       last_expired;
  logic       last_clk;
  ts_t        advance;

  // HOLD-OFF
  // Records reach the top one release lag after their adjusted time, so a lone record
  // waits for the release lag and the top hold-off together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lone_wait <= '0;
    else
      lone_wait <= 17'(holdoff) + 17'(release_lag);
  end

  // INPUT REGISTERS
  for (genvar p = 0; p < 4; p++) begin : g_port
    rec_t stamped;
    rec_t main_reg;
    rec_t skid_reg;
    logic accept;
    logic main_free;
    logic main_load;
    logic skid_load;
    logic main_clk;
    logic skid_clk;

    assign stamped = {rec_data[64*p+63 : 64*p+BEAM_LSB+2], 2'(p), rec_data[64*p+BEAM_LSB-1 : 64*p]};

    assign accept    = rec_valid[p] && rec_ready[p];
    assign main_free = !main_valid[p] || main_pop[p];
    assign main_load = main_free && (skid_valid[p] || accept);
    assign skid_load = accept && !main_free;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
        rec_ready[p]  <= 1'b0;
      end else begin
        if (main_free)
          main_valid[p] <= skid_valid[p] || accept;
        if (main_free)
          skid_valid[p] <= 1'b0;
        else if (accept)
          skid_valid[p] <= 1'b1;
        rec_ready[p] <= !(skid_load || (skid_valid[p] && !main_free));
      end
    end

    evb_clock_gate u_gate_main (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main_reg <= skid_valid[p] ? skid_reg : stamped;
    end

    evb_clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_reg <= stamped;
    end

    assign main_data[p] = main_reg;
  end

  // MERGE TREE
  evb_merge_node #(.LEVEL(1)) u_node_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ts_now    (ts_now),
    .primary   (primary),
    .lone_wait (lone_wait),
    .a_valid   (main_valid[0]),
    .a_data    (main_data[0]),
    .a_pop     (main_pop[0]),
    .b_valid   (main_valid[1]),
    .b_data    (main_data[1]),
    .b_pop     (main_pop[1]),
    .out_valid (low_valid),
    .out_data  (low_data),
    .out_pop   (low_pop)
  );

  evb_merge_node #(.LEVEL(1)) u_node_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ts_now    (ts_now),
    .primary   (primary),
    .lone_wait (lone_wait),
    .a_valid   (main_valid[2]),
    .a_data    (main_data[2]),
    .a_pop     (main_pop[2]),
    .b_valid   (main_valid[3]),
    .b_data    (main_data[3]),
    .b_pop     (main_pop[3]),
    .out_valid (high_valid),
    .out_data  (high_data),
    .out_pop   (high_pop)
  );

  evb_merge_node #(.LEVEL(2)) u_node_last (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ts_now    (ts_now),
    .primary   (primary),
    .lone_wait (lone_wait),
    .a_valid   (low_valid),
    .a_data    (low_data),
    .a_pop     (low_pop),
    .b_valid   (high_valid),
    .b_data    (high_data),
    .b_pop     (high_pop),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_pop   (transfer)
  );

  assign transfer = out_valid && out_ready;

  // LATE RECORDS
  // The reference no longer counts once it is 2^23 cycles old. A time that
  // seems to lie ahead, as after the clock was stopped for most of a wrap or
  // after a jump, is older still, so a long pause never makes the next record
  // look earlier.
  assign out_key      = top_key(rec_ts(out_data), ts_now);
  assign last_key     = top_key(last_ts, ts_now);
  assign last_expired = last_key <= EXPIRED_KEY;
  assign is_late      = last_valid && !last_expired && out_key < last_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      late_inc   <= 1'b0;
    end else begin
      late_inc <= transfer && is_late;
      if (transfer)
        last_valid <= 1'b1;
      else if (last_expired)
        last_valid <= 1'b0;
    end
  end

  evb_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_ts <= rec_ts(out_data);
  end

  // OCCUPANCY
  assign empty = !(|main_valid || |skid_valid || low_valid || high_valid || out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= !empty || |rec_valid;
  end

  // CHECKS
  // Serial arithmetic over half the range gives an independent view of the order.
  assign advance = rec_ts(out_data) - last_ts;

  always_ff @(posedge clk) begin
    if (rst_n && transfer && last_valid && !last_expired && !is_late) begin
      assert (!advance[TS_W-1])
        else $error("evb_merge: output went back in time without being counted late");
    end
  end

endmodule
