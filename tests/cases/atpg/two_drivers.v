module atpg_two_drivers (clk, scan_en, scan_mode, scan_in, scan_out, a, b, y, y2, y3, y4);
 input clk;
 input scan_en;
 input scan_mode;
 input scan_in;
 output scan_out;
 input a;
 input b;
 output y;
 output y2;
 output y3;
 assign y3 = a;
 output y4;

 wire n1;
 wire n2;
 wire qn;
 wire one;
 wire dq;

 AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
 OR2x2_ASAP7_75t_R u_or (.A(n1), .B(a), .Y(y));
 INVx1_ASAP7_75t_R u_inv (.A(b), .Y(n2));
 SDFHx1_ASAP7_75t_R u_q (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in), .QN(qn));
 BUFx2_ASAP7_75t_R u_so (.A(qn), .Y(scan_out));
 XOR2x1_ASAP7_75t_R u_x (.A(qn), .B(a), .Y(y2));
 TIEHIx1_ASAP7_75t_R u_hi (.H(one));
 AND2x2_ASAP7_75t_R u_en (.A(one), .B(a), .Y(n1));
 DFFHQNx1_ASAP7_75t_R u_d (.CLK(clk), .D(a), .QN(dq));
 AND2x2_ASAP7_75t_R u_m (.A(dq), .B(b), .Y(y4));
endmodule
