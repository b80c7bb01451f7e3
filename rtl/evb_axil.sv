// AXI4-Lite slave on axil_clk, handing each access to the core clock as a held level.
module evb_axil (
  input  logic           axil_clk,
  input  logic           axil_rst_n,      // synchronized
  input  logic           scan_en,
  input  logic           core_in_reset,   // level from the core clock side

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

  output logic           req,             // held until ack, then dropped
  output logic           req_write,
  output logic [11:0]    req_addr,
  output logic [31:0]    req_wdata,
  input  logic           ack,             // held until req drops
  input  logic [31:0]    ack_rdata,
  input  logic           ack_error
);
endmodule
