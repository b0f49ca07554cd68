module eco_case (clk, scan_en, a, b, c, scan_in, y, scan_out);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input scan_in;
 output y;
 output scan_out;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;

 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk), .ENA(c), .SE(_13_), .GCLK(_01_));
 ICGx1_ASAP7_75t_R \clockgate$_2  (.CLK(clk), .ENA(_12_), .SE(_13_), .GCLK(_02_));
 DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(_04_), .QN(_05_));
 DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(_06_), .QN(_07_));
 DFFHQNx1_ASAP7_75t_R \r2$_DFFE_PP_  (.CLK(_01_), .D(_08_), .QN(_09_));
 DFFHQNx1_ASAP7_75t_R \r3$_DFFE_PP_  (.CLK(_02_), .D(_10_), .QN(_03_));
 AND2x2_ASAP7_75t_R _20_ (.A(a), .B(b), .Y(_04_));
 NOR2x1_ASAP7_75t_R _21_ (.A(a), .B(c), .Y(_06_));
 INVx1_ASAP7_75t_R _22_ (.A(_07_), .Y(_08_));
 XOR2x2_ASAP7_75t_R _23_ (.A(a), .B(_07_), .Y(_10_));
 AND2x2_ASAP7_75t_R _24_ (.A(b), .B(c), .Y(_12_));
 OR2x2_ASAP7_75t_R _25_ (.A(a), .B(c), .Y(_11_));
 OR2x2_ASAP7_75t_R _26_ (.A(_11_), .B(_09_), .Y(y));
 TIELOx1_ASAP7_75t_L _27_ (.L(_13_));
 BUFx2_ASAP7_75t_L _28_ (.A(_13_), .Y(scan_out));
endmodule
