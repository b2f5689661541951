s/^\(    assign keep_mask = (40'd1 << (\)run_mu_shift\( + 6'd8)) - 40'd1;\)$/\1mu_shift\2/
s/^\(        shift_select <= 32'd1 << \)run_mu_shift;$/\1mu_shift;/
