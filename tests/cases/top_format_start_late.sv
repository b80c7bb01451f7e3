`timescale 1ns/1ps

// The formatter sees a closed event +format_delay cycles late (5 unless given), as with a slow bank hand-over.
module top_format_start_late;
  int   delay;
  int   held;
  logic closed;

  assign closed = tb_puppis_evb.dut.u_coinc.bank_closed[tb_puppis_evb.dut.u_coinc.drain_bank];

  initial begin
    if (!$value$plusargs("format_delay=%d", delay))
      delay = 5;
    held = 0;
    force tb_puppis_evb.dut.event_valid = closed && held >= delay;
  end

  always @(posedge tb_puppis_evb.clk)
    held <= closed ? held + 1 : 0;
endmodule

bind tb_puppis_evb top_format_start_late u_fault ();
