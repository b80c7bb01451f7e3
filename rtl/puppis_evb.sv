// Puppis-EVB event builder: four beam partitions, coincidence window and list output.
module puppis_evb
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // DETECTORS AND TIME BASE
  input  logic [31:0]    det_valid,
  output logic [31:0]    det_ready,
  input  logic [2047:0]  det_data,
  input  logic [23:0]    det_time,

  // LIST STREAM
  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready,

  // CONTROL
  input  logic           axil_clk,
  input  logic           axil_rst_n,
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,

  // TEST
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           scan_clk,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out,
  input  logic           mbist_mode,
  output logic           mbist_done,
  output logic           mbist_fail
);
endmodule
