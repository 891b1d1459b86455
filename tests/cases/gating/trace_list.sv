// Register list of a trace bind for the register check, right for branch.v at three lanes
bind branch ocsi_port_trace u_port_trace (.*, .core_registers({
  u_unit.state,
`ifdef OCSI_TRACE_LANES_4
  g_lane[1].u_lane.valid,
`else
  g_lane[0].u_lane.valid
`endif
}));
