// Beam partition: eight detector inputs merged in time order into a released record stream.
module evb_beam
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // DETECTORS
  input  logic [7:0]     det_valid,
  output logic [7:0]     det_ready,
  input  logic [511:0]   det_data,

  // RECORDS
  output logic           rec_valid,
  input  logic           rec_ready,
  output logic [63:0]    rec_data,

  // CONTROL
  input  logic           cfg_req,
  input  logic           cfg_we,
  input  logic [5:0]     cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic [31:0]    cfg_rdata,
  input  logic [23:0]    ts_now,
  input  logic [15:0]    transit_offset,
  input  logic           transit_load,
  output logic           busy,

  // TEST
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic           mbist_mode,
  output logic           mbist_done,
  output logic           mbist_fail
);
endmodule
