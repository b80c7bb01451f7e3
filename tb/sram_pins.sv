`timescale 1ns/1ps

module sram_sp_pins (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  string scope;
  bit    list_fifo;
  logic  select;
  logic  write;
  logic  read;

  initial begin
    scope       = $sformatf("%m");
    list_fifo   = sram_pins_pkg::contains(scope, "u_outfifo");
    sram_pins_pkg::sp_checkers++;
  end

  assign select = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read   = A_BIST_EN ? A_BIST_REN : A_REN;

  always @(posedge A_CLK) begin
    if (sram_pins_pkg::armed) begin
      if (select === 1'b1 && write === 1'b1 && read !== 1'b0)
        $error("%0s: a write with REN high, which also reads", scope);
      if (select === 1'b1 && sram_pins_pkg::core_in_reset())
        $error("%0s: selected at a clock edge in reset", scope);
    end
    if (list_fifo && select === 1'b1 && write === 1'b1)
      sram_pins_pkg::list_writes++;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_sp_pins u_pins (.*);
