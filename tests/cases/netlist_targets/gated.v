module sample (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  wire bclk;
  wire n1;
  wire n2;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx4_ASAP7_75t_R b0 (.A(gclk), .Y(bclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(bclk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R i0 (.A(n2), .Y(q));
  INVx1_ASAP7_75t_R i1 (.A(d), .Y(n1x));
endmodule
