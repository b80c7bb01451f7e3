module gating_case (clk, rst_n, scan_en, enable, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire gated_clock;
 wire gated_buffered;
 wire gated_alias;
 wire plain_buffered;

 // gate, a buffer after it and an alias of the buffered clock
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clock));
 sg13g2_buf_4 clock_buffer_0 (.A(gated_clock),
    .X(gated_buffered));
 assign gated_alias = gated_buffered;

 // a buffer on the plain clock does not make a gate
 sg13g2_buf_4 clock_buffer_1 (.A(clk),
    .X(plain_buffered));

 sg13g2_dfrbpq_1 \u_unit.data_reg[0]  (.CLK(gated_clock), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
 sg13g2_dfrbpq_1 \u_unit.data_reg[1]  (.CLK(gated_clock), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
 sg13g2_sdfrbpq_1 \u_unit.data_reg[2]  (.CLK(gated_buffered), .D(d[2]), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(q[2]));
 sg13g2_sdfrbpq_1 \u_unit.data_reg[3]  (.CLK(gated_buffered), .D(d[3]), .RESET_B(rst_n), .SCD(q[2]), .SCE(scan_en), .Q(q[3]));
 sg13g2_dfrbpq_1 \u_unit.data_reg[4]  (.CLK(gated_alias), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
 sg13g2_dfrbpq_1 \u_unit.data_reg[5]  (.CLK(gated_alias), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
 sg13g2_dfrbpq_1 \u_state.valid_reg  (.CLK(clk), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
 sg13g2_dfrbpq_1 \u_state.busy_reg  (.CLK(clk), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
 sg13g2_dfrbpq_1 \u_state.count_reg[0]  (.CLK(plain_buffered), .D(d[8]), .RESET_B(rst_n), .Q(q[8]));
 sg13g2_dfrbpq_1 \u_state.count_reg[1]  (.CLK(plain_buffered), .D(d[9]), .RESET_B(rst_n), .Q(q[9]));
endmodule
