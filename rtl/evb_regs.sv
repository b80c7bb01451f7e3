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

  localparam logic [31:0] TOP_ID     = 32'h5045_5642;
  localparam int          N_COUNTERS = 7;

  typedef enum logic [1:0] {
    IDLE,
    PARTITION,
    ANSWER
  } state_t;

  state_t      state;
  logic [11:0] byte_addr;
  logic        start;
  logic        local_access;
  logic        partition_access;
  logic        out_of_range;
  logic        local_write;
  logic [1:0]  target_beam;
  logic        partition_ack;
  logic        abandoned;
  logic        partition_we;
  logic [5:0]  partition_word;
  logic [31:0] partition_wdata;
  logic [31:0] partition_rdata;
  logic [31:0] local_rdata;
  logic        answer_load;
  logic [31:0] answer_data;

  logic        write_ctrl;
  logic        write_window;
  logic        write_guard;
  logic        write_holdoff;
  logic        write_release_lag;
  logic        write_target;
  logic        write_min_count;
  logic        write_step;
  logic        write_interval;
  logic [3:0]  write_offset;
  logic [3:0]  loop_write;
  logic [15:0] offset [N_BEAMS];

  logic [31:0] count [N_COUNTERS];
  logic [1:0]  increment [N_COUNTERS];
  logic [N_COUNTERS-1:0] clear;

  // RESET CLOCKING
  // Every gate in this unit also opens while rst_n is low, so each register
  // takes its reset value on clock edges too. Simulation from a cold start
  // can hold rst_n low without ever showing the falling edge.
  logic in_reset;

  assign in_reset = !rst_n;

  // REQUEST DECODE
  assign byte_addr        = {req_addr[11:2], 2'b00};
  assign start            = state == IDLE && req;
  assign out_of_range     = byte_addr[11];
  assign partition_access = !byte_addr[11] && byte_addr[10];
  assign local_access     = !byte_addr[11] && !byte_addr[10];
  assign local_write      = start && local_access && req_write;
  assign target_beam      = byte_addr[9:8];

  assign write_ctrl        = local_write && byte_addr == 12'h004;
  assign write_window      = local_write && byte_addr == 12'h008;
  assign write_guard       = local_write && byte_addr == 12'h00C;
  assign write_holdoff     = local_write && byte_addr == 12'h010;
  assign write_release_lag = local_write && byte_addr == 12'h014;
  assign write_target      = local_write && byte_addr == 12'h018;
  assign write_min_count   = local_write && byte_addr == 12'h01C;
  assign write_step        = local_write && byte_addr == 12'h020;
  assign write_interval    = local_write && byte_addr == 12'h024;

  // ACCESS SEQUENCE
  // A request that drops while a partition access runs was cut off by an
  // AXI reset. The access still completes, but its answer is thrown away,
  // because a request seen later is a new one. The AXI4-Lite slave samples
  // ack and ack_error, so these registers take the core reset at a clock edge.
  assign partition_ack = |(cfg_ack & cfg_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      ack_error <= 1'b0;
      cfg_req   <= '0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req && partition_access) begin
            cfg_req[target_beam] <= 1'b1;
            state                <= PARTITION;
          end else if (req) begin
            ack       <= 1'b1;
            ack_error <= out_of_range;
            state     <= ANSWER;
          end
        end

        PARTITION: begin
          if (!req)
            abandoned <= 1'b1;
          if (partition_ack) begin
            cfg_req <= '0;
            if (abandoned || !req) begin
              state <= IDLE;
            end else begin
              ack       <= 1'b1;
              ack_error <= 1'b0;
              state     <= ANSWER;
            end
          end
        end

        default: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PARTITION REQUEST PAYLOAD
  logic partition_clk;

  evb_clock_gate u_gate_partition (
    .clk         (clk),
    .enable      ((start && partition_access) || in_reset),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  always_ff @(posedge partition_clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_we    <= 1'b0;
      partition_word  <= '0;
      partition_wdata <= '0;
    end else begin
      partition_we    <= req_write;
      partition_word  <= byte_addr[7:2];
      partition_wdata <= req_wdata;
    end
  end

  assign cfg_we    = {N_BEAMS{partition_we}};
  assign cfg_addr  = {N_BEAMS{partition_word}};
  assign cfg_wdata = {N_BEAMS{partition_wdata}};

  always_comb begin
    partition_rdata = '0;
    for (int b = 0; b < N_BEAMS; b++) begin
      if (cfg_req[b])
        partition_rdata = partition_rdata | cfg_rdata[32*b +: 32];
    end
  end

  // ANSWER DATA
  assign answer_load = (start && !partition_access) || (state == PARTITION && partition_ack);

  always_comb begin
    if (state == PARTITION)
      answer_data = partition_rdata;
    else if (local_access)
      answer_data = local_rdata;
    else
      answer_data = '0;
  end

  logic answer_clk;

  evb_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (answer_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n)
      ack_rdata <= '0;
    else
      ack_rdata <= answer_data;
  end

  // LOCAL READ MULTIPLEXER
  always_comb begin
    local_rdata = '0;
    case (byte_addr)
      12'h000: local_rdata = TOP_ID;
      12'h004: local_rdata = {23'd0, loop_enable, 6'd0, primary};
      12'h008: local_rdata = {24'd0, window};
      12'h00C: local_rdata = {24'd0, guard};
      12'h010: local_rdata = {20'd0, top_holdoff};
      12'h014: local_rdata = {16'd0, top_release_lag};
      12'h018: local_rdata = {24'd0, loop_target};
      12'h01C: local_rdata = loop_min_count;
      12'h020: local_rdata = {16'd0, loop_step};
      12'h024: local_rdata = {8'd0, loop_interval};
      12'h030: local_rdata = {16'd0, offset[0]};
      12'h034: local_rdata = {16'd0, offset[1]};
      12'h038: local_rdata = {16'd0, offset[2]};
      12'h03C: local_rdata = {16'd0, offset[3]};
      12'h040: local_rdata = {6'd0, mbist_fail, mbist_done, 6'd0, pass_active, window_open, 5'd0, outfifo_level};
      12'h050: local_rdata = count[0];
      12'h054: local_rdata = count[1];
      12'h058: local_rdata = count[2];
      12'h05C: local_rdata = count[3];
      12'h060: local_rdata = count[4];
      12'h064: local_rdata = count[5];
      12'h068: local_rdata = count[6];
      12'h070: local_rdata = peak[31:0];
      12'h074: local_rdata = peak[63:32];
      12'h078: local_rdata = peak[95:64];
      default: local_rdata = '0;
    endcase
  end

  // SETTINGS
  logic ctrl_clk;
  logic window_clk;
  logic guard_clk;
  logic holdoff_clk;
  logic release_lag_clk;
  logic target_clk;
  logic min_count_clk;
  logic step_clk;
  logic interval_clk;

  evb_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (write_ctrl || in_reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      primary     <= 2'd0;
      loop_enable <= 1'b0;
    end else begin
      primary     <= req_wdata[1:0];
      loop_enable <= req_wdata[8];
    end
  end

  evb_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (write_window || in_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      window <= 8'd64;
    else
      window <= req_wdata[7:0];
  end

  evb_clock_gate u_gate_guard (
    .clk         (clk),
    .enable      (write_guard || in_reset),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n)
      guard <= 8'd4;
    else
      guard <= req_wdata[7:0];
  end

  evb_clock_gate u_gate_holdoff (
    .clk         (clk),
    .enable      (write_holdoff || in_reset),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n)
      top_holdoff <= 12'd16;
    else
      top_holdoff <= req_wdata[11:0];
  end

  evb_clock_gate u_gate_release_lag (
    .clk         (clk),
    .enable      (write_release_lag || in_reset),
    .test_enable (scan_en),
    .gated_clk   (release_lag_clk)
  );

  always_ff @(posedge release_lag_clk or negedge rst_n) begin
    if (!rst_n)
      top_release_lag <= 16'd64;
    else
      top_release_lag <= req_wdata[15:0];
  end

  evb_clock_gate u_gate_target (
    .clk         (clk),
    .enable      (write_target || in_reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n)
      loop_target <= 8'd16;
    else
      loop_target <= req_wdata[7:0];
  end

  evb_clock_gate u_gate_min_count (
    .clk         (clk),
    .enable      (write_min_count || in_reset),
    .test_enable (scan_en),
    .gated_clk   (min_count_clk)
  );

  always_ff @(posedge min_count_clk or negedge rst_n) begin
    if (!rst_n)
      loop_min_count <= 32'd32;
    else
      loop_min_count <= req_wdata;
  end

  evb_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (write_step || in_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      loop_step <= 16'd4;
    else
      loop_step <= req_wdata[15:0];
  end

  evb_clock_gate u_gate_interval (
    .clk         (clk),
    .enable      (write_interval || in_reset),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n)
      loop_interval <= 24'd65536;
    else
      loop_interval <= req_wdata[23:0];
  end

  // TRANSIT OFFSETS
  // A host write wins over a loop rewrite of the same beam in the same cycle,
  // and the loop value is lost.
  for (genvar b = 0; b < N_BEAMS; b++) begin : gen_offset
    logic        offset_clk;
    logic [15:0] value;

    assign write_offset[b] = local_write && byte_addr == 12'h030 + 12'(4 * b);
    assign loop_write[b]   = loop_load && loop_beam == 2'(b);

    evb_clock_gate u_gate_offset (
      .clk         (clk),
      .enable      (write_offset[b] || loop_write[b] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else if (write_offset[b])
        value <= req_wdata[15:0];
      else
        value <= loop_offset;
    end

    assign offset[b] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        transit_load[b] <= 1'b0;
      else
        transit_load[b] <= write_offset[b] || loop_write[b];
    end

    assign transit_offset[16*b +: 16] = offset[b];
  end

  // EVENT COUNTERS
  // A clearing write wins over an increment in the same cycle.
  assign increment[0] = {1'b0, event_inc};
  assign increment[1] = {1'b0, doublet_inc};
  assign increment[2] = {1'b0, dropped_inc};
  assign increment[3] = {1'b0, unmatched_inc};
  assign increment[4] = {1'b0, top_late_inc};
  assign increment[5] = 2'(refused_inc[0]) + 2'(refused_inc[1]) + 2'(refused_inc[2]);
  assign increment[6] = {1'b0, rewrite_inc};

  for (genvar k = 0; k < N_COUNTERS; k++) begin : gen_counter
    logic        count_clk;
    logic [31:0] value;

    assign clear[k] = local_write && byte_addr == 12'h050 + 12'(4 * k);

    evb_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (clear[k] || increment[k] != 2'd0 || in_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else if (clear[k])
        value <= '0;
      else
        value <= value + 32'(increment[k]);
    end

    assign count[k] = value;
  end

  // BUSY
  assign busy = |cfg_req || |transit_load;

endmodule
