`timescale 1ns/1ps

module activity_window (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] det_valid,
  input logic [31:0] det_ready,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready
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
    if (start_on != "reset" && start_on != "records")
      $fatal(1, "activity_start must be reset or records, not %0s", start_on);
  end

  // WINDOW
  // The window opens skip_cycles after the core reset ends, or after the first
  // detector offer, and its first edge is dumped as the initial values.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!armed && rst_n && (start_on == "reset" || det_valid != '0)) begin
      armed       <= 1'b1;
      start_cycle <= cycle + longint'(skip_cycles);
    end
    if (armed && !dumping && !done && cycle == start_cycle) begin
      dumping    <= 1'b1;
      end_cycle  <= cycle + longint'(window_cycles);
      start_time <= $realtime;
      $dumpfile(vcd_file);
      $dumpvars(0, tb_puppis_evb.dut);
    end
    if (dumping) begin
      for (int beam = 0; beam < 4; beam++)
        records[beam] <= records[beam] + longint'($countones(det_valid[8*beam +: 8] & det_ready[8*beam +: 8]));
      list_words <= list_words + longint'(m_axis_tvalid && m_axis_tready);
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
    $display("ACTIVITY window cycles %0d from_ns %0.1f to_ns %0.1f records %0d %0d %0d %0d list_words %0d",
             window_cycles, start_time, $realtime, records[0], records[1], records[2], records[3],
             list_words);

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
  .m_axis_tready (m_axis_tready)
);
