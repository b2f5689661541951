[tasks]
bounded
port_range
mask_bit2

[options]
mode prove
timeout 300

[engines]
abc scorr; pdr

[script]
bounded: read -formal timing_loop.v timing_loop_mutant.v overflow_mask_miter.sv
port_range: read -formal -DPORT_RANGE_ONLY timing_loop.v timing_loop_mutant.v overflow_mask_miter.sv
mask_bit2: read -formal timing_loop.v timing_loop_mutant.v overflow_mask_miter.sv
prep -top overflow_mask_miter
flatten
setundef -zero -init
opt -fast

[files]
rtl/timing_loop.v
checks/overflow_mask_miter.sv
bounded: timing_loop_mutant.v build/checks/overflow_mask/timing_loop_mutant31.v
port_range: timing_loop_mutant.v build/checks/overflow_mask/timing_loop_mutant31.v
mask_bit2: timing_loop_mutant.v build/checks/overflow_mask/timing_loop_mask_bit2.v
