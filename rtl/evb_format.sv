// Writes each closed event, header first, into the output FIFO.
module evb_format
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           event_valid,
  input  rec_t           event_header,
  output logic           event_done,
  output logic [4:0]     slot_addr,
  input  rec_t           slot_data,

  output logic           write_valid,
  output rec_t           write_data,
  output logic           write_last,
  input  logic [10:0]    free_words,

  output logic           event_inc,
  output logic           busy
);
endmodule
