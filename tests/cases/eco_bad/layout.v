/* eco_bad frozen.v : two registers behind an inverter */
module clampa(clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire stage;
  wire stage_n;
  sg13g2_dfrbpq_1 \first$_DFF_PN0_  (.Q(stage), .CLK(clk), .D(data_in), .RESET_B(rst_n));
  sg13g2_inv_1 _1_ (.Y(stage_n), .A(stage));
  sg13g2_dfrbpq_1 \second$_DFF_PN0_  (.Q(data_out), .CLK(clk), .D(stage_n), .RESET_B(rst_n));
endmodule
