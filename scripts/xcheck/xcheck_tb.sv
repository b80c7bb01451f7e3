`timescale 1ns/1ps

module xcheck_tb;
  localparam real PERIOD_NS      = 8.7;
  localparam int  CORE_RESET_MIN = 4;      // clk cycles
  localparam int  AXIL_RESET_MIN = 4;      // clk cycles, two axil_clk cycles
  localparam int  REPORT_LIMIT   = 20;
  localparam int  BUS_TIMEOUT    = 400;    // clk cycles

  // PORTS
  logic           clk;
  logic           rst_n;
  logic [31:0]    det_valid;
  logic [31:0]    det_ready;
  logic [2047:0]  det_data;
  logic [23:0]    det_time;
  logic [63:0]    m_axis_tdata;
  logic           m_axis_tvalid;
  logic           m_axis_tlast;
  logic           m_axis_tready;
  logic           axil_clk;
  logic           axil_rst_n;
  logic [11:0]    s_axil_awaddr;
  logic           s_axil_awvalid;
  logic           s_axil_awready;
  logic [31:0]    s_axil_wdata;
  logic [3:0]     s_axil_wstrb;
  logic           s_axil_wvalid;
  logic           s_axil_wready;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_bvalid;
  logic           s_axil_bready;
  logic [11:0]    s_axil_araddr;
  logic           s_axil_arvalid;
  logic           s_axil_arready;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;
  logic           s_axil_rvalid;
  logic           s_axil_rready;
  logic           test_mode;
  logic           scan_en;
  logic           scan_clk;
  logic [41:0]    scan_in;
  logic [41:0]    scan_out;
  logic           mbist_mode;
  logic           mbist_done;
  logic           mbist_fail;

  puppis_evb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_time       (det_time),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CLOCKS
  // axil_clk rises with every other rising edge of clk.
  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      axil_clk = !axil_clk;
      clk      = 1'b1;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // STEP STATE
  string  step_name;
  int     step_cycle;
  bit     traffic_on;
  longint cycle;
  int     x_samples;
  int     sequence_errors;
  longint records;
  longint list_words;
  longint bus_writes;
  longint bus_reads;
  longint bus_errors;

  // X CHECK
  // Every cycle is checked but the first ones of a reset step, until the reset has been
  // low for its minimum length. From the all-X start, the first step must therefore be
  // a reset.
  function automatic bit exempt();
    case (step_name)
      "reset", "core_reset": return step_cycle < CORE_RESET_MIN;
      "axil_reset":          return step_cycle < AXIL_RESET_MIN;
      default:               return 1'b0;
    endcase
  endfunction

  function automatic void report_x(string name, string value);
    x_samples++;
    if (x_samples <= REPORT_LIMIT)
      $display("ERROR cycle %0d, step %0s: %0s is %0s", cycle, step_name, name, value);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!exempt() && step_name != "") begin
      if ($isunknown(det_ready))      report_x("det_ready", $sformatf("%b", det_ready));
      if ($isunknown(m_axis_tvalid))  report_x("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))   report_x("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(s_axil_awready)) report_x("s_axil_awready", $sformatf("%b", s_axil_awready));
      if ($isunknown(s_axil_wready))  report_x("s_axil_wready", $sformatf("%b", s_axil_wready));
      if ($isunknown(s_axil_arready)) report_x("s_axil_arready", $sformatf("%b", s_axil_arready));
      if ($isunknown(s_axil_bvalid))  report_x("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
      if ($isunknown(s_axil_rvalid))  report_x("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
      if ($isunknown(mbist_done))     report_x("mbist_done", $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail))     report_x("mbist_fail", $sformatf("%b", mbist_fail));
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      list_words++;
    records += $countones(det_valid & det_ready);
  end

  // TIME BASE
  always @(negedge clk)
    det_time <= det_time + 24'd1;

  // DETECTORS
  // Each detector offers now and then a record stamped a few cycles back, and holds it
  // until it is taken.
  always @(negedge clk) begin
    for (int detector = 0; detector < 32; detector++) begin
      if (det_valid[detector] && det_ready[detector] === 1'b1)
        det_valid[detector] <= 1'b0;
      if ((!det_valid[detector] || det_ready[detector] === 1'b1) && traffic_on && $urandom_range(99) < 3) begin
        det_valid[detector] <= 1'b1;
        det_data[64*detector +: 64] <= {det_time - 24'($urandom_range(6)), 5'(detector), 12'($urandom),
                                        16'($urandom), 7'($urandom_range(1, 40))};
      end
    end
    if (!traffic_on)
      det_valid <= '0;
    m_axis_tready <= !traffic_on || $urandom_range(99) < 85;
  end

  // CONTROL BUS
  // One access at a time to a mix of the top's registers, the partitions' and an address
  // that answers SLVERR. The writes only clear counters or rewrite reset values.
  logic [11:0] read_addresses [8]  = '{12'h000, 12'h040, 12'h050, 12'h05C, 12'h070, 12'h404, 12'h710, 12'h900};
  logic [11:0] write_addresses [4] = '{12'h054, 12'h008, 12'h00C, 12'h560};
  logic [31:0] write_values [4]    = '{32'd0, 32'd64, 32'd4, 32'd0};

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk);
      if (axil_clk && s_axil_awready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b1;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk);
      if (axil_clk && s_axil_bvalid === 1'b1)
        break;
    end
    if (waited < BUS_TIMEOUT) begin
      bus_writes++;
      bus_errors += s_axil_bresp === 2'd2;
    end
    @(negedge clk);
    s_axil_bready <= 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] address);
    int waited;
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk);
      if (axil_clk && s_axil_arready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b1;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk);
      if (axil_clk && s_axil_rvalid === 1'b1)
        break;
    end
    if (waited < BUS_TIMEOUT) begin
      bus_reads++;
      bus_errors += s_axil_rresp === 2'd2;
    end
    @(negedge clk);
    s_axil_rready <= 1'b0;
  endtask

  initial begin
    int choice;
    forever begin
      @(negedge clk);
      if (traffic_on && $urandom_range(99) < 20) begin
        choice = $urandom_range(11);
        if (choice < 8)
          bus_read(read_addresses[choice]);
        else
          bus_write(write_addresses[choice - 8], write_values[choice - 8]);
      end
    end
  end

  // SEQUENCE
  // The sequence file holds one step a line: reset (both resets), core_reset, axil_reset,
  // traffic or idle, and its length in clk cycles. Lines starting with # are comments.
  task automatic run_step(string name, int length);
    step_name  = name;
    traffic_on = name == "traffic" || ((name == "core_reset" || name == "axil_reset") && traffic_on);
    if ((name == "reset" || name == "core_reset") && length < CORE_RESET_MIN ||
        name == "axil_reset" && length < AXIL_RESET_MIN) begin
      $display("ERROR sequence: %0s of %0d cycles is shorter than its minimum", name, length);
      sequence_errors++;
    end
    if (name == "reset" || name == "core_reset")
      rst_n = 1'b0;
    if (name == "reset" || name == "axil_reset")
      axil_rst_n = 1'b0;
    for (step_cycle = 0; step_cycle < length; step_cycle++)
      @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    $display("step %0s %0d cycles done at cycle %0d", name, length, cycle);
  endtask

  initial begin
    string file_name;
    string line;
    string name;
    int    file;
    int    length;
    int    traffic_cycles;

    // Inputs start defined, the design's state starts unknown.
    rst_n          = 1'b1;
    axil_rst_n     = 1'b1;
    det_valid      = '0;
    det_data       = '0;
    det_time       = 24'h00_1000;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_clk       = 1'b0;
    scan_in        = '0;
    mbist_mode     = 1'b0;
    step_name      = "";

    if (!$value$plusargs("sequence=%s", file_name))
      $fatal(1, "no +sequence=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot open %0s", file_name);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%s %d", name, length) != 2 ||
          !(name inside {"reset", "core_reset", "axil_reset", "traffic", "idle"})) begin
        $display("ERROR sequence: cannot read the line '%0s'", line);
        sequence_errors++;
        continue;
      end
      if (name == "traffic")
        traffic_cycles += length;
      run_step(name, length);
    end
    $fclose(file);

    // SUMMARY
    $display("XCHECK %0d cycles, %0d records taken, %0d list words, %0d writes and %0d reads answered (%0d SLVERR)",
             cycle, records, list_words, bus_writes, bus_reads, bus_errors);
    if (traffic_cycles > 0 && (records == 0 || list_words == 0 || bus_writes + bus_reads == 0)) begin
      $display("ERROR the traffic steps moved no record, list word or register access");
      sequence_errors++;
    end
    if (x_samples > 0 || sequence_errors > 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples, %0d sequence errors", x_samples, sequence_errors);
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end
endmodule
