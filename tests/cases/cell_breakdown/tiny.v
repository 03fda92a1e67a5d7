module tiny (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n_in1, n_q1, n_q2, n_q3, n_q4, n_l, n_b, n_e, n_m;

  DFFHQNx1_ASAP7_75t_R \u_a.ff1 (.CLK(clk), .D(n_in1), .QN(n_q1));
  DFFHQNx1_ASAP7_75t_R \u_a.ff2 (.CLK(clk), .D(n_q1), .QN(n_q2));
  DFFHQNx1_ASAP7_75t_R \u_a.ff3 (.CLK(clk), .D(n_l), .QN(n_q3));
  DFFHQNx1_ASAP7_75t_R \u_b.ff4 (.CLK(clk), .D(n_e), .QN(n_q4));
  NAND2xp5_ASAP7_75t_R _5_ (.A(n_q1), .B(n_q2), .Y(n_l));
  BUFx2_ASAP7_75t_R _6_ (.A(n_q2), .Y(n_b));
  kwle_engine u_eng (.clk(clk), .din(n_q3), .dout(n_e));
  fakeregfile_64x64 u_rf (.rclk(clk), .wclk(clk), .\wdata_in[0] (n_b), .\rdata_out[0] (n_m));
  assign n_in1 = din;
  assign dout = n_m;
endmodule
