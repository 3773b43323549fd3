VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clampa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_0_gated sg13g2_buf_2 + PLACED ( 12000 3780 ) N ;
    - u_core.u_sample_fifo.f0_valid$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - u_core.u_sample_fifo.u_read_gate.u_cell sg13g2_slgcp_1 + PLACED ( 4000 3780 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 30000 7560 ) FS ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 34000 7560 ) FS ;
END COMPONENTS
END DESIGN
