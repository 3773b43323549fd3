module clampa (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire gated;
 wire leaf;
 wire inverted;

 sg13g2_slgcp_1 \u_core.u_sample_fifo.u_read_gate.u_cell  (.CLK(clk),
    .GATE(d),
    .SCE(1'b0),
    .GCLK(gated));
 sg13g2_buf_2 clkbuf_0_gated (.A(gated),
    .X(leaf));
 sg13g2_inv_1 _1_ (.A(d),
    .Y(inverted));
 sg13g2_dfrbpq_1 \u_core.u_sample_fifo.f0_valid$_DFF_PN0_  (.CLK(leaf),
    .D(inverted),
    .RESET_B(1'b1),
    .Q(q));
endmodule
