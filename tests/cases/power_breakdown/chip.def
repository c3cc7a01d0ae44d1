VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zsr_chip ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 20 ;
    - pad_core_clk sg13g2_IOPadIn + FIXED ( 0 20000 ) E ;
    - pad_link_clk sg13g2_IOPadIn + FIXED ( 0 60000 ) E ;
    - pad_test_clk sg13g2_IOPadIn + FIXED ( 0 100000 ) E ;
    - clkbuf_0__031_ sg13g2_buf_4 + PLACED ( 40000 20000 ) N ;
    - clkbuf_0__032_ sg13g2_buf_4 + PLACED ( 40000 60000 ) N ;
    - clkbuf_0__005_ sg13g2_buf_4 + PLACED ( 40000 100000 ) N ;
    - u_core/u_core_root_mux/u_cell sg13g2_mux2_2 + PLACED ( 60000 40000 ) N ;
    - u_core/u_link_root_mux/u_cell sg13g2_mux2_2 + PLACED ( 60000 80000 ) N ;
    - clkbuf_0_u_core__17_ sg13g2_buf_16 + PLACED ( 80000 40000 ) N ;
    - u_core/u_scanner_gate/u_cell sg13g2_slgcp_1 + PLACED ( 100000 40000 ) N ;
    - clkbuf_leaf_0_u_core__19_ sg13g2_buf_4 + PLACED ( 120000 40000 ) N ;
    - u_core/u_scanner/count$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140000 40000 ) N ;
    - u_core/u_scanner/_1_ sg13g2_nand2_1 + PLACED ( 160000 40000 ) N ;
    - u_core/u_host_ready_sync/q$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 100000 20000 ) N ;
    - u_core/u_link_receiver_gate/u_cell sg13g2_slgcp_1 + PLACED ( 100000 80000 ) N ;
    - u_core/u_link_receiver/word\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 80000 ) N ;
    - u_core/u_link_receiver/_1_ sg13g2_inv_1 + PLACED ( 140000 80000 ) N ;
    - u_core/u_test_control/phase\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 100000 120000 ) N ;
    - spare_c00_inv_0 sg13g2_inv_1 + PLACED ( 140000 140000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 160000 140000 ) N ;
END COMPONENTS
NETS 19 ;
    - _031_ ( pad_core_clk p2c ) ( clkbuf_0__031_ A ) + USE CLOCK ;
    - _032_ ( pad_link_clk p2c ) ( clkbuf_0__032_ A ) + USE CLOCK ;
    - _005_ ( pad_test_clk p2c ) ( clkbuf_0__005_ A ) + USE CLOCK ;
    - clknet_0__031_ ( clkbuf_0__031_ X ) ( u_core/u_core_root_mux/u_cell A0 ) + USE CLOCK ;
    - clknet_0__032_ ( clkbuf_0__032_ X ) ( u_core/u_link_root_mux/u_cell A0 ) + USE CLOCK ;
    - clknet_0__005_ ( clkbuf_0__005_ X ) ( u_core/u_core_root_mux/u_cell A1 ) ( u_core/u_link_root_mux/u_cell A1 )
      ( u_core/u_test_control/phase\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - u_core/_17_ ( u_core/u_core_root_mux/u_cell X ) ( clkbuf_0_u_core__17_ A ) + USE CLOCK ;
    - clknet_0_u_core__17_ ( clkbuf_0_u_core__17_ X ) ( u_core/u_scanner_gate/u_cell CLK )
      ( u_core/u_host_ready_sync/q$_DFF_PN0_ CLK ) + USE CLOCK ;
    - u_core/_19_ ( u_core/u_scanner_gate/u_cell GCLK ) ( clkbuf_leaf_0_u_core__19_ A ) + USE CLOCK ;
    - clknet_leaf_0_u_core__19_ ( clkbuf_leaf_0_u_core__19_ X ) ( u_core/u_scanner/count$_DFF_PN0_ CLK ) + USE CLOCK ;
    - u_core/_18_ ( u_core/u_link_root_mux/u_cell X ) ( u_core/u_link_receiver_gate/u_cell CLK ) + USE CLOCK ;
    - u_core/_20_ ( u_core/u_link_receiver_gate/u_cell GCLK ) ( u_core/u_link_receiver/word\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - u_core/u_scanner/count ( u_core/u_scanner/count$_DFF_PN0_ Q ) ( u_core/u_scanner/_1_ A ) + USE SIGNAL ;
    - u_core/u_scanner/_0_ ( u_core/u_scanner/_1_ Y ) ( u_core/u_scanner/count$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_core/u_link_receiver/word\[0\] ( u_core/u_link_receiver/word\[0\]$_DFF_PN0_ Q ) ( u_core/u_link_receiver/_1_ A ) + USE SIGNAL ;
    - u_core/u_link_receiver/_0_ ( u_core/u_link_receiver/_1_ Y ) ( u_core/u_link_receiver/word\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_core/u_host_ready_sync/q ( u_core/u_host_ready_sync/q$_DFF_PN0_ Q ) ( u_core/u_test_control/phase\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_core/u_test_control/phase\[0\] ( u_core/u_test_control/phase\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - spare_c00_inv_0_net ( spare_c00_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
