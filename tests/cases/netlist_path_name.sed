# a wire before the netlist's first, named as the front end names a function's variable: after the call's
# source position, with the checkout's path
0,/^ *wire /{/^ *wire /i\  wire \\booth_product$func$/work/renfrew_eq/rtl/butterfly.v:361$2 ;
}
