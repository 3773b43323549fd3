# ============================================================================
# flop_clock.def : a spare flop clocked by the wrapper's leaf
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clampa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 400000 ) ;
COMPONENTS 37 ;
    - u_pad_clk.u_cell sg13g2_IOPadIn + PLACED ( 0 100000 ) FW ;
    - u_pad_rst_n.u_cell sg13g2_IOPadIn + PLACED ( 0 200000 ) FW ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + PLACED ( 100000 0 ) N ;
    - u_pad_scan_in0.u_cell sg13g2_IOPadIn + PLACED ( 200000 0 ) N ;
    - u_pad_scan_in1.u_cell sg13g2_IOPadIn + PLACED ( 300000 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 200160 147420 ) N ;
    - u_core.u_alpha.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 220320 147420 ) N ;
    - clkbuf_leaf_0_alpha sg13g2_buf_8 + PLACED ( 240000 147420 ) N ;
    - clockgate$_1 sg13g2_slgcp_1 + PLACED ( 400320 147420 ) N ;
    - _10_ sg13g2_inv_1 + PLACED ( 215040 151200 ) FS ;
    - sebuf_0 sg13g2_buf_4 + PLACED ( 260160 158760 ) N ;
    - u_core.u_alpha.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 270240 136080 ) N ;
    - u_core.u_alpha.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 287520 136080 ) N ;
    - u_core.u_alpha.count\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 304800 136080 ) N ;
    - u_core.u_alpha.count\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 322080 136080 ) N ;
    - u_core.u_beta.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 430080 151200 ) N ;
    - u_core.u_beta.state\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 447360 151200 ) N ;
    - u_core.u_beta.state\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 464640 151200 ) N ;
    - spare_c01_gate sg13g2_slgcp_1 + PLACED ( 295200 151200 ) FS ;
    - spare_c01_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 288960 147420 ) N ;
    - spare_c01_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 305760 147420 ) N ;
    - spare_c01_nand2_0 sg13g2_nand2_2 + PLACED ( 286080 154980 ) N ;
    - spare_c01_nand2_1 sg13g2_nand2_2 + PLACED ( 288960 154980 ) N ;
    - spare_c01_nor2_0 sg13g2_nor2_2 + PLACED ( 291840 154980 ) N ;
    - spare_c01_nor2_1 sg13g2_nor2_2 + PLACED ( 294720 154980 ) N ;
    - spare_c01_inv_0 sg13g2_inv_4 + PLACED ( 297600 154980 ) N ;
    - spare_c01_inv_1 sg13g2_inv_4 + PLACED ( 300480 154980 ) N ;
    - spare_c01_mux2 sg13g2_mux2_2 + PLACED ( 303360 154980 ) N ;
    - spare_c01_a21oi sg13g2_a21oi_2 + PLACED ( 308640 154980 ) N ;
    - spare_c01_o21ai sg13g2_o21ai_1 + PLACED ( 312480 154980 ) N ;
    - spare_c01_xor2 sg13g2_xor2_1 + PLACED ( 303360 151200 ) FS ;
    - spare_c01_buf sg13g2_buf_4 + PLACED ( 307200 151200 ) FS ;
    - spare_c01_tielo_0 sg13g2_tielo + PLACED ( 311040 151200 ) FS ;
    - spare_c01_tielo_1 sg13g2_tielo + PLACED ( 312960 151200 ) FS ;
    - spare_c01_tielo_2 sg13g2_tielo + PLACED ( 286080 151200 ) FS ;
    - spare_c01_tielo_3 sg13g2_tielo + PLACED ( 288000 151200 ) FS ;
    - spare_c01_tiehi sg13g2_tiehi + PLACED ( 289920 151200 ) FS ;
