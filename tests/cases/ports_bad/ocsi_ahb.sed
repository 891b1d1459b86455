# Each fault acts only when the run gives its plusarg.
# fault_flag_any_write: every register write raises the configuration change flag.
s/assign settings_write = ctrl_write || config_write;/assign settings_write = $test$plusargs("fault_flag_any_write") ? write_now : (ctrl_write || config_write);/
# fault_no_transfer_error: a transfer to another slave gets an ERROR response from this one.
s/      address_next = PHASE_NONE;/      address_next = ($test$plusargs("fault_no_transfer_error") \&\& ahb_hready \&\& !ahb_hsel \&\& ahb_htrans[1]) ? PHASE_ERROR1 : PHASE_NONE;/
# fault_frame_early: FRAME_ERR takes the core's toggle without its synchronizer.
s/if (frame_toggle_h != frame_toggle_h_prev) begin/if (($test$plusargs("fault_frame_early") ? frame_toggle_c : frame_toggle_h) != frame_toggle_h_prev) begin/
# fault_copy_slow: the core takes the copy's answer one clk cycle late.
/assign cfg_ack = cfg_ack_q;/i\
  logic cfg_ack_late;\
  always_ff @(posedge clk) cfg_ack_late <= cfg_ack_q;
s/assign cfg_ack = cfg_ack_q;/assign cfg_ack = $test$plusargs("fault_copy_slow") ? cfg_ack_late : cfg_ack_q;/
