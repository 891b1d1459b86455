module small (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;
  wire s;
  wire c;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
  FAx1_ASAP7_75t_R f1 (.A(n2), .B(b), .CI(a), .CON(c), .SN(s));
  INVx1_ASAP7_75t_R i2 (.A(s), .Y(q));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(q), .QN(y));
  BUFx2_ASAP7_75t_R hold1 (.A(c), .Y());
endmodule
