`timescale 1ns/1ps

// The window timeout fires 20 cycles early, at WINDOW + TOP_RELEASE_LAG + TOP_HOLDOFF - 4.
module top_timeout_early;
  initial
    force tb_puppis_evb.dut.u_coinc.timeout_limit = 24'(tb_puppis_evb.dut.window) +
      24'(tb_puppis_evb.dut.top_release_lag) + 24'(tb_puppis_evb.dut.top_holdoff) - 24'd4;
endmodule

bind tb_puppis_evb top_timeout_early u_fault ();
