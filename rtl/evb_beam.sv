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

  logic                rst_buf_n;
  ts_t                 now;
  logic                jump;
  logic                drop_reference;
  logic                busy_next;
  logic                admit;
  logic                hold;

  logic [11:0]         holdoff;
  logic [15:0]         release_lag;
  logic [7:0][7:0]     fine_offset;
  logic [15:0]         offset;

  logic [7:0]          record_inc;
  logic [7:0]          head_valid;
  ts_t [7:0]           head_ts;
  logic [7:0][37:0]    head_body;
  logic [7:0]          head_stale;
  logic [7:0]          head_ready;

  logic                merged_valid;
  ts_t                 merged_ts;
  logic [37:0]         merged_body;
  logic                merged_stale;
  logic                merged_late;
  logic                merged_ready;
  logic                late_inc;
  logic [2:0]          late_detector;
  logic                merge_holding;

  logic                write_valid;
  rec_t                write_data;
  logic                write_ready;
  logic                clamp_inc;
  logic                transit_holding;

  logic                merged_taken;
  logic                record_taken;
  logic                fifo_valid;
  rec_t                fifo_data;
  logic                fifo_stale;
  logic                fifo_pop;
  logic [10:0]         fifo_level;
  logic                fifo_full;
  logic                fifo_empty;

  logic [1:0]          bist_select;
  logic                bist_write;
  logic [8:0]          bist_addr;
  logic [63:0]         bist_wdata;
  logic [1:0]          bist_capture;
  rec_t [1:0]          bist_rdata;
  logic                bist_running;

  // RESET AND TIME BASE
  // rst_n is the top's core reset, already synchronized on the ungated clock, so
  // the partition is in reset at the same edges as the top, whether its root gate
  // was open or closed when the pin fell. In test mode the top's synchronizer
  // passes the pin straight through, so test_mode has no use here. The kit buffer
  // gives the reset tree a fixed root.
  sg13g2_buf_4 u_reset_buffer (
    .A (rst_n),
    .X (rst_buf_n)
  );

  // A jump is any step of ts_now other than one cycle. Every record held
  // then turns stale, in the cycle after it, and nothing moves in the merge
  // or enters the transit stage while the flags settle. The first cycle after
  // a restart of the clock or a reset reads as a jump too. The partition then
  // holds no record, and the merge keeps its late reference, so a record
  // offered after an idle gap is still judged against it.
  always_ff @(posedge clk or negedge rst_buf_n) begin
    if (!rst_buf_n) begin
      now  <= '0;
      jump <= 1'b0;
    end else begin
      now  <= ts_now;
      jump <= ts_now != now + ts_t'(1);
    end
  end

  assign drop_reference = jump && ((|head_valid) || merge_holding || !fifo_empty);

  // REGISTERS
  beam_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_buf_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .holdoff        (holdoff),
    .release_lag    (release_lag),
    .fine_offset    (fine_offset),
    .record_inc     (record_inc),
    .late_inc       (late_inc),
    .late_detector  (late_detector),
    .clamp_inc      (clamp_inc),
    .transit_offset (offset),
    .fifo_level     (fifo_level),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // DETECTOR INPUTS
  for (genvar d = 0; d < 8; d++) begin : g_ingress
    beam_ingress #(.DETECTOR(3'(d))) u_ingress (
      .clk         (clk),
      .rst_n       (rst_buf_n),
      .scan_en     (scan_en),
      .det_valid   (det_valid[d]),
      .det_ready   (det_ready[d]),
      .det_data    (det_data[64*d +: 64]),
      .now         (now),
      .jump        (jump),
      .fine_offset (fine_offset[d]),
      .admit       (admit),
      .accepted    (record_inc[d]),
      .out_valid   (head_valid[d]),
      .out_ts      (head_ts[d]),
      .out_body    (head_body[d]),
      .out_stale   (head_stale[d]),
      .out_ready   (head_ready[d])
    );
  end

  // MERGE
  beam_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_buf_n),
    .scan_en        (scan_en),
    .now            (now),
    .holdoff        (holdoff),
    .hold           (hold),
    .jump           (jump),
    .drop_reference (drop_reference),
    .in_valid       (head_valid),
    .in_ts          (head_ts),
    .in_body        (head_body),
    .in_stale       (head_stale),
    .in_ready       (head_ready),
    .out_valid      (merged_valid),
    .out_ts         (merged_ts),
    .out_body       (merged_body),
    .out_stale      (merged_stale),
    .out_late       (merged_late),
    .out_ready      (merged_ready),
    .late_inc       (late_inc),
    .late_detector  (late_detector),
    .holding        (merge_holding)
  );

  // TRANSIT OFFSET
  beam_transit u_transit (
    .clk            (clk),
    .rst_n          (rst_buf_n),
    .scan_en        (scan_en),
    .now            (now),
    .jump           (jump),
    .transit_offset (transit_offset),
    .transit_load   (transit_load),
    .offset         (offset),
    .in_valid       (merged_valid),
    .in_ts          (merged_ts),
    .in_body        (merged_body),
    .in_late        (merged_late),
    .in_stale       (merged_stale),
    .in_ready       (merged_ready),
    .out_valid      (write_valid),
    .out_data       (write_data),
    .out_ready      (write_ready),
    .fifo_full      (fifo_full),
    .fifo_empty     (fifo_empty),
    .clamp_inc      (clamp_inc),
    .holding        (transit_holding)
  );

  // RECORD FIFO
  assign merged_taken = merged_valid && merged_ready;
  assign record_taken = rec_valid && rec_ready;

  beam_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_buf_n),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .jump           (jump),
    .in_valid       (write_valid),
    .in_data        (write_data),
    .in_ready       (write_ready),
    .out_valid      (fifo_valid),
    .out_data       (fifo_data),
    .out_stale      (fifo_stale),
    .out_pop        (fifo_pop),
    .record_entered (merged_taken),
    .record_taken   (record_taken),
    .level          (fifo_level),
    .full           (fifo_full),
    .empty          (fifo_empty),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_capture   (bist_capture),
    .bist_rdata     (bist_rdata)
  );

  // RELEASE
  beam_release u_release (
    .clk         (clk),
    .rst_n       (rst_buf_n),
    .scan_en     (scan_en),
    .now         (now),
    .release_lag (release_lag),
    .enable      (!mbist_mode),
    .head_valid  (fifo_valid),
    .head_data   (fifo_data),
    .head_stale  (fifo_stale),
    .head_pop    (fifo_pop),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data)
  );

  // MEMORY BIST
  beam_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_buf_n),
    .mbist_mode (mbist_mode),
    .select     (bist_select),
    .write      (bist_write),
    .addr       (bist_addr),
    .wdata      (bist_wdata),
    .capture    (bist_capture),
    .rdata      (bist_rdata),
    .running    (bist_running),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  // BUSY
  // det_ready is loaded from the same next value as busy, so it is never
  // high while busy is low. No merge node decides while busy is low, because
  // the copy of ts_now is still old in the first cycle after the clock restarts.
  assign busy_next = (|head_valid) || merge_holding || transit_holding || !fifo_empty
                     || (|det_valid) || cfg_req || bist_running;
  assign admit     = busy_next && !mbist_mode;
  assign hold      = !busy || jump;

  always_ff @(posedge clk or negedge rst_buf_n) begin
    if (!rst_buf_n) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_next;
    end
  end

  // SCAN
  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
