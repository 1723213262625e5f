module csc (clk, enable, d, q);
 input clk;
 input enable;
 input [3:0] d;
 output [3:0] q;

 wire gated;
 wire gated_buffered;
 wire clk_inverted;
 wire clk_restored;
 wire high;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_slgcp_1 gate (.GATE(enable),
    .SCE(1'b0),
    .CLK(clk),
    .GCLK(gated));
 sg13g2_buf_4 gate_buffer (.A(gated),
    .X(gated_buffered));
 sg13g2_inv_2 clock_inverter (.A(clk),
    .Y(clk_inverted));
 sg13g2_inv_2 clock_restorer (.A(clk_inverted),
    .Y(clk_restored));
 sg13g2_dfrbpq_1 behind_gate (.CLK(gated_buffered),
    .D(d[0]),
    .RESET_B(high),
    .Q(q[0]));
 sg13g2_dfrbpq_1 on_root (.CLK(clk),
    .D(d[1]),
    .RESET_B(high),
    .Q(q[1]));
 sg13g2_dfrbpq_1 behind_inverters (.CLK(clk_restored),
    .D(d[2]),
    .RESET_B(high),
    .Q(q[2]));
 sg13g2_dfrbpq_1 also_on_root (.CLK(clk),
    .D(d[3]),
    .RESET_B(high),
    .Q(q[3]));
endmodule
