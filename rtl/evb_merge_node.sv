// Two-way node of the top merge with its output register.
module evb_merge_node
  import evb_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  ts_t            ts_now,
  input  logic [1:0]     primary,
  input  logic [16:0]    lone_wait,       // cycles a record waits alone

  input  logic           a_valid,         // lower beams
  input  rec_t           a_data,
  output logic           a_pop,
  input  logic           b_valid,         // higher beams
  input  rec_t           b_data,
  output logic           b_pop,

  output logic           out_valid,
  output rec_t           out_data,
  input  logic           out_pop
);

  localparam int BEAM_LSB = CH_LSB + 3;

  ts_t  a_key;
  ts_t  b_key;
  ts_t  due_limit;
  logic a_first;
  logic a_due;
  logic b_due;
  logic pick_a;
  logic pick_b;
  logic can_load;
  logic load;
  logic out_clk;

  // ORDER AND HOLD-OFF
  assign a_key     = top_key(rec_ts(a_data), ts_now);
  assign b_key     = top_key(rec_ts(b_data), ts_now);
  assign due_limit = TOP_KEY_NOW - ts_t'(lone_wait) - ts_t'(LEVEL);

  // On equal keys input A goes first unless B carries the primary beam.
  assign a_first = (a_key < b_key) || (a_key == b_key && b_data[BEAM_LSB +: 2] != primary);
  assign a_due   = a_key <= due_limit;
  assign b_due   = b_key <= due_limit;

  assign pick_a = a_valid && (b_valid ? a_first : a_due);
  assign pick_b = b_valid && (a_valid ? !a_first : b_due);

  // OUTPUT REGISTER
  assign can_load = !out_valid || out_pop;
  assign load     = can_load && (pick_a || pick_b);
  assign a_pop    = load && pick_a;
  assign b_pop    = load && pick_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (can_load)
      out_valid <= pick_a || pick_b;
  end

  evb_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= pick_a ? a_data : b_data;
  end

endmodule
