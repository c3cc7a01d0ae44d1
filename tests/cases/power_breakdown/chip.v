module zsr_chip (core_clk,
    link_clk,
    test_clk,
    test_mode,
    host_ready,
    enable);
 input core_clk;
 input link_clk;
 input test_clk;
 input test_mode;
 input host_ready;
 input enable;

 wire _005_;
 wire _031_;
 wire _032_;
 wire clknet_0__005_;
 wire clknet_0__031_;
 wire clknet_0__032_;
 wire clknet_0_u_core__17_;
 wire clknet_leaf_0_u_core__19_;
 wire \u_core/_17_ ;
 wire \u_core/_18_ ;
 wire \u_core/_19_ ;
 wire \u_core/_20_ ;
 wire \u_core/u_scanner/count ;
 wire \u_core/u_scanner/_0_ ;
 wire \u_core/u_link_receiver/word[0] ;
 wire \u_core/u_link_receiver/_0_ ;
 wire \u_core/u_host_ready_sync/q ;
 wire \u_core/u_test_control/phase[0] ;
 wire spare_c00_inv_0_net;

 sg13g2_IOPadIn pad_core_clk (.p2c(_031_),
    .pad(core_clk));
 sg13g2_IOPadIn pad_link_clk (.p2c(_032_),
    .pad(link_clk));
 sg13g2_IOPadIn pad_test_clk (.p2c(_005_),
    .pad(test_clk));
 sg13g2_buf_4 clkbuf_0__031_ (.A(_031_),
    .X(clknet_0__031_));
 sg13g2_buf_4 clkbuf_0__032_ (.A(_032_),
    .X(clknet_0__032_));
 sg13g2_buf_4 clkbuf_0__005_ (.A(_005_),
    .X(clknet_0__005_));
 sg13g2_mux2_2 \u_core/u_core_root_mux/u_cell  (.A0(clknet_0__031_),
    .A1(clknet_0__005_),
    .S(test_mode),
    .X(\u_core/_17_ ));
 sg13g2_mux2_2 \u_core/u_link_root_mux/u_cell  (.A0(clknet_0__032_),
    .A1(clknet_0__005_),
    .S(test_mode),
    .X(\u_core/_18_ ));
 sg13g2_buf_16 clkbuf_0_u_core__17_ (.A(\u_core/_17_ ),
    .X(clknet_0_u_core__17_));
 sg13g2_slgcp_1 \u_core/u_scanner_gate/u_cell  (.GATE(enable),
    .SCE(1'b0),
    .CLK(clknet_0_u_core__17_),
    .GCLK(\u_core/_19_ ));
 sg13g2_buf_4 clkbuf_leaf_0_u_core__19_ (.A(\u_core/_19_ ),
    .X(clknet_leaf_0_u_core__19_));
 sg13g2_sdfrbpq_1 \u_core/u_scanner/count$_DFF_PN0_  (.Q(\u_core/u_scanner/count ),
    .CLK(clknet_leaf_0_u_core__19_),
    .D(\u_core/u_scanner/_0_ ));
 sg13g2_nand2_1 \u_core/u_scanner/_1_  (.A(\u_core/u_scanner/count ),
    .B(enable),
    .Y(\u_core/u_scanner/_0_ ));
 sg13g2_dfrbpq_1 \u_core/u_host_ready_sync/q$_DFF_PN0_  (.Q(\u_core/u_host_ready_sync/q ),
    .CLK(clknet_0_u_core__17_),
    .D(host_ready));
 sg13g2_slgcp_1 \u_core/u_link_receiver_gate/u_cell  (.GATE(enable),
    .SCE(1'b0),
    .CLK(\u_core/_18_ ),
    .GCLK(\u_core/_20_ ));
 sg13g2_sdfrbpq_1 \u_core/u_link_receiver/word[0]$_DFF_PN0_  (.Q(\u_core/u_link_receiver/word[0] ),
    .CLK(\u_core/_20_ ),
    .D(\u_core/u_link_receiver/_0_ ));
 sg13g2_inv_1 \u_core/u_link_receiver/_1_  (.A(\u_core/u_link_receiver/word[0] ),
    .Y(\u_core/u_link_receiver/_0_ ));
 sg13g2_dfrbpq_1 \u_core/u_test_control/phase[0]$_DFF_PN0_  (.Q(\u_core/u_test_control/phase[0] ),
    .CLK(clknet_0__005_),
    .D(\u_core/u_host_ready_sync/q ));
 sg13g2_inv_1 spare_c00_inv_0 (.A(1'b0),
    .Y(spare_c00_inv_0_net));
endmodule
