`timescale 1ns/1ps

package sram_tally;
  typedef struct {
    string path;
    int    words;
    int    writes;
    int    reads;
    int    words_written;
    int    words_read;
    int    functional;
  } macro_t;

  macro_t macros[$];
  bit     collect;
endpackage

// Counts the BIST accesses of one SRAM macro at its pins, per port and per word.
module sram_access #(
  parameter int ADDR_BITS = 9
) (
  input logic                 a_clk,
  input logic                 a_bist_en,
  input logic                 a_men,
  input logic                 a_wen,
  input logic                 a_ren,
  input logic [ADDR_BITS-1:0] a_addr,
  input logic                 a_func_men,
  input logic                 b_clk,
  input logic                 b_bist_en,
  input logic                 b_men,
  input logic                 b_wen,
  input logic                 b_ren,
  input logic [ADDR_BITS-1:0] b_addr,
  input logic                 b_func_men
);
  localparam int WORDS = 1 << ADDR_BITS;

  bit written [WORDS];
  bit read    [WORDS];
  int writes;
  int reads;
  int functional;

  // PORT A
  always @(posedge a_clk) begin
    if (a_bist_en === 1'b1 && a_men === 1'b1 && !$isunknown(a_addr)) begin
      if (a_wen === 1'b1) begin
        writes++;
        written[a_addr] = 1'b1;
      end
      if (a_ren === 1'b1) begin
        reads++;
        read[a_addr] = 1'b1;
      end
    end
    if (a_bist_en === 1'b1 && a_func_men === 1'b1)
      functional++;
  end

  // PORT B
  always @(posedge b_clk) begin
    if (b_bist_en === 1'b1 && b_men === 1'b1 && !$isunknown(b_addr)) begin
      if (b_wen === 1'b1) begin
        writes++;
        written[b_addr] = 1'b1;
      end
      if (b_ren === 1'b1) begin
        reads++;
        read[b_addr] = 1'b1;
      end
    end
    if (b_bist_en === 1'b1 && b_func_men === 1'b1)
      functional++;
  end

  // SUMMARY
  initial begin
    string path;
    int    words_written;
    int    words_read;
    wait (sram_tally::collect);
    for (int word = 0; word < WORDS; word++) begin
      words_written += written[word];
      words_read    += read[word];
    end
    path = $sformatf("%m");
    sram_tally::macros.push_back('{path.substr(0, path.len() - 10), WORDS, writes, reads,
                                  words_written, words_read, functional});
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access #(.ADDR_BITS(9)) u_access (
  .a_clk      (A_BIST_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_men      (A_BIST_MEN),
  .a_wen      (A_BIST_WEN),
  .a_ren      (A_BIST_REN),
  .a_addr     (A_BIST_ADDR),
  .a_func_men (A_MEN),
  .b_clk      (1'b0),
  .b_bist_en  (1'b0),
  .b_men      (1'b0),
  .b_wen      (1'b0),
  .b_ren      (1'b0),
  .b_addr     (9'd0),
  .b_func_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access #(.ADDR_BITS(8)) u_access (
  .a_clk      (A_BIST_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_men      (A_BIST_MEN),
  .a_wen      (A_BIST_WEN),
  .a_ren      (A_BIST_REN),
  .a_addr     (A_BIST_ADDR),
  .a_func_men (A_MEN),
  .b_clk      (B_BIST_CLK),
  .b_bist_en  (B_BIST_EN),
  .b_men      (B_BIST_MEN),
  .b_wen      (B_BIST_WEN),
  .b_ren      (B_BIST_REN),
  .b_addr     (B_BIST_ADDR),
  .b_func_men (B_MEN)
);
