// Partition registers and counters behind the cfg_ slave.
module beam_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REGISTER BUS
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  // SETTINGS
  output logic [11:0]      holdoff,
  output logic [15:0]      release_lag,
  output logic [7:0][7:0]  fine_offset,

  // EVENTS AND STATUS
  input  logic [7:0]       record_inc,
  input  logic             late_inc,
  input  logic [2:0]       late_detector,
  input  logic             clamp_inc,
  input  logic [15:0]      transit_offset,
  input  logic [10:0]      fifo_level,
  input  logic             fifo_full,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  output logic             full_read          // STATUS bit 18 of the last read answer
);

  localparam logic [31:0] PARTITION_ID = 32'h0000_4245;

  logic             access;
  logic             write;
  logic             read;
  logic [31:0]      read_value;
  logic [7:0][31:0] record_count;
  logic [7:0][31:0] late_count;
  logic [31:0]      clamp_count;
  logic             holdoff_clk;
  logic             lag_clk;
  logic             rdata_clk;
  logic             clamp_clk;
  logic             clamp_clear;
  logic             full_seen;
  logic             full_clear;
  logic             full_clk;
  logic             full_read_clk;

  // ACCESS
  // A request is taken in any cycle without an answer, so it is served once.
  assign access = cfg_req && !cfg_ack;
  assign write  = access && cfg_we;
  assign read   = access && !cfg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= access;
    end
  end

  // SETTINGS
  evb_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (write && (cfg_addr == 6'h01)),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 12'd32;
    end else begin
      holdoff <= cfg_wdata[11:0];
    end
  end

  evb_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (write && (cfg_addr == 6'h02)),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_lag <= 16'd64;
    end else begin
      release_lag <= cfg_wdata[15:0];
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_fine
    logic [7:0] fine_value;
    logic       fine_clk;

    evb_clock_gate u_fine_gate (
      .clk         (clk),
      .enable      (write && (cfg_addr == 6'(8 + d))),
      .test_enable (scan_en),
      .gated_clk   (fine_clk)
    );

    always_ff @(posedge fine_clk or negedge rst_n) begin
      if (!rst_n) begin
        fine_value <= '0;
      end else begin
        fine_value <= cfg_wdata[7:0];
      end
    end

    assign fine_offset[d] = fine_value;
  end

  // COUNTERS
  // A write clears a counter and wins over an increment in the same cycle.
  for (genvar d = 0; d < 8; d++) begin : g_count
    logic [31:0] record_value;
    logic        record_clear;
    logic        record_clk;
    logic [31:0] late_value;
    logic        late_hit;
    logic        late_clear;
    logic        late_clk;

    assign record_clear = write && (cfg_addr == 6'(16 + d));
    assign late_hit     = late_inc && (late_detector == 3'(d));
    assign late_clear   = write && (cfg_addr == 6'(24 + d));

    evb_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_inc[d] || record_clear),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_value <= '0;
      end else begin
        record_value <= record_clear ? 32'd0 : record_value + 32'd1;
      end
    end

    evb_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (late_hit || late_clear),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_value <= '0;
      end else begin
        late_value <= late_clear ? 32'd0 : late_value + 32'd1;
      end
    end

    assign record_count[d] = record_value;
    assign late_count[d]   = late_value;
  end

  assign clamp_clear = write && (cfg_addr == 6'h05);

  evb_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (clamp_inc || clamp_clear),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= '0;
    end else begin
      clamp_count <= clamp_clear ? 32'd0 : clamp_count + 32'd1;
    end
  end

  // FIFO FULL FLAG
  // A write to STATUS clears the flag and wins over a full FIFO in the same cycle.
  assign full_clear = write && (cfg_addr == 6'h04);

  evb_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (fifo_full || full_clear),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_seen <= 1'b0;
    end else begin
      full_seen <= !full_clear;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (cfg_addr) inside
      6'h00:          read_value = PARTITION_ID;
      6'h01:          read_value[11:0] = holdoff;
      6'h02:          read_value[15:0] = release_lag;
      6'h03:          read_value[15:0] = transit_offset;
      6'h04:          read_value = {14'd0, mbist_fail, mbist_done, 5'd0, fifo_level};
      6'h05:          read_value = clamp_count;
      [6'h08:6'h0F]:  read_value[7:0] = fine_offset[cfg_addr[2:0]];
      [6'h10:6'h17]:  read_value = record_count[cfg_addr[2:0]];
      [6'h18:6'h1F]:  read_value = late_count[cfg_addr[2:0]];
      default:        read_value = '0;
    endcase
  end

  evb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  // The flag is read through a register of its own, which the partition ORs into
  // cfg_rdata, so that the read multiplexer and cfg_rdata stay as released and
  // the change fits the spare cells.
  evb_clock_gate u_full_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (full_read_clk)
  );

  always_ff @(posedge full_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_read <= 1'b0;
    end else begin
      full_read <= full_seen && (cfg_addr == 6'h04);
    end
  end

endmodule
