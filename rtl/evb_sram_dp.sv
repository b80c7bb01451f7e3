// Two-port 256x32 SRAM, read on port A and write on port B, with BIST selection.
module evb_sram_dp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,

  // FUNCTIONAL PORTS
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,       // valid in the cycle after a read
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        collide_ok,  // the user forwards around this read

  // BIST PORT
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic mode_q;
  logic mode_q2;
  logic mode_edge;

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

  assign mode_edge = (mbist_mode != mode_q) || (mode_q != mode_q2);

  // BIST reads through port A and writes through port B, so both are tested.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read && !mode_q && !mode_edge),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mode_q),
    .A_BIST_MEN  (bist_access && !bist_write && mode_q && !mode_edge),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write && !mode_q && !mode_edge),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (mode_q),
    .B_BIST_MEN  (bist_access && bist_write && mode_q && !mode_edge),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write && read_addr == write_addr && !collide_ok))
        else $error("evb_sram_dp: read meets a write to the same bin");
      assert (!(mode_edge && (read || write || bist_access)))
        else $error("evb_sram_dp: access while BIST_EN changes");
      assert (!(mode_q && (read || write)))
        else $error("evb_sram_dp: functional access in BIST mode");
    end
  end

endmodule
