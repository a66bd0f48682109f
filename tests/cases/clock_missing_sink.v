// A register file whose write clock is left open, beside one flop on each clock
module xbar (clk, hclk, d, q_core, q_bus);
  input clk;
  input hclk;
  input d;
  output q_core;
  output q_bus;

  DFFHQNx1_ASAP7_75t_L core_flop (.CLK(clk), .D(d), .QN(q_core));
  DFFHQNx1_ASAP7_75t_L bus_flop (.CLK(hclk), .D(d), .QN(q_bus));
  fakeregfile_128x64 u_macro (.rclk(clk), .wclk(), .ren_in(d), .wen_in(d));
endmodule
