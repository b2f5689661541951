s/wire read_ready = active_q\[lane\] & (read_occupancy > {6'd0, ren_q\[lane\]});/wire read_ready = active_q[lane] \& (read_occupancy >= {6'd0, ren_q[lane]});/
