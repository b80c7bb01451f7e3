// March C- BIST for the top's five SRAMs, one at a time.
module evb_mbist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mbist_mode,

  output logic [4:0]     select,          // one-hot: histograms 0 to 2, output banks 0 and 1
  output logic           write,
  output logic [8:0]     addr,
  output logic [63:0]    wdata,
  input  logic [95:0]    hist_rdata,      // histogram i in bits 32*i+31:32*i
  input  logic [127:0]   fifo_rdata,      // bank j in bits 64*j+63:64*j

  output logic           done,
  output logic           fail
);
endmodule
