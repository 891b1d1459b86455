// Trace of the block's outputs and of the core branch's ungated registers.
module ocsi_port_trace #(
  parameter int WIDTH = 1024              // room for the registers below, zero-extended
) (
  input logic        clk,
  input logic        hclk,
  input logic        rst,
  input logic        est_ready,
  input logic        rpt_valid,
  input logic [63:0] rpt_data,
  input logic        rpt_first,
  input logic        rpt_last,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata,
  input logic [15:0] scan_out,
  input logic [WIDTH-1:0] core_registers
);

  logic [WIDTH+117:0] outputs;
  logic [WIDTH+117:0] last_outputs;
  longint       clk_cycle;
  longint       hclk_cycle;
  int           trace;
  logic         started;

  assign outputs = {est_ready, rpt_valid, rpt_data, rpt_first, rpt_last, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out,
                    core_registers};

  initial begin
    string path;
    trace = 0;
    clk_cycle = 0;
    hclk_cycle = 0;
    last_outputs = 'x;
    started = 1'b0;
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "cannot write the port trace %s", path);
    end
  end

  // Registers without a reset hold power-up values until the first core
  // reset has ended, and the open branch may load them before that.
  always @(negedge rst) started = 1'b1;

  // SAMPLES ON EACH EDGE
  // Outputs are sampled just after each rising edge of either clock, and a
  // line is written with the time whenever they differ from the last sample.
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    #1ps sample();
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    #1ps sample();
  end

  task automatic sample();
    if (trace != 0 && started && outputs !== last_outputs) begin
      $fdisplay(trace, "%0t %h", $realtime, outputs);
      last_outputs = outputs;
    end
  endtask

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end clk %0d hclk %0d", clk_cycle, hclk_cycle);
      $fclose(trace);
    end
  end

endmodule

// The registers of the core branch that have no clock gate of their own; a
// write that the stopped branch loses shows in the trace. The gating check
// sets OCSI_TRACE_LANES_4 for four lanes, and compares this list with a
// synthesized netlist's flops clocked by the branch gate alone.
bind ouidah_csi ocsi_port_trace u_port_trace (.*, .core_registers({
  g_lane[0].u_lane.product_valid,
  g_lane[0].u_lane.sum_done,
  g_lane[0].u_lane.term_valid,
  g_lane[1].u_lane.product_valid,
  g_lane[1].u_lane.sum_done,
  g_lane[1].u_lane.term_valid,
  g_lane[2].u_lane.product_valid,
  g_lane[2].u_lane.sum_done,
  g_lane[2].u_lane.term_valid,
`ifdef OCSI_TRACE_LANES_4
  g_lane[3].u_lane.product_valid,
  g_lane[3].u_lane.sum_done,
  g_lane[3].u_lane.term_valid,
`endif
  u_angle.group,
  u_angle.mul_im_cycle,
  u_angle.mul_re_cycle,
  u_angle.negate_cycle,
  u_angle.op_jac,
  u_angle.out_cycle,
  u_angle.pass1_cycle,
  u_angle.pass2_cycle,
  u_angle.pass3_cycle,
  u_angle.r_cycle,
  u_angle.replay_cycle,
  u_angle.replay_index,
  u_angle.rho_cycle,
  u_angle.step,
  u_angle.theta_cycle,
  u_beam_sel.beam_done,
  u_beam_sel.read_tag_half,
  u_beam_sel.read_tag_lane,
  u_beam_sel.read_tag_valid,
  u_beam_sel.tag_fetch,
  u_beam_sel.tag_first,
  u_beam_sel.tag_last,
  u_beam_sel.tag_p,
  u_beam_sel.tag_polarization,
  u_beam_sel.tag_row,
  u_beam_sel.tag_term,
  u_beam_sel.tag_y,
  u_cov_banks.acc_valid,
  u_cov_banks.fetch_conj,
  u_cov_banks.fetch_valid,
`ifndef OCSI_TRACE_LANES_4
  // product stream, three lanes only
  u_cov_banks.g_product_stream.head_valid,
  u_cov_banks.g_product_stream.sum_valid,
`endif
  u_cov_banks.lookup_valid,
  u_cov_banks.norm_done,
  u_cov_banks.read_pending,
  u_cov_banks.result_conj,
  u_cov_banks.result_valid,
  u_cov_banks.wb_data_first,
  u_cov_banks.wb_data_last,
  u_cov_banks.wb_data_valid,
  u_cov_banks.wb_done,
  u_cov_banks.wb_final,
  u_opsel.g_lane[0].valid_value,
  u_opsel.g_lane[1].valid_value,
  u_opsel.g_lane[2].valid_value,
`ifdef OCSI_TRACE_LANES_4
  u_opsel.g_lane[3].valid_value,
`endif
  u_pack.read_ptr,
  u_pack.report_empty,
  u_pack.rpt_first,
  u_pack.rpt_last,
  u_pack.rpt_valid,
  u_quant.a_sel,
  u_quant.acc_issue,
  u_quant.acc_op,
  u_quant.b_sel,
  u_quant.cmp_issue,
  u_quant.cmp_op,
  u_quant.cnt,
  u_quant.layer,
  u_quant.seq,
  u_quant.state,
  u_regfile.qnt_lane_q
}));

// A clock gate behind the core branch gate may be enabled only while the
// branch runs, or its registers miss a write. The gate's latch holds the
// enable of the low phase before each rising edge. The register file's
// quantizer read gate and lane read gates are enabled whenever the eigen
// engine is idle, so also between occasions. The quantizer reads their
// registers only in QUANTIZE, and the branch runs in every cycle of that
// state and in the one before it, so a load that the stopped branch skips
// is never read. These two kinds are not checked.
module ocsi_fine_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic root_clk
);

  string  name;
  logic   checked;
  logic   exempt;
  logic   due;
  logic   rose;
  longint missed;

  function automatic logic under(string path);
    return name.len() > path.len() && name.substr(0, path.len() - 1) == path;
  endfunction

  initial begin
    name = $sformatf("%m");
    checked = under("ouidah_csi_tb.dut.u_cov_banks.") || under("ouidah_csi_tb.dut.u_opsel.")
              || under("ouidah_csi_tb.dut.g_lane[") || under("ouidah_csi_tb.dut.u_beam_sel.")
              || under("ouidah_csi_tb.dut.u_regfile.") || under("ouidah_csi_tb.dut.u_eigen.")
              || under("ouidah_csi_tb.dut.u_angle.") || under("ouidah_csi_tb.dut.u_quant.")
              || under("ouidah_csi_tb.dut.u_pack.");
    exempt = under("ouidah_csi_tb.dut.u_regfile.u_icg_qnt.") || under("ouidah_csi_tb.dut.u_regfile.g_rd[");
    due = 1'b0;
    rose = 1'b0;
    missed = 0;
  end

  always @(negedge root_clk) due <= enable & ~test_enable;

  always @(posedge clk) rose = 1'b1;

  always @(posedge root_clk) begin
    #1ps;
    if (checked && !exempt && due === 1'b1 && !rose) begin
      if (missed == 0) $display("GATE FAIL %s enabled while its clock is stopped, first at %0t", name, $realtime);
      missed++;
    end
    rose = 1'b0;
  end

  final begin
    if (missed > 0) $display("GATE FAIL %s enabled in %0d stopped cycles", name, missed);
  end

endmodule

bind ocsi_icg ocsi_fine_gate_check u_fine_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .root_clk    (ouidah_csi_tb.dut.clk)
);
