`timescale 1ns/1ps

// Histogram SRAM 1 of the top netlist never selected in BIST, as with a broken enable.
module bist_sram_disabled;
  initial begin
    force bist_tb.dut.\gen_hist[1].u_hist.u_sram.u_macro .A_BIST_MEN = 1'b0;
    force bist_tb.dut.\gen_hist[1].u_hist.u_sram.u_macro .B_BIST_MEN = 1'b0;
  end
endmodule

bind bist_tb bist_sram_disabled u_fault ();
