# fault_rpt_valid_drop: rpt_valid falls after the first beat taken.
s/rpt_valid <= ~final_beat;/rpt_valid <= ~final_beat \& ~$test$plusargs("fault_rpt_valid_drop");/
