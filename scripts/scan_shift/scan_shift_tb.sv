`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::CHAINS;
  import scan_chains_pkg::LENGTHS;
  import scan_chains_pkg::INVERTED;

  localparam real PERIOD_NS = 40.0;   // scan_clk, 25 MHz
  localparam int  COMPARED  = 256;    // bits checked on every chain

  logic              scan_clock;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Every other input is held low. The partition takes the scan clock on its clk pin, the
  // top on scan_clk, which test_mode selects ahead of the root clock gates.
`ifdef SCAN_TOP
  puppis_evb dut (
    .clk            (1'b0),
    .rst_n          (rst_n),
    .det_valid      ('0),
    .det_ready      (),
    .det_data       ('0),
    .det_time       ('0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .axil_clk       (1'b0),
    .axil_rst_n     (rst_n),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk       (scan_clock),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );
`else
  evb_beam dut (
    .clk            (scan_clock),
    .rst_n          (rst_n),
    .det_valid      ('0),
    .det_ready      (),
    .det_data       ('0),
    .rec_valid      (),
    .rec_ready      (1'b0),
    .rec_data       (),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .ts_now         ('0),
    .transit_offset ('0),
    .transit_load   (1'b0),
    .busy           (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );
`endif

  // PATTERN
  // Bit k of a chain is the value on its scan_in at rising edge k. After edge m the
  // chain's output holds the bit of edge m - LENGTH + 1, inverted on an inverting chain.
  int longest;
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  function automatic bit expected(int chain, int edge_count);
    return pattern[chain][edge_count - LENGTHS[chain]] ^ INVERTED[chain];
  endfunction

  initial begin
    int seed;
    int edges;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (LENGTHS[chain])
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    edges = longest + COMPARED;

    scan_clock = 1'b0;
    rst_n      = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    #(PERIOD_NS);

    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      // drive the next bit, then clock it in
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(PERIOD_NS / 2.0);
      scan_clock = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count + 1 < LENGTHS[chain])
          continue;
        compared[chain]++;
        if (scan_out[chain] !== expected(chain, edge_count + 1)) begin
          if (errors[chain] < 3)
            $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain],
                     edge_count + 1, expected(chain, edge_count + 1));
          errors[chain]++;
        end
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTHS[chain],
                 compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] < COMPARED)
          failed++;
      end
      if (failed != 0) begin
        $error("%0d of %0d chains do not shift", failed, CHAINS);
        $display("SCAN FAIL");
      end else begin
        $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, edges);
      end
    end
    $finish;
  end
endmodule
