// Reset synchronizer: asserts at once, releases two clock edges later.
module evb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
