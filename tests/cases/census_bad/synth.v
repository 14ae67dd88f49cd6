module caribou_bin (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R _00001_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_drain.q[0]$_DFF_P_  (.CLK(core_clk), .D(n1), .QN(y));
endmodule
