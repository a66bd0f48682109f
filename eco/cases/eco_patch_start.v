module xbar (clk, scan_en, a, b, y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 wire ready;
 wire state_n;

 AND2x2_ASAP7_75t_L both (.A(a), .B(b), .Y(ready));
 SDFHx1_ASAP7_75t_L \state$_DFF_P_  (.CLK(clk), .D(ready), .SE(scan_en), .SI(a), .QN(state_n));
 INVx1_ASAP7_75t_L out (.A(state_n), .Y(y));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
