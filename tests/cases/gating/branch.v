module branch(clk, en, unit_en, d, q);
  input clk;
  input en;
  input unit_en;
  input d;
  output [4:0] q;
  wire core_clk;
  wire core_buf;
  wire unit_clk;
  ICGx4_ASAP7_75t_R \u_core_branch_gate.u_cell  (
    .GCLK(core_clk),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  BUFx4_ASAP7_75t_R clkbuf_0 (
    .A(core_clk),
    .Y(core_buf)
  );
  ICGx4_ASAP7_75t_R \u_unit.u_gate.u_cell  (
    .GCLK(unit_clk),
    .CLK(core_buf),
    .ENA(unit_en),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.state[0]$_SDFF_PP0_  (
    .QN(q[0]),
    .CLK(core_buf),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.state[1]$_SDFF_PP0_  (
    .QN(q[1]),
    .CLK(core_clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.valid$_DFF_P_  (
    .QN(q[2]),
    .CLK(core_clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.data[3]$_DFF_P_  (
    .QN(q[3]),
    .CLK(unit_clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_seq.state[0]$_DFF_P_  (
    .QN(q[4]),
    .CLK(clk),
    .D(d)
  );
endmodule