END COMPONENTS
NETS 24 ;
    - u_pad_clk.core ( u_pad_clk.u_cell p2c ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_core ( clkbuf_0_clk X ) ( u_core.u_alpha.u_gate.u_cell CLK ) ( clockgate$_1 CLK ) + USE CLOCK ;
    - u_core.u_alpha.gated_clk ( u_core.u_alpha.u_gate.u_cell GCLK ) ( clkbuf_leaf_0_alpha A ) + USE CLOCK ;
    - u_core.u_alpha.enable ( _10_ Y ) ( u_core.u_alpha.u_gate.u_cell GATE ) ( clockgate$_1 GATE ) + USE SIGNAL ;
    - u_pad_rst_n.core ( u_pad_rst_n.u_cell p2c ) ( _10_ A ) ( u_core.u_alpha.count\[0\]$_DFF_PN0_ RESET_B ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ RESET_B ) ( u_core.u_alpha.count\[2\]$_DFF_PN0_ RESET_B ) ( u_core.u_alpha.count\[3\]$_DFF_PN0_ RESET_B ) ( u_core.u_beta.state\[0\]$_DFF_PN0_ RESET_B ) ( u_core.u_beta.state\[1\]$_DFF_PN0_ RESET_B ) ( u_core.u_beta.state\[2\]$_DFF_PN0_ RESET_B ) ( spare_c01_flop_0 RESET_B ) ( spare_c01_flop_1 RESET_B ) + USE SIGNAL ;
    - u_pad_scan_en.core ( u_pad_scan_en.u_cell p2c ) ( sebuf_0 A ) ( u_core.u_alpha.u_gate.u_cell SCE ) ( clockgate$_1 SCE ) + USE SIGNAL ;
    - scan_en_leaf ( u_core.u_alpha.count\[0\]$_DFF_PN0_ SCE ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ SCE ) ( u_core.u_alpha.count\[2\]$_DFF_PN0_ SCE ) ( u_core.u_alpha.count\[3\]$_DFF_PN0_ SCE ) ( u_core.u_beta.state\[0\]$_DFF_PN0_ SCE ) ( u_core.u_beta.state\[1\]$_DFF_PN0_ SCE ) ( u_core.u_beta.state\[2\]$_DFF_PN0_ SCE ) ( sebuf_0 X ) ( spare_c01_gate SCE ) ( spare_c01_flop_0 SCE ) ( spare_c01_flop_1 SCE ) + USE SIGNAL ;
    - clk_leaf_alpha ( spare_c01_flop_1 CLK ) ( u_core.u_alpha.count\[0\]$_DFF_PN0_ CLK ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ CLK ) ( u_core.u_alpha.count\[2\]$_DFF_PN0_ CLK ) ( u_core.u_alpha.count\[3\]$_DFF_PN0_ CLK ) ( clkbuf_leaf_0_alpha X ) ( spare_c01_gate CLK ) + USE CLOCK ;
    - gclk_1 ( u_core.u_beta.state\[0\]$_DFF_PN0_ CLK ) ( u_core.u_beta.state\[1\]$_DFF_PN0_ CLK ) ( u_core.u_beta.state\[2\]$_DFF_PN0_ CLK ) ( clockgate$_1 GCLK ) + USE CLOCK ;
    - spare_c01_lo_0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_nand2_0 A ) ( spare_c01_nor2_0 A ) ( spare_c01_inv_0 A ) ( spare_c01_mux2 S ) ( spare_c01_o21ai A1 ) ( spare_c01_xor2 B ) ( spare_c01_flop_1 D ) + USE SIGNAL ;
    - spare_c01_lo_1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_nand2_0 B ) ( spare_c01_nor2_0 B ) ( spare_c01_inv_1 A ) ( spare_c01_a21oi A1 ) ( spare_c01_o21ai A2 ) ( spare_c01_buf A ) + USE SIGNAL ;
    - spare_c01_lo_2 ( spare_c01_tielo_2 L_LO ) ( spare_c01_nand2_1 A ) ( spare_c01_nor2_1 A ) ( spare_c01_mux2 A0 ) ( spare_c01_a21oi A2 ) ( spare_c01_o21ai B1 ) ( spare_c01_gate GATE ) + USE SIGNAL ;
    - spare_c01_lo_3 ( spare_c01_tielo_3 L_LO ) ( spare_c01_nand2_1 B ) ( spare_c01_nor2_1 B ) ( spare_c01_mux2 A1 ) ( spare_c01_a21oi B1 ) ( spare_c01_xor2 A ) ( spare_c01_flop_0 D ) + USE SIGNAL ;
    - spare_c01_hi ( spare_c01_tiehi L_HI ) + USE SIGNAL ;
    - spare_c01_gclk ( spare_c01_gate GCLK ) ( spare_c01_flop_0 CLK ) + USE CLOCK ;
    - scan_link_0_0 ( u_pad_scan_in0.u_cell p2c ) ( u_core.u_alpha.count\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_0_1 ( u_core.u_alpha.count\[0\]$_DFF_PN0_ Q ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_0_2 ( u_core.u_alpha.count\[1\]$_DFF_PN0_ Q ) ( spare_c01_flop_0 SCD ) + USE SIGNAL ;
    - scan_link_0_3 ( spare_c01_flop_0 Q ) ( u_core.u_alpha.count\[2\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_0_4 ( u_core.u_alpha.count\[2\]$_DFF_PN0_ Q ) ( u_core.u_alpha.count\[3\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_1_0 ( u_pad_scan_in1.u_cell p2c ) ( u_core.u_beta.state\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_1_1 ( u_core.u_beta.state\[0\]$_DFF_PN0_ Q ) ( spare_c01_flop_1 SCD ) + USE SIGNAL ;
    - scan_link_1_2 ( spare_c01_flop_1 Q ) ( u_core.u_beta.state\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_link_1_3 ( u_core.u_beta.state\[1\]$_DFF_PN0_ Q ) ( u_core.u_beta.state\[2\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
END NETS
END DESIGN
