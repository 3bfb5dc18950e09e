module scan_small (clk, pclk, scan_en, scan_mode, rst_n, data_in, data_out, scan_in, scan_out);
  input clk;
  input pclk;
  input scan_en;
  input scan_mode;
  input rst_n;
  input data_in;
  output data_out;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clk_a, clk_b, clk_c, se;
  wire in0, q0, q1, l1, q2, q2n, q3, q4, q4h, q5, q6, d0, end1;
  wire q7, q8, q9, q10, q10n;

  // clock tree of uneven depth
  BUFx2_ASAP7_75t_R clock_0 (.A(clk), .Y(clk_a));
  BUFx2_ASAP7_75t_R clock_1 (.A(clk_a), .Y(clk_b));
  BUFx4_ASAP7_75t_R clock_2 (.A(clk_b), .Y(clk_c));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(se));
  NAND2xp5_ASAP7_75t_R logic_0 (.A(data_in), .B(q3), .Y(d0));
  TAPCELL_ASAP7_75t_R tap_0 ();

  // chain 0: two pclk flops, lockup latch, two clk flops with an inverter between them
  BUFx2_ASAP7_75t_R input_0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(pclk), .D(d0), .SE(se), .SI(in0), .QN(q0));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(pclk), .D(q0), .SE(se), .SI(q0), .QN(q1));
  DLLx1_ASAP7_75t_R lockup_0 (.CLK(pclk), .D(q1), .Q(l1));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(d0), .SE(se), .SI(l1), .QN(q2));
  INVx1_ASAP7_75t_R invert_0 (.A(q2), .Y(q2n));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk_c), .D(q2), .SE(se), .SI(q2n), .QN(q3));
  BUFx2_ASAP7_75t_R output_0 (.A(q3), .Y(scan_out[0]));

  // chain 1: clk flops with a hold buffer
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk_c), .D(q3), .SE(se), .SI(scan_in[1]), .QN(q4));
  HB1xp67_ASAP7_75t_R hold_0 (.A(q4), .Y(q4h));
  SDFHx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(q4), .SE(se), .SI(q4h), .QN(q5));
  SDFHx2_ASAP7_75t_R flop_6 (.CLK(clk_a), .D(q5), .SE(se), .SI(q5), .QN(q6));
  BUFx2_ASAP7_75t_R output_1 (.A(q6), .Y(end1));
  BUFx2_ASAP7_75t_R output_2 (.A(q6), .Y(data_out));
  assign scan_out[1] = end1;

  // chains 2 and 3: two flops each, one behind an inverting output
  SDFHx1_ASAP7_75t_R flop_7 (.CLK(clk_b), .D(q6), .SE(se), .SI(scan_in[2]), .QN(q7));
  SDFHx1_ASAP7_75t_R flop_8 (.CLK(clk_b), .D(q7), .SE(se), .SI(q7), .QN(q8));
  BUFx2_ASAP7_75t_R output_3 (.A(q8), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R flop_9 (.CLK(clk), .D(q8), .SE(se), .SI(scan_in[3]), .QN(q9));
  SDFHx1_ASAP7_75t_R flop_10 (.CLK(clk_c), .D(d0), .SE(se), .SI(q9), .QN(q10));
  INVx2_ASAP7_75t_R output_4 (.A(q10), .Y(q10n));
  BUFx2_ASAP7_75t_R output_5 (.A(q10n), .Y(scan_out[3]));
endmodule
