module xbar (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  HB4xp67_ASAP7_75t_L hold1 (.A(a), .Y(n1));
  HB4xp67_ASAP7_75t_L hold2 (.A(n1), .Y(n2));
  HB4xp67_ASAP7_75t_L hold3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL output4 (.A(n3), .Y(y));
endmodule
