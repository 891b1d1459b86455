# fault_copy_early: the copy starts in the cycle in which est_ready falls.
s/else if (cfg_dirty & ~est_ready) begin/else if (cfg_dirty \& (~est_ready | $test$plusargs("fault_copy_early"))) begin/
