module ilex_epu (core_clk, fab_clk, scan_en, enable, d, q);
 input core_clk;
 input fab_clk;
 input scan_en;
 input enable;
 input d;
 output q;

 wire core_root;
 wire core_leaf;
 wire fab_leaf;
 wire data_clk;
 wire data_leaf;
 wire data_inverted;
 wire data_twice;
 wire lane_clk;

 // CLOCK TREE
 BUFx2_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(core_root));
 BUFx2_ASAP7_75t_L clkbuf_leaf (.A(core_root), .Y(core_leaf));
 BUFx2_ASAP7_75t_L clkbuf_fab (.A(fab_clk), .Y(fab_leaf));
 ICGx1_ASAP7_75t_L \u_recombiner.u_east_gate.u_icg  (.CLK(core_leaf), .ENA(enable), .SE(scan_en), .GCLK(data_clk));
 BUFx2_ASAP7_75t_L clkbuf_data (.A(data_clk), .Y(data_leaf));
 INVx1_ASAP7_75t_L clkinv_first (.A(data_clk), .Y(data_inverted));
 INVx1_ASAP7_75t_L clkinv_second (.A(data_inverted), .Y(data_twice));
 ICGx1_ASAP7_75t_L \g_lane[0].u_lane.clockgate$_1  (.CLK(data_leaf), .ENA(enable), .SE(scan_en), .GCLK(lane_clk));

 // GATED FLOPS
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[0]$_DFF_P_  (.CLK(data_leaf), .D(d), .SE(scan_en), .SI(d), .QN(q));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[1]$_DFF_P_  (.CLK(data_leaf), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[2]$_DFF_P_  (.CLK(data_leaf), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[3]$_DFF_P_  (.CLK(data_leaf), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[4]$_DFF_P_  (.CLK(data_twice), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[5]$_DFF_P_  (.CLK(data_twice), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[6]$_DFF_P_  (.CLK(data_twice), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \u_recombiner.out_data[7]$_DFF_P_  (.CLK(data_twice), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[0]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[1]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[2]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[3]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[4]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[5]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[6]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_a[7]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_b[0]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_b[1]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_b[2]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.hold_b[3]$_DFFE_PP_  (.CLK(lane_clk), .D(d), .SE(scan_en), .SI(d));

 // UNGATED FLOPS
 DFFHQNx1_ASAP7_75t_L \u_cdc.u_request_sync.meta$_DFF_P_  (.CLK(core_leaf), .D(d));

 DFFHQNx1_ASAP7_75t_L \u_cdc.u_request_sync.sync$_DFF_P_  (.CLK(core_leaf), .D(d));
 DFFHQNx1_ASAP7_75t_L \u_sequencer.idle_q$_DFF_P_  (.CLK(core_leaf), .D(d));

 // MACRO
 fakeram_256x64 \g_lane[0].u_lane.u_twiddle.u_macro  (.clk(core_leaf));
endmodule
