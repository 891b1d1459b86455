# Each fault forces one index past its array's end when the run gives its plusarg.
s/upd_group <= (upd_group == last_group) ? '0 : upd_group + 1'b1;/upd_group <= ((upd_group == last_group) \&\& !$test$plusargs("fault_upd_group")) ? '0 : upd_group + 1'b1;/
s/s0_blane_d = ocsi_pkg::row_lane(LANES, piv_row);/s0_blane_d = $test$plusargs("fault_blane") ? 2'd3 : ocsi_pkg::row_lane(LANES, piv_row);/
