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
  input  logic [41:0]    scan_in,
  output logic [41:0]    scan_out,
  input  logic           mbist_mode,
  output logic           mbist_done,
  output logic           mbist_fail
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic bus_clk;
  logic core_rst_n;
  logic bus_rst_n;

  evb_clock_mux u_core_clock_mux (
    .func_clk    (clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  evb_clock_mux u_axil_clock_mux (
    .func_clk    (axil_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (bus_clk)
  );

  evb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  evb_reset_sync u_axil_reset_sync (
    .clk       (bus_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // TIME BASE
  ts_t ts_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      ts_now <= '0;
    else
      ts_now <= det_time;
  end

  // INTERCONNECT
  logic           bus_req;
  logic           bus_req_write;
  logic [11:0]    bus_req_addr;
  logic [31:0]    bus_req_wdata;
  logic           bus_ack;
  logic [31:0]    bus_ack_rdata;
  logic           bus_ack_error;

  logic [3:0]     cfg_req;
  logic [3:0]     cfg_we;
  logic [23:0]    cfg_addr;
  logic [127:0]   cfg_wdata;
  logic [3:0]     cfg_ack;
  logic [127:0]   cfg_rdata;
  logic [63:0]    transit_offset;
  logic [3:0]     transit_load;

  logic [1:0]     primary;
  logic           loop_enable;
  logic [7:0]     window;
  logic [7:0]     guard;
  logic [11:0]    top_holdoff;
  logic [15:0]    top_release_lag;
  logic [7:0]     loop_target;
  logic [31:0]    loop_min_count;
  logic [15:0]    loop_step;
  logic [23:0]    loop_interval;

  logic [3:0]     beam_busy;
  logic [3:0]     rec_valid;
  logic [3:0]     rec_ready;
  logic [255:0]   rec_data;
  logic [3:0]     beam_mbist_done;
  logic [3:0]     beam_mbist_fail;

  logic           merge_valid;
  logic           merge_ready;
  rec_t           merge_data;
  logic           merge_empty;
  logic           merge_late_inc;
  logic           merge_busy;

  logic           hist_valid;
  logic [1:0]     hist_index;
  logic [7:0]     hist_bin;
  logic           event_valid;
  rec_t           event_header;
  logic           event_done;
  logic [4:0]     slot_addr;
  rec_t           slot_data;
  logic           unmatched_inc;
  logic           dropped_inc;
  logic           doublet_inc;
  logic           window_open;
  logic           coinc_busy;

  logic [2:0]     refused_inc;
  logic [2:0]     scan_start;
  logic [2:0]     scan_valid;
  logic [23:0]    scan_bin;
  logic [95:0]    scan_count;
  logic [2:0]     scan_done;
  logic [2:0]     hist_dirty;
  logic [2:0]     hist_pass_active;
  logic [2:0]     hist_busy;
  logic [95:0]    hist_bist_rdata;
  logic           clear_start;

  logic           loop_load;
  logic [1:0]     loop_beam;
  logic [15:0]    loop_offset;
  logic           rewrite_inc;
  logic [95:0]    peak;
  logic           loop_busy;

  logic           write_valid;
  rec_t           write_data;
  logic           write_last;
  logic [10:0]    free_words;
  logic [10:0]    outfifo_level;
  logic           event_inc;
  logic           format_busy;
  logic           outfifo_busy;

  logic [4:0]     bist_select;
  logic           bist_write;
  logic [8:0]     bist_addr;
  logic [63:0]    bist_wdata;
  logic [127:0]   fifo_bist_rdata;
  logic           top_mbist_done;
  logic           top_mbist_fail;

  // ROOT CLOCK ENABLES
  // Every root gate runs during the core reset and for two cycles after it,
  // so each unit and each partition see clock edges as the reset ends,
  // whatever their busy flags held before the reset.
  // A setting write keeps the top units clocked two cycles beyond the request,
  // so any copy a unit keeps of a setting follows the new value.
  logic [1:0] reset_wake;
  logic       setting_write;
  logic [1:0] setting_recent;
  logic       setting_active;
  logic       test_force;
  logic [3:0] beam_enable;
  logic       merge_enable;
  logic       coinc_enable;
  logic       hist_enable;
  logic       format_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_wake     <= 2'b11;
      setting_recent <= 2'b00;
    end else begin
      reset_wake     <= {reset_wake[0], 1'b0};
      setting_recent <= {setting_recent[0], setting_write};
    end
  end

  assign setting_write  = bus_req && bus_req_write && bus_req_addr[11:6] == 6'd0;
  assign setting_active = setting_write || setting_recent != 2'b00;
  assign test_force     = test_mode || mbist_mode;

  for (genvar b = 0; b < N_BEAMS; b++) begin : gen_beam_enable
    assign beam_enable[b] = beam_busy[b] || |det_valid[8*b +: 8] || cfg_req[b]
                            || transit_load[b] || reset_wake[1] || test_force;
  end

  assign merge_enable  = merge_busy || |rec_valid || setting_active || reset_wake[1] || test_force;
  assign coinc_enable  = coinc_busy || merge_valid || setting_active || reset_wake[1] || test_force;
  assign hist_enable   = |hist_busy || loop_busy || hist_valid || clear_start || setting_active
                         || reset_wake[1] || test_force;
  assign format_enable = format_busy || outfifo_busy || event_valid || reset_wake[1] || test_force;

  // ROOT CLOCK GATES
  logic [3:0] beam_clk;
  logic       merge_clk;
  logic       coinc_clk;
  logic       hist_clk;
  logic       format_clk;

  for (genvar b = 0; b < N_BEAMS; b++) begin : gen_beam_gate
    evb_clock_gate u_gate_beam (
      .clk         (core_clk),
      .enable      (beam_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (beam_clk[b])
    );
  end

  evb_clock_gate u_gate_merge (
    .clk         (core_clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  evb_clock_gate u_gate_coinc (
    .clk         (core_clk),
    .enable      (coinc_enable),
    .test_enable (scan_en),
    .gated_clk   (coinc_clk)
  );

  evb_clock_gate u_gate_hist (
    .clk         (core_clk),
    .enable      (hist_enable),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  evb_clock_gate u_gate_format (
    .clk         (core_clk),
    .enable      (format_enable),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  // BEAM PARTITIONS
  // Each partition takes the synchronized core reset, so it is in reset at the
  // same clk edges as the top's units, whatever its root gate did before.
  evb_beam u_beam0 (
    .clk            (beam_clk[0]),
    .rst_n          (core_rst_n),
    .det_valid      (det_valid[7:0]),
    .det_ready      (det_ready[7:0]),
    .det_data       (det_data[511:0]),
    .rec_valid      (rec_valid[0]),
    .rec_ready      (rec_ready[0]),
    .rec_data       (rec_data[63:0]),
    .cfg_req        (cfg_req[0]),
    .cfg_we         (cfg_we[0]),
    .cfg_addr       (cfg_addr[5:0]),
    .cfg_wdata      (cfg_wdata[31:0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .ts_now         (ts_now),
    .transit_offset (transit_offset[15:0]),
    .transit_load   (transit_load[0]),
    .busy           (beam_busy[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:10]),
    .scan_out       (scan_out[17:10]),
    .mbist_mode     (mbist_mode),
    .mbist_done     (beam_mbist_done[0]),
    .mbist_fail     (beam_mbist_fail[0])
  );

  evb_beam u_beam1 (
    .clk            (beam_clk[1]),
    .rst_n          (core_rst_n),
    .det_valid      (det_valid[15:8]),
    .det_ready      (det_ready[15:8]),
    .det_data       (det_data[1023:512]),
    .rec_valid      (rec_valid[1]),
    .rec_ready      (rec_ready[1]),
    .rec_data       (rec_data[127:64]),
    .cfg_req        (cfg_req[1]),
    .cfg_we         (cfg_we[1]),
    .cfg_addr       (cfg_addr[11:6]),
    .cfg_wdata      (cfg_wdata[63:32]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .ts_now         (ts_now),
    .transit_offset (transit_offset[31:16]),
    .transit_load   (transit_load[1]),
    .busy           (beam_busy[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[25:18]),
    .scan_out       (scan_out[25:18]),
    .mbist_mode     (mbist_mode),
    .mbist_done     (beam_mbist_done[1]),
    .mbist_fail     (beam_mbist_fail[1])
  );

  evb_beam u_beam2 (
    .clk            (beam_clk[2]),
    .rst_n          (core_rst_n),
    .det_valid      (det_valid[23:16]),
    .det_ready      (det_ready[23:16]),
    .det_data       (det_data[1535:1024]),
    .rec_valid      (rec_valid[2]),
    .rec_ready      (rec_ready[2]),
    .rec_data       (rec_data[191:128]),
    .cfg_req        (cfg_req[2]),
    .cfg_we         (cfg_we[2]),
    .cfg_addr       (cfg_addr[17:12]),
    .cfg_wdata      (cfg_wdata[95:64]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .ts_now         (ts_now),
    .transit_offset (transit_offset[47:32]),
    .transit_load   (transit_load[2]),
    .busy           (beam_busy[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[33:26]),
    .scan_out       (scan_out[33:26]),
    .mbist_mode     (mbist_mode),
    .mbist_done     (beam_mbist_done[2]),
    .mbist_fail     (beam_mbist_fail[2])
  );

  evb_beam u_beam3 (
    .clk            (beam_clk[3]),
    .rst_n          (core_rst_n),
    .det_valid      (det_valid[31:24]),
    .det_ready      (det_ready[31:24]),
    .det_data       (det_data[2047:1536]),
    .rec_valid      (rec_valid[3]),
    .rec_ready      (rec_ready[3]),
    .rec_data       (rec_data[255:192]),
    .cfg_req        (cfg_req[3]),
    .cfg_we         (cfg_we[3]),
    .cfg_addr       (cfg_addr[23:18]),
    .cfg_wdata      (cfg_wdata[127:96]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .ts_now         (ts_now),
    .transit_offset (transit_offset[63:48]),
    .transit_load   (transit_load[3]),
    .busy           (beam_busy[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:34]),
    .scan_out       (scan_out[41:34]),
    .mbist_mode     (mbist_mode),
    .mbist_done     (beam_mbist_done[3]),
    .mbist_fail     (beam_mbist_fail[3])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[9:0] = '0;

  // MERGE
  evb_merge u_merge (
    .clk       (merge_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .ts_now    (ts_now),
    .primary   (primary),
    .holdoff   (top_holdoff),
    .release_lag (top_release_lag),
    .out_valid (merge_valid),
    .out_ready (merge_ready),
    .out_data  (merge_data),
    .empty     (merge_empty),
    .late_inc  (merge_late_inc),
    .busy      (merge_busy)
  );

  // COINCIDENCE WINDOW
  evb_coinc u_coinc (
    .clk            (coinc_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (merge_valid),
    .in_ready       (merge_ready),
    .in_data        (merge_data),
    .ts_now         (ts_now),
    .primary        (primary),
    .window         (window),
    .guard          (guard),
    .holdoff        (top_holdoff),
    .release_lag    (top_release_lag),
    .upstream_empty (merge_empty && rec_valid == 4'd0),
    .hist_valid     (hist_valid),
    .hist_index     (hist_index),
    .hist_bin       (hist_bin),
    .event_valid    (event_valid),
    .event_header   (event_header),
    .event_done     (event_done),
    .slot_addr      (slot_addr),
    .slot_data      (slot_data),
    .unmatched_inc  (unmatched_inc),
    .dropped_inc    (dropped_inc),
    .doublet_inc    (doublet_inc),
    .window_open    (window_open),
    .busy           (coinc_busy)
  );

  // HISTOGRAMS
  // A change of the primary beam remaps every histogram to another beam, so
  // all three start a clear-only pass in the cycle after the change.
  logic [1:0] primary_previous;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      primary_previous <= 2'd0;
    else
      primary_previous <= primary;
  end

  assign clear_start = primary != primary_previous;

  for (genvar i = 0; i < 3; i++) begin : gen_hist
    evb_hist u_hist (
      .clk          (hist_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .mbist_mode   (mbist_mode),
      .update_valid (hist_valid && hist_index == 2'(i)),
      .update_bin   (hist_bin),
      .refused_inc  (refused_inc[i]),
      .clear_start  (clear_start),
      .scan_start   (scan_start[i]),
      .scan_valid   (scan_valid[i]),
      .scan_bin     (scan_bin[8*i +: 8]),
      .scan_count   (scan_count[32*i +: 32]),
      .scan_done    (scan_done[i]),
      .dirty        (hist_dirty[i]),
      .pass_active  (hist_pass_active[i]),
      .bist_access  (bist_select[i]),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr[7:0]),
      .bist_wdata   (bist_wdata[31:0]),
      .bist_rdata   (hist_bist_rdata[32*i +: 32]),
      .busy         (hist_busy[i])
    );
  end

  // TRANSIT LOOP
  evb_loop u_loop (
    .clk         (hist_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .loop_enable (loop_enable),
    .primary     (primary),
    .target      (loop_target),
    .min_count   (loop_min_count),
    .step        (loop_step),
    .interval    (loop_interval),
    .release_lag (top_release_lag),
    .window      (window),
    .offsets     (transit_offset),
    .hist_dirty  (hist_dirty),
    .scan_start  (scan_start),
    .scan_valid  (scan_valid),
    .scan_bin    (scan_bin),
    .scan_count  (scan_count),
    .scan_done   (scan_done),
    .load        (loop_load),
    .load_beam   (loop_beam),
    .load_offset (loop_offset),
    .rewrite_inc (rewrite_inc),
    .peak        (peak),
    .busy        (loop_busy)
  );

  // LIST OUTPUT
  evb_format u_format (
    .clk          (format_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .event_valid  (event_valid),
    .event_header (event_header),
    .event_done   (event_done),
    .slot_addr    (slot_addr),
    .slot_data    (slot_data),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_last   (write_last),
    .free_words   (free_words),
    .event_inc    (event_inc),
    .busy         (format_busy)
  );

  evb_outfifo u_outfifo (
    .clk           (format_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_last    (write_last),
    .free_words    (free_words),
    .level         (outfifo_level),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .bist_select   (bist_select[4:3]),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (fifo_bist_rdata),
    .busy          (outfifo_busy)
  );

  // CONTROL
  evb_axil u_axil (
    .axil_clk       (bus_clk),
    .axil_rst_n     (bus_rst_n),
    .scan_en        (scan_en),
    .core_in_reset  (!core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req            (bus_req),
    .req_write      (bus_req_write),
    .req_addr       (bus_req_addr),
    .req_wdata      (bus_req_wdata),
    .ack            (bus_ack),
    .ack_rdata      (bus_ack_rdata),
    .ack_error      (bus_ack_error)
  );

  evb_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req             (bus_req),
    .req_write       (bus_req_write),
    .req_addr        (bus_req_addr),
    .req_wdata       (bus_req_wdata),
    .ack             (bus_ack),
    .ack_rdata       (bus_ack_rdata),
    .ack_error       (bus_ack_error),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .transit_offset  (transit_offset),
    .transit_load    (transit_load),
    .loop_load       (loop_load),
    .loop_beam       (loop_beam),
    .loop_offset     (loop_offset),
    .primary         (primary),
    .loop_enable     (loop_enable),
    .window          (window),
    .guard           (guard),
    .top_holdoff     (top_holdoff),
    .top_release_lag (top_release_lag),
    .loop_target     (loop_target),
    .loop_min_count  (loop_min_count),
    .loop_step       (loop_step),
    .loop_interval   (loop_interval),
    .event_inc       (event_inc),
    .doublet_inc     (doublet_inc),
    .dropped_inc     (dropped_inc),
    .unmatched_inc   (unmatched_inc),
    .top_late_inc    (merge_late_inc),
    .refused_inc     (refused_inc),
    .rewrite_inc     (rewrite_inc),
    .outfifo_level   (outfifo_level),
    .window_open     (window_open),
    .pass_active     (|hist_pass_active),
    .peak            (peak),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .busy            ()
  );

  // MEMORY BIST
  evb_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .mbist_mode (mbist_mode),
    .select     (bist_select),
    .write      (bist_write),
    .addr       (bist_addr),
    .wdata      (bist_wdata),
    .hist_rdata (hist_bist_rdata),
    .fifo_rdata (fifo_bist_rdata),
    .done       (top_mbist_done),
    .fail       (top_mbist_fail)
  );

  assign mbist_done = top_mbist_done && beam_mbist_done == 4'hF;
  assign mbist_fail = top_mbist_fail || beam_mbist_fail != 4'd0;

endmodule
