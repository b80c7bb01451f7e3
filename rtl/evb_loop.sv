// Peak search and transit offset steering for the secondary beams.
module evb_loop
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           loop_enable,
  input  logic [1:0]     primary,
  input  logic [7:0]     target,
  input  logic [31:0]    min_count,
  input  logic [15:0]    step,
  input  logic [23:0]    interval,
  input  logic [15:0]    release_lag,
  input  logic [7:0]     window,
  input  logic [63:0]    offsets,         // beam b in bits 16*b+15:16*b

  input  logic [2:0]     hist_dirty,
  output logic [2:0]     scan_start,
  input  logic [2:0]     scan_valid,
  input  logic [23:0]    scan_bin,        // histogram i in bits 8*i+7:8*i
  input  logic [95:0]    scan_count,      // histogram i in bits 32*i+31:32*i
  input  logic [2:0]     scan_done,

  output logic           load,
  output logic [1:0]     load_beam,
  output logic [15:0]    load_offset,
  output logic           rewrite_inc,
  output logic [95:0]    peak,            // histogram i: {count[23:0], bin[7:0]}
  output logic           busy
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DECIDE,
    STEER,
    SETTLE
  } phase_t;

  localparam int WAIT_W = 18;

  // INTERVAL TIMERS
  logic [2:0]        due;
  logic              pick_valid;
  logic [1:0]        pick;

  // SCAN ENGINE
  phase_t            phase;
  logic [1:0]        current;
  logic [1:0]        current_beam;
  logic [1:0]        scan_primary;
  logic [1:0]        last_served;
  logic              engine_clk;
  logic              seen;
  logic [31:0]       peak_count;
  logic [7:0]        peak_bin;
  logic              peak_load;
  logic              peak_clk;
  logic              stream_valid;
  logic [31:0]       stream_count;
  logic [7:0]        stream_bin;
  logic              stream_done;

  // STEERING
  logic [3:0]        hold;            // beam rewritten, its wait and one more scan pending
  logic [3:0]        waiting;
  logic              qualifies;
  logic [9:0]        distance;        // two's complement
  logic [9:0]        distance_size;
  logic [17:0]       shift;           // two's complement
  logic [17:0]       shift_next;
  logic [18:0]       steered;         // two's complement
  logic [15:0]       steered_offset;
  logic              shift_clk;
  logic [WAIT_W-1:0] wait_length;

  // INTERVAL TIMERS
  for (genvar i = 0; i < 3; i++) begin : g_timer
    logic [23:0] elapsed;
    logic        active;
    logic        timer_load;
    logic        timer_clk;

    assign active     = loop_enable && hist_dirty[i];
    assign timer_load = active ? elapsed < interval : elapsed != 24'd0;
    assign due[i]     = active && elapsed >= interval && !(phase != IDLE && current == 2'(i));

    evb_clock_gate u_gate_timer (
      .clk         (clk),
      .enable      (timer_load),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n)
        elapsed <= 24'd0;
      else if (active)
        elapsed <= elapsed + 24'd1;
      else
        elapsed <= 24'd0;
    end
  end

  // Round robin in rising order, starting after the histogram served last.
  always_comb begin
    pick_valid = 1'b0;
    pick       = 2'd0;
    for (int k = 3; k >= 1; k--) begin
      if (due[(int'(last_served) + k) % 3]) begin
        pick_valid = 1'b1;
        pick       = 2'((int'(last_served) + k) % 3);
      end
    end
  end

  // SCAN ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      scan_start <= 3'b000;
    end else begin
      scan_start <= 3'b000;
      case (phase)
        IDLE: begin
          if (loop_enable && pick_valid) begin
            scan_start[pick] <= 1'b1;
            phase            <= SCAN;
          end
        end
        SCAN: begin
          if (stream_done)
            phase <= DECIDE;
        end
        DECIDE: begin
          phase <= qualifies ? STEER : IDLE;
        end
        STEER: begin
          phase <= SETTLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  evb_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (phase == IDLE && loop_enable && pick_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Histogram i serves the i-th beam other than the primary one.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      current      <= 2'd0;
      current_beam <= 2'd0;
      scan_primary <= 2'd0;
      last_served  <= 2'd2;
    end else begin
      current      <= pick;
      current_beam <= (pick < primary) ? pick : pick + 2'd1;
      scan_primary <= primary;
      last_served  <= pick;
    end
  end

  // PEAK SEARCH
  assign stream_valid = scan_valid[current];
  assign stream_count = scan_count[32*current +: 32];
  assign stream_bin   = scan_bin[8*current +: 8];
  assign stream_done  = scan_done[current];

  // Bins arrive in rising order, so a strict comparison keeps the lowest bin on ties.
  assign peak_load = phase == SCAN && stream_valid && (!seen || stream_count > peak_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seen <= 1'b0;
    else if (phase != SCAN)
      seen <= 1'b0;
    else if (stream_valid)
      seen <= 1'b1;
  end

  evb_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_count <= stream_count;
    peak_bin   <= stream_bin;
  end

  for (genvar i = 0; i < 3; i++) begin : g_peak
    logic [31:0] report;
    logic        report_clk;

    evb_clock_gate u_gate_report (
      .clk         (clk),
      .enable      (phase == DECIDE && current == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
      if (!rst_n)
        report <= 32'd0;
      else
        report <= {(|peak_count[31:24]) ? 24'hFFFFFF : peak_count[23:0], peak_bin};
    end

    assign peak[32*i +: 32] = report;
  end

  // STEERING
  // A scan that ends while its beam still holds after a rewrite changes nothing,
  // and so does a scan whose primary beam changed under it.
  assign qualifies = loop_enable && peak_count >= min_count && !hold[current_beam] &&
                     primary == scan_primary;

  assign distance      = {2'b00, peak_bin} - {2'b00, target};
  assign distance_size = distance[9] ? -distance : distance;

  always_comb begin
    if ({6'd0, distance_size} > step)
      shift_next = distance[9] ? -{2'b00, step} : {2'b00, step};
    else
      shift_next = {{8{distance[9]}}, distance};
  end

  evb_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (phase == DECIDE),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= shift_next;
  end

  // The rewrite is formed in SETTLE from the offset held in that cycle, so a
  // host write performed while the loop steers is the offset it starts from.
  assign steered        = {3'b000, offsets[16*current_beam +: 16]} - {shift[17], shift};
  assign steered_offset = steered[18] ? 16'd0 : (|steered[17:16]) ? 16'hFFFF : steered[15:0];

  assign load_beam   = current_beam;
  assign load_offset = steered_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load        <= 1'b0;
      rewrite_inc <= 1'b0;
    end else begin
      load        <= phase == STEER;
      rewrite_inc <= phase == STEER;
    end
  end

  // WAIT AFTER A REWRITE
  assign wait_length = WAIT_W'(release_lag) + WAIT_W'(load_offset) + WAIT_W'(window);

  for (genvar b = 0; b < 4; b++) begin : g_wait
    logic [WAIT_W-1:0] left;
    logic              settle_here;
    logic              wait_clk;

    assign settle_here = phase == SETTLE && current_beam == 2'(b);
    assign waiting[b]  = left != '0;

    evb_clock_gate u_gate_wait (
      .clk         (clk),
      .enable      (settle_here || waiting[b]),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge rst_n) begin
      if (!rst_n)
        left <= '0;
      else if (settle_here)
        left <= wait_length;
      else
        left <= left - WAIT_W'(1);
    end

    // The first scan to end after the wait only clears the histogram.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hold[b] <= 1'b0;
      else if (settle_here)
        hold[b] <= 1'b1;
      else if (phase == DECIDE && current_beam == 2'(b) && !waiting[b])
        hold[b] <= 1'b0;
    end
  end

  // ACTIVITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= phase != IDLE || (loop_enable && |hist_dirty) || |waiting;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(scan_start) <= 1)
        else $error("evb_loop: two scans started at once");
      assert (!(phase == SCAN && |(scan_valid & ~(3'b001 << current))))
        else $error("evb_loop: scan data from a histogram not being scanned");
    end
  end

endmodule
