// One 256-bin arrival histogram in a two-port SRAM, with scan and clear passes.
module evb_hist
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_mode,

  input  logic           update_valid,
  input  logic [7:0]     update_bin,
  output logic           refused_inc,

  input  logic           clear_start,     // clear-only pass
  input  logic           scan_start,      // read-and-clear pass for the loop
  output logic           scan_valid,
  output logic [7:0]     scan_bin,
  output logic [31:0]    scan_count,
  output logic           scan_done,
  output logic           dirty,           // an update was taken since the last pass
  output logic           pass_active,

  input  logic           bist_access,
  input  logic           bist_write,
  input  logic [7:0]     bist_addr,
  input  logic [31:0]    bist_wdata,
  output logic [31:0]    bist_rdata,

  output logic           busy
);
endmodule
