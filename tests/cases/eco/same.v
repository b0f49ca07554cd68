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
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _11_;
 wire _13_;

 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk), .ENA(c), .SE(_13_), .GCLK(_01_));
 DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(_04_), .QN(_05_));
 DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(_06_), .QN(_07_));
 DFFHQNx1_ASAP7_75t_R \r2$_DFFE_PP_  (.CLK(_01_), .D(_08_), .QN(_09_));
 AND2x2_ASAP7_75t_R _20_ (.A(a), .B(b), .Y(_04_));
 XOR2x2_ASAP7_75t_R _21_ (.A(_05_), .B(c), .Y(_06_));
 INVx1_ASAP7_75t_R _22_ (.A(_07_), .Y(_08_));
 OR2x2_ASAP7_75t_R _25_ (.A(a), .B(c), .Y(_11_));
 OR2x2_ASAP7_75t_R _26_ (.A(_11_), .B(_09_), .Y(y));
 TIELOx1_ASAP7_75t_L _27_ (.L(_13_));
 BUFx2_ASAP7_75t_L _28_ (.A(_13_), .Y(scan_out));
endmodule
