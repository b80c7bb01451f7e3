module evb_beam (clk, rst_n, det_valid, det_ready, det_data, rec_valid, rec_ready, rec_data,
    cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, ts_now, transit_offset,
    transit_load, busy, test_mode, scan_en, scan_in, scan_out, mbist_mode, mbist_done,
    mbist_fail);
 input clk;
 input rst_n;
 input [7:0] det_valid;
 output [7:0] det_ready;
 input [511:0] det_data;
 output rec_valid;
 input rec_ready;
 output [63:0] rec_data;
 input cfg_req;
 input cfg_we;
 input [5:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 input [23:0] ts_now;
 input [15:0] transit_offset;
 input transit_load;
 output busy;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input mbist_mode;
 output mbist_done;
 output mbist_fail;

 wire gated_clock;
 wire chain0_a;
 wire chain0_b;
 wire chain0_b_buffered;
 wire chain1_a;
 wire chain1_b;

 // chain 0: three flops behind a gate that passes the clock in shift
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(1'b0),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clock));
 sg13g2_sdfrbpq_1 \u_unit.first_reg  (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_a));
 sg13g2_sdfrbpq_1 \u_unit.second_reg  (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_a), .SCE(scan_en), .Q(chain0_b));
 sg13g2_buf_2 scan_buffer (.A(chain0_b), .X(chain0_b_buffered));
 sg13g2_sdfrbpq_1 \u_unit.third_reg  (.CLK(gated_clock), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_b_buffered), .SCE(scan_en), .Q(scan_out[0]));

 // chain 1: the middle flop has its scan enable tied low, so it never shifts
 sg13g2_sdfrbpq_1 \u_state.first_reg  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_a));
 sg13g2_sdfrbpq_1 \u_state.second_reg  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_a), .SCE(1'b0), .Q(chain1_b));
 sg13g2_sdfrbpq_1 \u_state.third_reg  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_b), .SCE(scan_en), .Q(scan_out[1]));
endmodule
