module onager_dte (core_clk, hclk, scan_clk0, scan_clk1, scan_clk2, scan_clk3, gin_valid, pkt_valid);
 input core_clk;
 input hclk;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
 input gin_valid;
 output pkt_valid;

 wire clock_net;
 wire valid_net;
 wire [2:0] stage;
 wire inverted;

 BUFx4_ASAP7_75t_L port_buffer_core_clk1 (.A(core_clk),
    .Y(clock_net));
 BUFx2_ASAP7_75t_R input1 (.A(gin_valid),
    .Y(valid_net));
 SDFHx1_ASAP7_75t_R \u_gather_input.pin_valid$_DFF_P_  (.CLK(clock_net),
    .D(valid_net),
    .SE(1'b0),
    .SI(1'b0),
    .QN(stage[0]));
 INVx1_ASAP7_75t_R _000001_ (.A(stage[0]),
    .Y(inverted));
 BUFx2_ASAP7_75t_SL scan_hold_buffer1 (.A(inverted),
    .Y(stage[1]));
 BUFx2_ASAP7_75t_XL rebuffer1 (.A(stage[1]),
    .Y(stage[2]));
 AND2x2_ASAP7_75t_R _000002_ (.A(stage[2]),
    .B(valid_net),
    .Y(pkt_valid));
 TIELOx1_ASAP7_75t_R tie1 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 FILLER_ASAP7_75t_R FILLER_1 ();
 FILLER_ASAP7_75t_R FILLER_2 ();
 FILLERxp5_ASAP7_75t_R FILLER_3 ();
 DECAPx1_ASAP7_75t_R DECAP_1 ();
 fakeram7_256x32 \u_datatype_table.u_low.u_macro  (.clk(clock_net));
endmodule
