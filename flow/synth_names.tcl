# run by synthesis after the sources are read (SYNTH_CANONICALIZE_TCL)
# the front end names a function's variables after the call's source position, file path included
# (booth_product$func$<path>/rtl/butterfly.v:361$...); such names are made private, so that the netlist
# writes them as numbered nets and no name in the netlist or the views holds a path of the build machine
yosys rename -hide {w:*/*} {c:*/*}
