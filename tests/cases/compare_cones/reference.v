module meq (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;

  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L \u_lane.update[0]$_DFF_P_  (.CLK(clk), .D(n2), .QN(q), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_L g3 (.A(q), .Y(y));
endmodule
