// A scan data pin on a concatenation, a form that scripts/tie_scan_data.tcl
// does not tie: the script must stop on it.
module csc (clk, a);
  input clk;
  input [1:0] a;
  sg13g2_sdfrbpq_1 r (.Q(q), .CLK(clk), .RESET_B(1'b1), .SCD({a[0], a[1]}), .D(a[0]), .SCE(1'b0));
endmodule
