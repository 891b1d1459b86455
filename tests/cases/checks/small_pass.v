module small(clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  wire n1;
  wire n2;
  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[2]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[3]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[4]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[5]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[6]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[7]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[8]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[9]$_DFF_P_  (
    .QN(q),
    .CLK(gclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \r[10]$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(d)
  );
  INVx1_ASAP7_75t_SL u_inv0 (
    .A(d),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv1 (
    .A(d),
    .Y(n1)
  );
  test_ram u_ram (
    .clk(clk),
    .ce_in(en)
  );
endmodule
