// Release of the FIFO head once its adjusted time plus the release lag is due.
module beam_release
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ts_t         now,
  input  logic [15:0] release_lag,
  input  logic        enable,          // low in BIST

  // FIFO HEAD
  input  logic        head_valid,
  input  rec_t        head_data,
  input  logic        head_stale,
  output logic        head_pop,

  // RECORD PORT
  output logic        rec_valid,
  input  logic        rec_ready,
  output rec_t        rec_data
);

  ts_t         head_ts;
  ts_t         due_ahead;
  logic        due;
  logic        out_free;
  ts_t         out_ts;
  logic [37:0] out_body;
  logic        out_clk;

  // DUE TEST
  // The sum and difference are one expression so that synthesis can form
  // them with a single carry chain after the head multiplexer. A stale head
  // is due at once, and its flag joins after the carry chain.
  assign head_ts   = rec_ts(head_data);
  assign due_ahead = head_ts + ts_t'(release_lag) - now;
  assign due       = head_stale || !(due_ahead != '0 && due_ahead <= ts_t'(FUTURE_SPAN));

  // OUTPUT REGISTER
  assign out_free = !rec_valid || rec_ready;
  assign head_pop = head_valid && due && out_free && enable;

  evb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ts   <= '0;
      out_body <= '0;
    end else begin
      out_ts   <= head_ts;
      out_body <= head_data[37:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= head_pop || !out_free;
    end
  end

  assign rec_data = {out_ts, 2'b00, out_body};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && head_valid && !head_stale) begin
      assert (due == ts_due(head_ts + ts_t'(release_lag), now))
        else $error("beam_release: due test differs from ts_due");
    end
  end

endmodule
