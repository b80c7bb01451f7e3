// Coincidence window and event slots in two banks.
module evb_coinc
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           in_valid,
  output logic           in_ready,
  input  rec_t           in_data,

  input  ts_t            ts_now,
  input  logic [1:0]     primary,
  input  logic [7:0]     window,
  input  logic [7:0]     guard,
  input  logic [11:0]    holdoff,
  input  logic [15:0]    release_lag,
  input  logic           upstream_empty,  // top merge empty and every rec_valid low

  // HISTOGRAM UPDATES
  output logic           hist_valid,
  output logic [1:0]     hist_index,      // histogram 0 to 2
  output logic [7:0]     hist_bin,

  // CLOSED EVENT TO THE FORMATTER
  output logic           event_valid,
  output rec_t           event_header,    // sequence field zero
  input  logic           event_done,      // formatter has read the bank
  input  logic [4:0]     slot_addr,
  output rec_t           slot_data,       // one cycle after slot_addr

  output logic           unmatched_inc,
  output logic           dropped_inc,
  output logic           doublet_inc,
  output logic           window_open,
  output logic           busy
);
endmodule
