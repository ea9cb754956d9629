(* blackbox *)
module doa_angle (bist_fail, clk_core, pk_valid, scan_en, scan_in, scan_out, test_mode);
 output [1:0] bist_fail;
 input clk_core;
 output pk_valid;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input test_mode;
endmodule

module doa_top (clk_core, clk_reg, pwr_ang_ack, scan_en, scan_in, scan_out, test_mode);
 input clk_core;
 input clk_reg;
 input pwr_ang_ack;
 input scan_en;
 input [19:0] scan_in;
 output [19:0] scan_out;
 input test_mode;

 wire _00657_;
 wire _04090_;
 wire _04099_;
 wire _04101_;
 wire _04133_;
 wire _07191_;
 wire _09100_;
 wire net100;
 wire net101;
 wire net102;
 wire net105;
 wire net106;
 wire \link[0].u_link.bist_fail[0] ;
 wire \link[0].u_link.bist_fail[1] ;
 wire \link[0].u_link.pk_valid ;
 wire \link[0].u_link.scan_out[0] ;
 wire \link[0].u_link.scan_out[1] ;
 wire \link[0].u_link.scan_out[2] ;
 wire \link[0].u_link.scan_out[3] ;
 wire \link[0].u_link.clamped[0] ;
 wire \link[0].u_link.clamped[1] ;
 wire \link[0].u_link.clamped[67] ;
 wire \link[1].u_link.bist_fail[0] ;
 wire \link[1].u_link.bist_fail[1] ;
 wire \link[1].u_link.pk_valid ;
 wire \link[1].u_link.scan_out[0] ;
 wire \link[1].u_link.scan_out[1] ;
 wire \link[1].u_link.scan_out[2] ;
 wire \link[1].u_link.scan_out[3] ;
 wire \link[1].u_link.clamped[0] ;
 wire \link[1].u_link.clamped[1] ;
 wire \link[1].u_link.clamped[67] ;
 wire \link[2].u_link.bist_fail[0] ;
 wire \link[2].u_link.bist_fail[1] ;
 wire \link[2].u_link.pk_valid ;
 wire \link[2].u_link.scan_out[0] ;
 wire \link[2].u_link.scan_out[1] ;
 wire \link[2].u_link.scan_out[2] ;
 wire \link[2].u_link.scan_out[3] ;
 wire \link[2].u_link.clamped[0] ;
 wire \link[2].u_link.clamped[1] ;
 wire \link[2].u_link.clamped[67] ;
 wire \link[3].u_link.bist_fail[0] ;
 wire \link[3].u_link.bist_fail[1] ;
 wire \link[3].u_link.pk_valid ;
 wire \link[3].u_link.scan_out[0] ;
 wire \link[3].u_link.scan_out[1] ;
 wire \link[3].u_link.scan_out[2] ;
 wire \link[3].u_link.scan_out[3] ;
 wire \link[3].u_link.clamped[0] ;
 wire \link[3].u_link.clamped[1] ;
 wire \link[3].u_link.clamped[67] ;
 wire \link[2].u_link.isolate_q ;
 wire \link[0].u_link.u_clamp.enable ;
 wire \link[1].u_link.u_clamp.enable ;
 wire \link[2].u_link.u_clamp.enable ;
 wire \link[3].u_link.u_clamp.enable ;
 wire \link[0].u_link.u_scan_clamp.enable ;
 wire \link[1].u_link.u_scan_clamp.enable ;
 wire \link[2].u_link.u_scan_clamp.enable ;
 wire \link[3].u_link.u_scan_clamp.enable ;
 wire scan_gated_16;
 wire scan_gated_17;
 wire scan_gated_18;
 wire scan_gated_19;

 SDFHx1_ASAP7_75t_L \pwr_ang_ack_q$_DFF_P_  (.CLK(clk_core),
    .D(pwr_ang_ack),
    .QN(_04090_),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_L \u_sequencer.isolate_reg$_SDFFE_PN1P_  (.CLK(clk_core),
    .D(_07191_),
    .QN(_00657_),
    .SE(scan_en),
    .SI(_04090_));
 BUFx2_ASAP7_75t_L output101 (.A(_00657_),
    .Y(scan_gated_16));
 INVx1_ASAP7_75t_R _32436_ (.A(_00657_),
    .Y(_07191_));
 DFFHQNx3_ASAP7_75t_L \link[0].u_link.isolate_q$_SDFF_PN1_  (.CLK(clk_core),
    .D(_07191_),
    .QN(\link[0].u_link.u_clamp.enable ));
 AND2x2_ASAP7_75t_R _32805_ (.A(test_mode),
    .B(\link[0].u_link.u_clamp.enable ),
    .Y(\link[0].u_link.u_scan_clamp.enable ));
 DFFHQNx3_ASAP7_75t_L \link[1].u_link.isolate_q$_SDFF_PN1_  (.CLK(clk_core),
    .D(_07191_),
    .QN(\link[1].u_link.u_clamp.enable ));
 INVx2_ASAP7_75t_R wire100 (.A(\link[1].u_link.u_clamp.enable ),
    .Y(net100));
 AND2x2_ASAP7_75t_R _32806_ (.A(net100),
    .B(test_mode),
    .Y(\link[1].u_link.u_scan_clamp.enable ));
 DFFHQx4_ASAP7_75t_L \link[2].u_link.isolate_q$_SDFF_PN1_  (.CLK(clk_core),
    .D(_07191_),
    .Q(\link[2].u_link.isolate_q ));
 INVx2_ASAP7_75t_R _32807_ (.A(\link[2].u_link.isolate_q ),
    .Y(\link[2].u_link.u_clamp.enable ));
 AND2x2_ASAP7_75t_R _32808_ (.A(test_mode),
    .B(\link[2].u_link.u_clamp.enable ),
    .Y(\link[2].u_link.u_scan_clamp.enable ));
 DFFHQNx3_ASAP7_75t_L \link[3].u_link.isolate_q$_SDFF_PN1_  (.CLK(clk_core),
    .D(_07191_),
    .QN(_09100_));
 BUFx4_ASAP7_75t_R wire105 (.A(_09100_),
    .Y(\link[3].u_link.u_clamp.enable ));
 AND2x2_ASAP7_75t_R _32809_ (.A(test_mode),
    .B(\link[3].u_link.u_clamp.enable ),
    .Y(net105));
 BUFx2_ASAP7_75t_R wire106 (.A(net105),
    .Y(\link[3].u_link.u_scan_clamp.enable ));
 SDFHx1_ASAP7_75t_L \link[0].u_link.pk_valid_q$_DFF_P_  (.CLK(clk_core),
    .D(\link[0].u_link.clamped[67] ),
    .QN(_04099_),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_L \link[1].u_link.pk_valid_q$_DFF_P_  (.CLK(clk_core),
    .D(\link[1].u_link.clamped[67] ),
    .QN(scan_gated_17),
    .SE(scan_en),
    .SI(_04099_));
 SDFHx1_ASAP7_75t_L \link[2].u_link.pk_valid_q$_DFF_P_  (.CLK(clk_core),
    .D(\link[2].u_link.clamped[67] ),
    .QN(_04101_),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_L \link[3].u_link.pk_valid_q$_DFF_P_  (.CLK(clk_core),
    .D(\link[3].u_link.clamped[67] ),
    .QN(scan_gated_18),
    .SE(scan_en),
    .SI(_04101_));
 SDFHx1_ASAP7_75t_L \u_reg_port.reg_ack$_SDFFE_PN0P_  (.CLK(clk_reg),
    .D(_04133_),
    .QN(scan_gated_19),
    .SE(scan_en),
    .SI(scan_in[19]));
 NOR2x1_ASAP7_75t_R _30001_ (.A(_04099_),
    .B(_04101_),
    .Y(_04133_));
 AND2x2_ASAP7_75t_R scan_out_gate_16 (.A(scan_gated_16),
    .B(test_mode),
    .Y(scan_out[16]));
 AND2x2_ASAP7_75t_R scan_out_gate_17 (.A(scan_gated_17),
    .B(test_mode),
    .Y(scan_out[17]));
 AND2x2_ASAP7_75t_R scan_out_gate_18 (.A(scan_gated_18),
    .B(test_mode),
    .Y(scan_out[18]));
 AND2x2_ASAP7_75t_R scan_out_gate_19 (.A(scan_gated_19),
    .B(test_mode),
    .Y(scan_out[19]));
 doa_angle u_angle0 (.bist_fail({\link[0].u_link.bist_fail[1] ,
    \link[0].u_link.bist_fail[0] }),
    .clk_core(clk_core),
    .pk_valid(\link[0].u_link.pk_valid ),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({\link[0].u_link.scan_out[3] ,
    \link[0].u_link.scan_out[2] ,
    \link[0].u_link.scan_out[1] ,
    \link[0].u_link.scan_out[0] }),
    .test_mode(test_mode));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_clamp.g_bit[0].u_and  (.A(\link[0].u_link.bist_fail[0] ),
    .B(\link[0].u_link.u_clamp.enable ),
    .Y(\link[0].u_link.clamped[0] ));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_clamp.g_bit[1].u_and  (.A(\link[0].u_link.bist_fail[1] ),
    .B(\link[0].u_link.u_clamp.enable ),
    .Y(\link[0].u_link.clamped[1] ));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_clamp.g_bit[67].u_and  (.A(\link[0].u_link.pk_valid ),
    .B(\link[0].u_link.u_clamp.enable ),
    .Y(\link[0].u_link.clamped[67] ));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_scan_clamp.g_bit[0].u_and  (.A(\link[0].u_link.scan_out[0] ),
    .B(\link[0].u_link.u_scan_clamp.enable ),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_scan_clamp.g_bit[1].u_and  (.A(\link[0].u_link.scan_out[1] ),
    .B(\link[0].u_link.u_scan_clamp.enable ),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_scan_clamp.g_bit[2].u_and  (.A(\link[0].u_link.scan_out[2] ),
    .B(\link[0].u_link.u_scan_clamp.enable ),
    .Y(scan_out[2]));
 AND2x2_ASAP7_75t_R \link[0].u_link.u_scan_clamp.g_bit[3].u_and  (.A(\link[0].u_link.scan_out[3] ),
    .B(\link[0].u_link.u_scan_clamp.enable ),
    .Y(scan_out[3]));
 doa_angle u_angle1 (.bist_fail({\link[1].u_link.bist_fail[1] ,
    \link[1].u_link.bist_fail[0] }),
    .clk_core(clk_core),
    .pk_valid(\link[1].u_link.pk_valid ),
    .scan_en(scan_en),
    .scan_in({scan_in[7],
    scan_in[6],
    net102,
    scan_in[4]}),
    .scan_out({\link[1].u_link.scan_out[3] ,
    \link[1].u_link.scan_out[2] ,
    \link[1].u_link.scan_out[1] ,
    \link[1].u_link.scan_out[0] }),
    .test_mode(test_mode));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_clamp.g_bit[0].u_and  (.A(\link[1].u_link.bist_fail[0] ),
    .B(net100),
    .Y(\link[1].u_link.clamped[0] ));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_clamp.g_bit[1].u_and  (.A(\link[1].u_link.bist_fail[1] ),
    .B(net100),
    .Y(\link[1].u_link.clamped[1] ));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_clamp.g_bit[67].u_and  (.A(\link[1].u_link.pk_valid ),
    .B(net100),
    .Y(\link[1].u_link.clamped[67] ));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_scan_clamp.g_bit[0].u_and  (.A(\link[1].u_link.scan_out[0] ),
    .B(\link[1].u_link.u_scan_clamp.enable ),
    .Y(scan_out[4]));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_scan_clamp.g_bit[1].u_and  (.A(\link[1].u_link.scan_out[1] ),
    .B(\link[1].u_link.u_scan_clamp.enable ),
    .Y(scan_out[5]));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_scan_clamp.g_bit[2].u_and  (.A(\link[1].u_link.scan_out[2] ),
    .B(\link[1].u_link.u_scan_clamp.enable ),
    .Y(scan_out[6]));
 AND2x2_ASAP7_75t_R \link[1].u_link.u_scan_clamp.g_bit[3].u_and  (.A(\link[1].u_link.scan_out[3] ),
    .B(\link[1].u_link.u_scan_clamp.enable ),
    .Y(scan_out[7]));
 doa_angle u_angle2 (.bist_fail({\link[2].u_link.bist_fail[1] ,
    \link[2].u_link.bist_fail[0] }),
    .clk_core(clk_core),
    .pk_valid(\link[2].u_link.pk_valid ),
    .scan_en(scan_en),
    .scan_in({scan_in[11],
    scan_in[10],
    scan_in[9],
    scan_in[8]}),
    .scan_out({\link[2].u_link.scan_out[3] ,
    \link[2].u_link.scan_out[2] ,
    \link[2].u_link.scan_out[1] ,
    \link[2].u_link.scan_out[0] }),
    .test_mode(test_mode));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_clamp.g_bit[0].u_and  (.A(\link[2].u_link.bist_fail[0] ),
    .B(\link[2].u_link.u_clamp.enable ),
    .Y(\link[2].u_link.clamped[0] ));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_clamp.g_bit[1].u_and  (.A(\link[2].u_link.bist_fail[1] ),
    .B(\link[2].u_link.u_clamp.enable ),
    .Y(\link[2].u_link.clamped[1] ));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_clamp.g_bit[67].u_and  (.A(\link[2].u_link.pk_valid ),
    .B(\link[2].u_link.u_clamp.enable ),
    .Y(\link[2].u_link.clamped[67] ));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_scan_clamp.g_bit[0].u_and  (.A(\link[2].u_link.scan_out[0] ),
    .B(\link[2].u_link.u_scan_clamp.enable ),
    .Y(scan_out[8]));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_scan_clamp.g_bit[1].u_and  (.A(\link[2].u_link.scan_out[1] ),
    .B(\link[2].u_link.u_scan_clamp.enable ),
    .Y(net101));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_scan_clamp.g_bit[2].u_and  (.A(\link[2].u_link.scan_out[2] ),
    .B(\link[2].u_link.u_scan_clamp.enable ),
    .Y(scan_out[10]));
 AND2x2_ASAP7_75t_R \link[2].u_link.u_scan_clamp.g_bit[3].u_and  (.A(\link[2].u_link.scan_out[3] ),
    .B(\link[2].u_link.u_scan_clamp.enable ),
    .Y(scan_out[11]));
 doa_angle u_angle3 (.bist_fail({\link[3].u_link.bist_fail[1] ,
    \link[3].u_link.bist_fail[0] }),
    .clk_core(clk_core),
    .pk_valid(\link[3].u_link.pk_valid ),
    .scan_en(scan_en),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    scan_in[12]}),
    .scan_out({\link[3].u_link.scan_out[3] ,
    \link[3].u_link.scan_out[2] ,
    \link[3].u_link.scan_out[1] ,
    \link[3].u_link.scan_out[0] }),
    .test_mode(test_mode));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_clamp.g_bit[0].u_and  (.A(\link[3].u_link.bist_fail[0] ),
    .B(\link[3].u_link.u_clamp.enable ),
    .Y(\link[3].u_link.clamped[0] ));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_clamp.g_bit[1].u_and  (.A(\link[3].u_link.bist_fail[1] ),
    .B(\link[3].u_link.u_clamp.enable ),
    .Y(\link[3].u_link.clamped[1] ));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_clamp.g_bit[67].u_and  (.A(\link[3].u_link.pk_valid ),
    .B(\link[3].u_link.u_clamp.enable ),
    .Y(\link[3].u_link.clamped[67] ));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_scan_clamp.g_bit[0].u_and  (.A(\link[3].u_link.scan_out[0] ),
    .B(\link[3].u_link.u_scan_clamp.enable ),
    .Y(scan_out[12]));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_scan_clamp.g_bit[1].u_and  (.A(\link[3].u_link.scan_out[1] ),
    .B(\link[3].u_link.u_scan_clamp.enable ),
    .Y(scan_out[13]));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_scan_clamp.g_bit[2].u_and  (.A(\link[3].u_link.scan_out[2] ),
    .B(\link[3].u_link.u_scan_clamp.enable ),
    .Y(scan_out[14]));
 AND2x2_ASAP7_75t_R \link[3].u_link.u_scan_clamp.g_bit[3].u_and  (.A(\link[3].u_link.scan_out[3] ),
    .B(\link[3].u_link.u_scan_clamp.enable ),
    .Y(scan_out[15]));
 BUFx2_ASAP7_75t_R input102 (.A(scan_in[5]),
    .Y(net102));
 BUFx2_ASAP7_75t_R output102 (.A(net101),
    .Y(scan_out[9]));
endmodule
