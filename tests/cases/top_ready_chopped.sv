`timescale 1ns/1ps

// m_axis_tready low in every fourth cycle, so that no header follows its close with tready high throughout.
module top_ready_chopped;
  int count;

  initial
    count = 0;

  always @(negedge tb_puppis_evb.clk) begin
    count = (count + 1) % 4;
    if (count == 0)
      force tb_puppis_evb.m_axis_tready = 1'b0;
    else
      release tb_puppis_evb.m_axis_tready;
  end
endmodule

bind tb_puppis_evb top_ready_chopped u_fault ();
