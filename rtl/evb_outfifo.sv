// 1,024-word list FIFO in two single-port banks, with the AXI4-Stream master.
module evb_outfifo
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_mode,

  input  logic           write_valid,
  input  rec_t           write_data,
  input  logic           write_last,
  output logic [10:0]    free_words,
  output logic [10:0]    level,

  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready,

  input  logic [1:0]     bist_select,     // one-hot bank
  input  logic           bist_write,
  input  logic [8:0]     bist_addr,
  input  logic [63:0]    bist_wdata,
  output logic [127:0]   bist_rdata,      // bank j in bits 64*j+63:64*j

  output logic           busy
);
endmodule
