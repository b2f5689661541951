# the hand-off SDC sources sign-off's helper before its first port budget, as the committed SDC does
/^set_propagated_clock \[all_clocks\]$/a source /opt/signoff/sdc.tcl
