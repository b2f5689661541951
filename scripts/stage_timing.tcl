# Worst setup and hold per corner of a database, read as the flow's routed stages read it (the flow's Liberty
# of each corner, the parasitics before the constraints), for comparison with sign-off's figures of the same
# database (setup_slack_func_SS_ns and the like in its report.json). Run by openroad from the project's root:
#   FLOW_BUILD=build/flow SDC_FUNC=constraints/renfrew_eq_func.sdc STAGE_ODB=6_final.odb \
#   STAGE_LABEL=eco STAGE_CORNERS="slow fast" STAGE_SPEF_slow=X.spef STAGE_SPEF_fast=Y.spef openroad -exit scripts/stage_timing.tcl
# STAGE_CORNERS names the corners loaded together in one session (slow, fast or both); each corner reads its
# own SPEF (STAGE_SPEF_<corner>).
source flow/load.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/corner_slack.tcl

set corners $::env(STAGE_CORNERS)
read_corner_libraries $corners
read_db $flow_build/$::env(STAGE_ODB)
set ::clock_tree_built 1
# STAGE_ORDER=constraints_first reads the constraints before the parasitics, as the extraction and ECO stages
# did up to release 1.0
set order [expr {[info exists ::env(STAGE_ORDER)] ? $::env(STAGE_ORDER) : "parasitics_first"}]
if {$order eq "constraints_first"} {
  read_constraints
}
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_SPEF_$corner)
}
if {$order ne "constraints_first"} {
  read_constraints
}
set label $::env(STAGE_LABEL)
set names {slow SS fast FF}
foreach corner $corners {
  foreach {kind delay} {setup -max hold -min} {
    puts [format "%s %s (%s) worst %s slack %.2f ps" $label $corner [dict get $names $corner] $kind \
      [sta::worst_slack -corner $corner $delay]]
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "$label reference register $key"
}
