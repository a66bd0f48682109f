module xbar (clk, scan_en, a, b, y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 wire ready;
 wire state;
 wire state_n;

 OR2x2_ASAP7_75t_L either (.A(a), .B(b), .Y(ready));
 DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (.CLK(clk), .D(ready), .QN(state_n));
 INVx1_ASAP7_75t_L invert (.A(state_n), .Y(state));
 AND2x2_ASAP7_75t_L out (.A(state), .B(a), .Y(y));
endmodule
