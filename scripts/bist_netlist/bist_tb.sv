`timescale 1ns/1ps

module bist_tb;
  localparam int  SRAMS        = 13;
  localparam int  RESET_CYCLES = 8;
  // March C- takes 10 operations per word, and the top tests its three 256-word and two
  // 512-word SRAMs one after another, which the partitions' two banks never outlast.
  localparam int  MARCH_CYCLES = 10 * (3 * 256 + 2 * 512);
  localparam int  MARGIN       = 64;       // settling before and after each SRAM
  localparam int  MARCH_WRITES = 5;        // per word
  localparam int  MARCH_READS  = 5;
  localparam int  HOLD_CYCLES  = 32;       // done and fail watched after done rises

  // PORTS
  logic           clk;
  logic           rst_n;
  logic [31:0]    det_ready;
  logic [63:0]    m_axis_tdata;
  logic           m_axis_tvalid;
  logic           m_axis_tlast;
  logic           axil_clk;
  logic           axil_rst_n;
  logic           s_axil_awready;
  logic           s_axil_wready;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_bvalid;
  logic           s_axil_arready;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;
  logic           s_axil_rvalid;
  logic [41:0]    scan_out;
  logic           mbist_mode;
  logic           mbist_done;
  logic           mbist_fail;

  puppis_evb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (32'd0),
    .det_ready      (det_ready),
    .det_data       (2048'd0),
    .det_time       (24'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk       (1'b0),
    .scan_in        (42'd0),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CLOCKS
  // The clk period is the speed grade's and has no default, so that a run always names
  // the grade it stands for. axil_clk runs at half the rate of clk.
  real period_ns;

  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "BIST needs +period_ns, the clk period of the speed grade");
    $display("BIST clk period %0.2f ns, axil_clk period %0.2f ns", period_ns, 2.0 * period_ns);
    forever begin
      #(period_ns / 2.0);
      axil_clk = !axil_clk;
      clk      = 1'b1;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0s", message);
  endfunction

  initial begin
    int cycles;
    bit fail_seen;

    // RESET WITH BIST SELECTED
    mbist_mode = 1'b1;
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;

    // RUN
    while (mbist_done !== 1'b1 && cycles < MARCH_CYCLES + MARGIN) begin
      @(posedge clk);
      cycles++;
      if (mbist_fail !== 1'b0 && !fail_seen) begin
        fail($sformatf("mbist_fail is %b from cycle %0d", mbist_fail, cycles));
        fail_seen = 1'b1;
      end
    end
    $display("BIST mbist_done %b after %0d cycles (expected %0d to %0d)", mbist_done, cycles, MARCH_CYCLES,
             MARCH_CYCLES + MARGIN);
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done did not rise within %0d cycles", MARCH_CYCLES + MARGIN));
    else if (cycles < MARCH_CYCLES)
      fail($sformatf("mbist_done rose after %0d cycles, too soon for every SRAM", cycles));
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      if ((mbist_done !== 1'b1 || mbist_fail !== 1'b0) && !fail_seen) begin
        fail($sformatf("after done, mbist_done %b and mbist_fail %b", mbist_done, mbist_fail));
        fail_seen = 1'b1;
      end
    end

    // ACCESSES PER SRAM
    sram_tally::collect = 1'b1;
    #1;
    foreach (sram_tally::macros[index]) begin
      automatic sram_tally::macro_t macro = sram_tally::macros[index];
      $display("SRAM %0s: %0d words, %0d writes, %0d reads, %0d words written, %0d words read, %0d functional selects",
               macro.path, macro.words, macro.writes, macro.reads, macro.words_written, macro.words_read,
               macro.functional);
      if (macro.words_written != macro.words || macro.words_read != macro.words)
        fail($sformatf("%0s: BIST wrote %0d and read %0d of its %0d words", macro.path, macro.words_written,
                       macro.words_read, macro.words));
      if (macro.writes < MARCH_WRITES * macro.words || macro.reads < MARCH_READS * macro.words)
        fail($sformatf("%0s: %0d writes and %0d reads, fewer than march C- makes", macro.path, macro.writes,
                       macro.reads));
      if (macro.functional != 0)
        fail($sformatf("%0s: selected %0d times on its functional port during BIST", macro.path,
                       macro.functional));
    end
    if (sram_tally::macros.size() != SRAMS)
      fail($sformatf("%0d SRAMs found, not %0d", sram_tally::macros.size(), SRAMS));

    if (errors > 0) begin
      $display("BIST FAIL: %0d errors", errors);
      $error("BIST check failed");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end
endmodule
