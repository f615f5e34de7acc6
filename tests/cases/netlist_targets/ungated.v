module sample (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  wire n1;
  wire n2;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_SL r1 (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_SL i0 (.A(n2), .Y(q));
endmodule
