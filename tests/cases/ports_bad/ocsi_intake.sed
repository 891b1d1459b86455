# fault_intake_slow: an entry waits a cycle when the entry before holds two lanes.
s/assign lanes_free = held_lanes < 2'(LANES);/assign lanes_free = (held_lanes < 2'(LANES)) \&\& !($test$plusargs("fault_intake_slow") \&\& held_lanes == 2'd2);/
# fault_prb_saturate: the expected PRB stops at 511 instead of counting modulo 512.
s/expected_prb <= expected_prb + 9'd1;/expected_prb <= ($test$plusargs("fault_prb_saturate") \&\& expected_prb == 9'd511) ? 9'd511 : expected_prb + 9'd1;/
