`timescale 1ns/1ps

module activity_window (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] det_valid,
  input logic [31:0] det_ready,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        mbist_mode,
  input logic        mbist_done
);
  string  vcd_file;
  string  start_on;
  int     skip_cycles;
  int     window_cycles;

  bit     armed;
  bit     dumping;
  bit     done;
  longint cycle;
  longint start_cycle;
  longint end_cycle;
  longint records [4];
  longint list_words;
  longint release_cycle;    // last rise of the core reset
  longint after_reset;
  longint bist_cycles;
  longint bist_done_cycles;
  bit     rst_n_seen;
  realtime start_time;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    if (!$value$plusargs("activity_start=%s", start_on))
      start_on = "reset";
    if (!$value$plusargs("activity_skip=%d", skip_cycles))
      skip_cycles = 1000;
    if (!$value$plusargs("activity_cycles=%d", window_cycles))
      window_cycles = 3000;
    if (start_on != "reset" && start_on != "records" && start_on != "bist")
      $fatal(1, "activity_start must be reset, records or bist, not %0s", start_on);
  end

  // WINDOW
  // The window opens skip_cycles after the first core reset ends, after the first
  // detector offer, or after a core reset that ends with mbist_mode high, and its
  // first edge is dumped as the initial values.
  always @(posedge clk) begin
    cycle      <= cycle + 1;
    rst_n_seen <= rst_n;
    if (rst_n && !rst_n_seen)
      release_cycle <= cycle;
    if (!armed && rst_n && (start_on == "reset" || (start_on == "records" && det_valid != '0) ||
                            (start_on == "bist" && mbist_mode))) begin
      armed       <= 1'b1;
      start_cycle <= cycle + longint'(skip_cycles);
    end
    if (armed && !dumping && !done && cycle == start_cycle) begin
      dumping     <= 1'b1;
      end_cycle   <= cycle + longint'(window_cycles);
      after_reset <= cycle - release_cycle;
      start_time  <= $realtime;
      $dumpfile(vcd_file);
      $dumpvars(0, tb_puppis_evb.dut);
    end
    if (dumping) begin
      for (int beam = 0; beam < 4; beam++)
        records[beam] <= records[beam] + longint'($countones(det_valid[8*beam +: 8] & det_ready[8*beam +: 8]));
      list_words       <= list_words + longint'(m_axis_tvalid && m_axis_tready);
      bist_cycles      <= bist_cycles + longint'(mbist_mode === 1'b1);
      bist_done_cycles <= bist_done_cycles + longint'(mbist_done === 1'b1);
      if (cycle == end_cycle) begin
        $dumpoff;
        $dumpflush;
        dumping <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // SUMMARY
  always @(posedge done)
    $display("ACTIVITY window cycles %0d from_ns %0.1f to_ns %0.1f records %0d %0d %0d %0d list_words %0d after_reset %0d mbist_mode %0d mbist_done %0d",
             window_cycles, start_time, $realtime, records[0], records[1], records[2], records[3],
             list_words, after_reset, bist_cycles, bist_done_cycles);

  final
    if (!done)
      $display("ACTIVITY incomplete: the run ended %0s", dumping ? "inside the window" : "before the window");
endmodule

bind tb_puppis_evb activity_window u_activity_window (
  .clk           (clk),
  .rst_n         (rst_n),
  .det_valid     (det_valid),
  .det_ready     (det_ready),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .mbist_mode    (mbist_mode),
  .mbist_done    (mbist_done)
);

// Counts the accesses of one SRAM macro inside the window, on whichever of its
// functional and BIST pins the macro takes.
module sram_window (
  input logic a_clk,
  input logic a_men,
  input logic a_bist_clk,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic b_clk,
  input logic b_men,
  input logic b_bist_clk,
  input logic b_bist_en,
  input logic b_bist_men
);
  longint accesses;
  wire    open_window = tb_puppis_evb.u_activity_window.dumping;

  always @(posedge a_clk)
    if (open_window && a_bist_en !== 1'b1 && a_men === 1'b1)
      accesses <= accesses + 1;
  always @(posedge a_bist_clk)
    if (open_window && a_bist_en === 1'b1 && a_bist_men === 1'b1)
      accesses <= accesses + 1;
  always @(posedge b_clk)
    if (open_window && b_bist_en !== 1'b1 && b_men === 1'b1)
      accesses <= accesses + 1;
  always @(posedge b_bist_clk)
    if (open_window && b_bist_en === 1'b1 && b_bist_men === 1'b1)
      accesses <= accesses + 1;

  final
    $display("ACTIVITY sram %m accesses %0d", accesses);
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_window u_power_window (
  .a_clk      (A_CLK),
  .a_men      (A_MEN),
  .a_bist_clk (A_BIST_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_bist_men (A_BIST_MEN),
  .b_clk      (1'b0),
  .b_men      (1'b0),
  .b_bist_clk (1'b0),
  .b_bist_en  (1'b0),
  .b_bist_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_window u_power_window (
  .a_clk      (A_CLK),
  .a_men      (A_MEN),
  .a_bist_clk (A_BIST_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_bist_men (A_BIST_MEN),
  .b_clk      (B_CLK),
  .b_men      (B_MEN),
  .b_bist_clk (B_BIST_CLK),
  .b_bist_en  (B_BIST_EN),
  .b_bist_men (B_BIST_MEN)
);
