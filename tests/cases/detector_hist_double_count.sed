s/^\(    assign count_next = (&count_base) ? count_base : count_base + \)16'd1;$/\116'd2;/
