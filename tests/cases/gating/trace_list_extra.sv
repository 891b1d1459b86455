// Register list naming a register behind a unit gate and one on the root clock
bind branch ocsi_port_trace u_port_trace (.*, .core_registers({
  u_unit.state,
`ifndef OCSI_TRACE_LANES_4
  // three lanes only
  g_lane[0].u_lane.valid,
`endif
  u_unit.data,
  u_seq.state
}));
