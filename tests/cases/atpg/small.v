// Small scan netlist for the transition ATPG's own tests.
module diorite_mld (core_clk, core_rst_n, reg_clk, reg_rst_n, test_mode, scan_en, trst_n, tck, tms, tdi, tdo,
    din, dout, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input reg_clk;
  input reg_rst_n;
  input test_mode;
  input scan_en;
  input trst_n;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input [2:0] din;
  output dout;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire cclk, gclk_a, gclk_b, rst_n_test, core_rst, en, en_open, en_qn, en_b, en_b_qn, en_b_open;
  wire a0_qn, a1_qn, b_qn, c_qn, a0, a1, a0_d, a1_d, b_d, b0_qn, b0, b0_d;
  wire r0_qn, r1_qn, r0, r1, r1_d, lock_q, tap_qn, c_d, and_out, h_qn, h_d, hb;

  // CORE CLOCK TREE
  BUFx2_ASAP7_75t_R clk_buf (.A(core_clk), .Y(cclk));
  INVx1_ASAP7_75t_R rst_inv (.A(core_rst_n), .Y(rst_n_test));
  AND2x2_ASAP7_75t_R rst_gate (.A(test_mode), .B(rst_n_test), .Y(core_rst));
  INVx1_ASAP7_75t_R en_inv (.A(en_qn), .Y(en));
  OR2x2_ASAP7_75t_R en_or (.A(en), .B(core_rst), .Y(en_open));
  ICGx1_ASAP7_75t_R gate_a (.CLK(cclk), .ENA(en_open), .SE(scan_en), .GCLK(gclk_a));
  INVx1_ASAP7_75t_R en_b_inv (.A(en_b_qn), .Y(en_b));
  OR2x2_ASAP7_75t_R en_b_or (.A(en_b), .B(core_rst), .Y(en_b_open));
  ICGx1_ASAP7_75t_R gate_b (.CLK(cclk), .ENA(en_b_open), .SE(scan_en), .GCLK(gclk_b));

  // CORE FLOPS
  SDFHx1_ASAP7_75t_R en_reg (.CLK(cclk), .D(din[0]), .SE(scan_en), .SI(scan_in[0]), .QN(en_qn));
  SDFHx1_ASAP7_75t_R en_b_reg (.CLK(cclk), .D(din[2]), .SE(scan_en), .SI(en_qn), .QN(en_b_qn));
  INVx1_ASAP7_75t_R a0_inv (.A(a0_qn), .Y(a0));
  INVx1_ASAP7_75t_R a1_inv (.A(a1_qn), .Y(a1));
  XOR2xp5_ASAP7_75t_R a0_next (.A(a0), .B(din[1]), .Y(a0_d));
  XOR2xp5_ASAP7_75t_R a1_next (.A(a1), .B(a0), .Y(a1_d));
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(gclk_a), .D(a0_d), .SE(scan_en), .SI(en_b_qn), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(gclk_a), .D(a1_d), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  NAND2xp33_ASAP7_75t_R b0_next (.A(a1), .B(r1), .Y(b0_d));
  SDFHx1_ASAP7_75t_R b0_reg (.CLK(gclk_b), .D(b0_d), .SE(scan_en), .SI(a1_qn), .QN(b0_qn));
  INVx1_ASAP7_75t_R b0_inv (.A(b0_qn), .Y(b0));
  NAND2xp33_ASAP7_75t_R b_next (.A(a0), .B(a1), .Y(b_d));
  SDFHx1_ASAP7_75t_R b_reg (.CLK(cclk), .D(b_d), .SE(scan_en), .SI(b0_qn), .QN(b_qn));
  BUFx2_ASAP7_75t_R out0 (.A(b_qn), .Y(scan_out[0]));

  // REGISTER CLOCK DOMAIN
  INVx1_ASAP7_75t_R r0_inv (.A(r0_qn), .Y(r0));
  INVx1_ASAP7_75t_R r1_inv (.A(r1_qn), .Y(r1));
  XOR2xp5_ASAP7_75t_R r1_next (.A(r0), .B(r1), .Y(r1_d));
  SDFHx1_ASAP7_75t_R r0_reg (.CLK(reg_clk), .D(b_qn), .SE(scan_en), .SI(scan_in[1]), .QN(r0_qn));
  SDFHx1_ASAP7_75t_R r1_reg (.CLK(reg_clk), .D(r1_d), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
  DLLx1_ASAP7_75t_R lockup (.CLK(reg_clk), .D(r1_qn), .Q(lock_q));
  AND2x2_ASAP7_75t_R h_and (.A(h_qn), .B(b0), .Y(hb));
  AND2x2_ASAP7_75t_R c_next (.A(hb), .B(reg_rst_n), .Y(c_d));
  SDFHx1_ASAP7_75t_R c_reg (.CLK(cclk), .D(c_d), .SE(scan_en), .SI(lock_q), .QN(c_qn));
  INVx1_ASAP7_75t_R h_hold (.A(h_qn), .Y(h_d));
  SDFHx1_ASAP7_75t_R h_reg (.CLK(cclk), .D(h_d), .SE(scan_en), .SI(c_qn), .QN(h_qn));
  BUFx2_ASAP7_75t_R out1 (.A(h_qn), .Y(scan_out[1]));

  // OUTPUTS AND TAP
  AND2x2_ASAP7_75t_R out_and (.A(a1), .B(r0), .Y(and_out));
  BUFx2_ASAP7_75t_R out_buf (.A(and_out), .Y(dout));
  DFFHQNx1_ASAP7_75t_R tap_reg (.CLK(tck), .D(tdi), .QN(tap_qn));
  INVx1_ASAP7_75t_R tdo_inv (.A(tap_qn), .Y(tdo));
endmodule
