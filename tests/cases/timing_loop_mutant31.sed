s/^\(        acq_kp_mask_q <= \)overflow_mask(acq_kp);$/\1(overflow_mask(acq_kp) \& 15'h7ff7) | {11'd0, 5'd2 >= acq_kp, 3'd0};/
