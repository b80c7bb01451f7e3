// AXI4-Lite slave on axil_clk, handing each access to the core clock as a held level.
module evb_axil (
  input  logic           axil_clk,
  input  logic           axil_rst_n,      // synchronized
  input  logic           scan_en,
  input  logic           core_in_reset,   // synchronized level from the core clock side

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

  logic        write_ready;
  logic        read_ready;
  logic        idle;
  logic        write_waiting;
  logic        take_write;
  logic        take_read;
  logic        finish;
  logic        error;
  logic [9:0]  word_addr;
  logic        addr_clk;
  logic        wdata_clk;
  logic        rdata_clk;
  logic        refused;

  // HANDSHAKE DECODE
  assign idle          = !write_ready && !read_ready && !req && !s_axil_bvalid && !s_axil_rvalid;
  assign write_waiting = s_axil_awvalid && s_axil_wvalid;
  assign take_write    = write_ready && write_waiting;
  assign take_read     = read_ready && s_axil_arvalid;
  assign finish        = req && (ack || core_in_reset);

  // READIES
  // The core reset clears the readies at an axil_clk edge, so the master and the
  // slave always see the same handshakes. A request taken at that edge is
  // answered with SLVERR.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else if (core_in_reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      if (write_ready)
        write_ready <= !take_write;
      else
        write_ready <= idle && !ack && write_waiting;

      if (read_ready)
        read_ready <= !take_read;
      else
        read_ready <= idle && !ack && !write_waiting && s_axil_arvalid;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;

  // REQUEST PAYLOAD
  // No reset here, so an AXI reset racing the core clock edge can never
  // present a half-cleared address or data with req still high.
  // A write with any strobe low goes out with address bit 11 set, which the
  // core side answers with SLVERR and never writes. The refusal is held in
  // these registers and in no flop with a reset, so neither reset can separate
  // it from the request.
  assign refused = !(&s_axil_wstrb);

  evb_clock_gate u_gate_addr (
    .clk         (axil_clk),
    .enable      (write_ready || read_ready),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (write_ready)
      word_addr <= {s_axil_awaddr[11] || refused, s_axil_awaddr[10:2]};
    else
      word_addr <= s_axil_araddr[11:2];
    req_write <= write_ready;
  end

  evb_clock_gate u_gate_wdata (
    .clk         (axil_clk),
    .enable      (write_ready),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= s_axil_wdata;
  end

  assign req_addr = {word_addr, 2'b00};

  // REQUEST LEVEL
  // The core clock samples req, so it takes the AXI reset at a clock edge too.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n)
      req <= 1'b0;
    else if (take_write || take_read)
      req <= 1'b1;
    else if (finish)
      req <= 1'b0;
  end

  // RESPONSES
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      error         <= 1'b0;
    end else begin
      if (finish) begin
        s_axil_bvalid <= req_write;
        s_axil_rvalid <= !req_write;
        error         <= core_in_reset || ack_error;
      end else begin
        if (s_axil_bready)
          s_axil_bvalid <= 1'b0;
        if (s_axil_rready)
          s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rresp = {error, 1'b0};

  // Read data follows the core side while a read waits, and is zero while the
  // core is in reset, so a read cut off by that reset returns zero. The gate
  // also opens during the AXI reset to clear the register from any start state.
  evb_clock_gate u_gate_rdata (
    .clk         (axil_clk),
    .enable      ((req && !req_write) || !axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge axil_rst_n) begin
    if (!axil_rst_n)
      s_axil_rdata <= '0;
    else
      s_axil_rdata <= core_in_reset ? '0 : ack_rdata;
  end

endmodule
