s/^\(        acq_kp_mask_q <= \)overflow_mask(acq_kp);$/\1(overflow_mask(acq_kp) \& 15'h7ffb) | {12'd0, 5'd1 >= acq_kp, 2'd0};/
