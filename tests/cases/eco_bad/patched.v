/* eco_bad patched.v : the patch drops the first register */
module clampa(clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire stage_n;
  sg13g2_inv_1 _1_ (.Y(stage_n), .A(data_in));
  sg13g2_dfrbpq_1 \second$_DFF_PN0_  (.Q(data_out), .CLK(clk), .D(stage_n), .RESET_B(rst_n));
endmodule
