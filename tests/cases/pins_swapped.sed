# lane 1's clock and reset pins exchanged in the committed pin table
s/^   rx_clk1,/   swapped_pin,/
s/^   rx_rst_n1,/   rx_clk1,/
s/^   swapped_pin,/   rx_rst_n1,/
