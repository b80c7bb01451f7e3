// Four-way timestamp merge of the partitions' record streams.
module evb_merge
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [3:0]     rec_valid,
  output logic [3:0]     rec_ready,
  input  logic [255:0]   rec_data,        // beam b in bits 64*b+63:64*b

  input  ts_t            ts_now,
  input  logic [1:0]     primary,
  input  logic [11:0]    holdoff,

  output logic           out_valid,
  input  logic           out_ready,
  output rec_t           out_data,        // beam number written

  output logic           empty,           // no record held anywhere in the merge
  output logic           late_inc,
  output logic           busy
);
endmodule
