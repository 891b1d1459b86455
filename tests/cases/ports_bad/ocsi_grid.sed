# fault_table_late: writes are refused for one cycle more after the table is released.
/assign write_accept = decide && !table_in_use && !first_beat_accept;/i\
  logic table_late;\
  always_ff @(posedge clk) table_late <= table_in_use;
s/assign write_accept = decide && !table_in_use && !first_beat_accept;/assign write_accept = decide \&\& !(table_in_use | (table_late \& $test$plusargs("fault_table_late"))) \&\& !first_beat_accept;/
