# Each fault forces one index past its array's end when the run gives its plusarg.
s/assign compare_lane = compare_active ? 2'(3'(LANES) - compare_count) : 2'd0;/assign compare_lane = compare_active ? ($test$plusargs("fault_compare_lane") ? 2'(3'(LANES) + 3'd1 - compare_count) : 2'(3'(LANES) - compare_count)) : 2'd0;/
