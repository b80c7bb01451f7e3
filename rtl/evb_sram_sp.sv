// Single-port 512x64 SRAM with its BIST port selection.
module evb_sram_sp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,

  // FUNCTIONAL PORT
  input  logic        access,      // read or write in this cycle
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,       // valid in the cycle after a read

  // BIST PORT
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic mode_q;
  logic mode_q2;
  logic mode_edge;
  logic func_men;
  logic bist_men;

  // MODE SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q  <= 1'b0;
      mode_q2 <= 1'b0;
    end else begin
      mode_q  <= mbist_mode;
      mode_q2 <= mode_q;
    end
  end

  // The macro allows no access in the cycle before or after BIST_EN moves.
  assign mode_edge = (mbist_mode != mode_q) || (mode_q != mode_q2);
  assign func_men  = access && !mode_q && !mode_edge;
  assign bist_men  = bist_access && mode_q && !mode_edge;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (func_men),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mode_q),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(mode_edge && (access || bist_access)))
        else $error("evb_sram_sp: access while BIST_EN changes");
      assert (!(mode_q && access))
        else $error("evb_sram_sp: functional access in BIST mode");
    end
  end

endmodule
