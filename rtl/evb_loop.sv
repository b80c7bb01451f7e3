// Peak search and transit offset steering for the secondary beams.
module evb_loop
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           loop_enable,
  input  logic [1:0]     primary,
  input  logic [7:0]     target,
  input  logic [31:0]    min_count,
  input  logic [15:0]    step,
  input  logic [23:0]    interval,
  input  logic [15:0]    release_lag,
  input  logic [7:0]     window,
  input  logic [63:0]    offsets,         // beam b in bits 16*b+15:16*b

  input  logic [2:0]     hist_dirty,
  output logic [2:0]     scan_start,
  input  logic [2:0]     scan_valid,
  input  logic [23:0]    scan_bin,        // histogram i in bits 8*i+7:8*i
  input  logic [95:0]    scan_count,      // histogram i in bits 32*i+31:32*i
  input  logic [2:0]     scan_done,

  output logic           load,
  output logic [1:0]     load_beam,
  output logic [15:0]    load_offset,
  output logic           rewrite_inc,
  output logic [95:0]    peak,            // histogram i: {count[23:0], bin[7:0]}
  output logic           busy
);
endmodule
