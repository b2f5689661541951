source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corner_slack.tcl

read_corner_libraries
read_db $flow_build/5_2_route.odb

# extracted parasitics of the routed database, for the ECO stage
# The extraction re-encodes the wires it reads and can leave shorts in them, so this session writes
# no database, and the ECO stage reads the routed database afresh with this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/5_2_route.spef

# one extraction serves both corners, whose wires are the same; the libraries give the corners apart
# the constraints are read after the parasitics, as sign-off reads them (load_routed_stage)
read_spef -corner slow $flow_build/5_2_route.spef
read_spef -corner fast $flow_build/5_2_route.spef
set ::clock_tree_built 1
read_constraints
stage_report 5_2_route
corner_slack_report 5_2_route
report_checks -path_delay min -group_path_count 1 -format end > $reports_dir/5_2_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_2_route.electrical.rpt
