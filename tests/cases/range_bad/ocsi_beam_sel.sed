# Each fault forces one index past its array's end when the run gives its plusarg.
s/assign compare_lane = 2'(3'(LANES) - compare_count);/assign compare_lane = $test$plusargs("fault_compare_lane") ? 2'(3'(LANES) + 3'd1 - compare_count) : 2'(3'(LANES) - compare_count);/
