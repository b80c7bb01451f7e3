// Control registers, counters and the cfg_ master towards the partitions.
module evb_regs
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           req,
  input  logic           req_write,
  input  logic [11:0]    req_addr,
  input  logic [31:0]    req_wdata,
  output logic           ack,
  output logic [31:0]    ack_rdata,
  output logic           ack_error,

  // PARTITION REGISTER BUSES
  output logic [3:0]     cfg_req,
  output logic [3:0]     cfg_we,
  output logic [23:0]    cfg_addr,        // beam b in bits 6*b+5:6*b
  output logic [127:0]   cfg_wdata,
  input  logic [3:0]     cfg_ack,
  input  logic [127:0]   cfg_rdata,

  // TRANSIT OFFSETS
  output logic [63:0]    transit_offset,
  output logic [3:0]     transit_load,
  input  logic           loop_load,
  input  logic [1:0]     loop_beam,
  input  logic [15:0]    loop_offset,

  // SETTINGS
  output logic [1:0]     primary,
  output logic           loop_enable,
  output logic [7:0]     window,
  output logic [7:0]     guard,
  output logic [11:0]    top_holdoff,
  output logic [15:0]    top_release_lag,
  output logic [7:0]     loop_target,
  output logic [31:0]    loop_min_count,
  output logic [15:0]    loop_step,
  output logic [23:0]    loop_interval,

  // COUNTERS AND STATUS
  input  logic           event_inc,
  input  logic           doublet_inc,
  input  logic           dropped_inc,
  input  logic           unmatched_inc,
  input  logic           top_late_inc,
  input  logic [2:0]     refused_inc,
  input  logic           rewrite_inc,
  input  logic [10:0]    outfifo_level,
  input  logic           window_open,
  input  logic           pass_active,
  input  logic [95:0]    peak,
  input  logic           mbist_done,
  input  logic           mbist_fail,

  output logic           busy             // a cfg_ access or transit load is in progress
);
endmodule
