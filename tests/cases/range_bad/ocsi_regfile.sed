# Each fault forces one index past its array's end when the run gives its plusarg.
# qnt_lane is forced only while the eigen engine runs, when qnt_lane_q holds.
s/assign qnt_lane = ocsi_pkg::row_lane(LANES, qnt_prow);/assign qnt_lane = ($test$plusargs("fault_qnt_lane") \&\& eig_active) ? 2'd3 : ocsi_pkg::row_lane(LANES, qnt_prow);/
s/qnt_lane_q <= qnt_lane;/qnt_lane_q <= $test$plusargs("fault_qnt_lane_q") ? 2'd3 : qnt_lane;/
