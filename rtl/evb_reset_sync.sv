// Reset synchronizer: asserts and releases two clock edges after its input.
module evb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The input reaches only the first stage's D, so the output changes at clock
  // edges in both directions and no flop of another clock sees it change between
  // them.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan needs every reset pin under direct control of the test pin. A kit mux keeps
  // the bypass free of the glitch that a gate-level mux can give when both inputs move.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
