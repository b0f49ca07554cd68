module eco_case (clk, scan_en, a, b, c, scan_in, y, scan_out);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input scan_in;
 output y;
 output scan_out;

 wire clknet_0_clk;
 wire gclk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire r0_qn;
 wire r1_qn;
 wire r2_qn;
 wire n_and;
 wire n_xor;
 wire n_hold;
 wire n_inv;
 wire n_ac;
 wire n_lo;
 wire n_or;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(a), .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(b), .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(c), .Y(net3));
 BUFx2_ASAP7_75t_R input4 (.A(scan_en), .Y(net4));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clknet_0_clk), .ENA(net3), .SE(net4), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clknet_0_clk), .D(n_and), .SE(net4), .SI(scan_in), .QN(r0_qn));
 SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clknet_0_clk), .D(n_hold), .SE(net4), .SI(r0_qn), .QN(r1_qn));
 SDFHx1_ASAP7_75t_R \r2$_DFFE_PP_  (.CLK(gclk), .D(n_inv), .SE(net4), .SI(r1_qn), .QN(r2_qn));
 AND2x2_ASAP7_75t_R g1 (.A(net1), .B(net2), .Y(n_and));
 XOR2x2_ASAP7_75t_R g2 (.A(r0_qn), .B(net3), .Y(n_xor));
 HB1xp67_ASAP7_75t_R hold1 (.A(n_xor), .Y(n_hold));
 OR2x2_ASAP7_75t_R g3 (.A(net1), .B(net3), .Y(n_ac));
 OR3x1_ASAP7_75t_R g4 (.A(n_ac), .B(r2_qn), .C(n_lo), .Y(n_or));
 INVx1_ASAP7_75t_R g5 (.A(r1_qn), .Y(n_inv));
 TIELOx1_ASAP7_75t_R tie1 (.L(n_lo));
 BUFx2_ASAP7_75t_R output1 (.A(n_or), .Y(y));
 BUFx2_ASAP7_75t_R output2 (.A(r2_qn), .Y(scan_out));
endmodule
