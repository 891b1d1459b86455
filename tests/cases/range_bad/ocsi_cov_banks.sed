# Each fault forces one index past its array's end when the run gives its plusarg.
s/read_bank <= access_bank;/read_bank <= $test$plusargs("fault_read_bank") ? 3'd6 : access_bank;/
