source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

load_routed_stage 4_2_shift_hold.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# capacity held back per layer
# M2 carries most pin access and M3 the rest, so both keep more room for the detailed router; with the
# platform's 0.25 on every layer the global route filled M2 to 38% and M5 to M7 to 6% or less, and the
# detailed router ended its first pass with 40,241 violations, four in five of them on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
pin_access
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# port budgets again, now that the clock wires have routes
# load_routed_stage read the constraints before any wire was estimated, so at_mean_arrival measured the tree
# without its wires and the budgets counted from a register that was then no longer nearest the mean.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
stage_report 5_1_global_route_unrepaired

# repair with global-route parasitics; only the nets that detailed placement moves are routed again
global_route -start_incremental
repair_design
set max_passes [expr {[info exists ::env(REPAIR_PASSES)] ? $::env(REPAIR_PASSES) : 10}]
repair_timing -setup -repair_tns 10 -max_passes $max_passes
# The bounded repair stops once the worst tenth of the endpoints has had its passes: with a placement perturbed
# only by the shift stage's delay cells it left -29.7 ps here (21 endpoints) where run 13's left -22.0. A second
# repair over every failing endpoint, as at placement, takes the rest.
repair_timing -setup -repair_tns 100 -max_passes 100
# Run 11 lost 12.6 ps of hold from here to the extracted route at a histogram RAM's read enable (10 ps of
# margin, -2.6 ps at FF), so the margin here is 15 ps.
# The repair keeps setup: allowed to break it, it put a 121 ps hold buffer (at SS) on the driver of
# u_timing_loop.position_q[3], shared by the worst setup path to the interpolator, for 15 ps of hold margin at
# a scan input (u_detector_hist.eval_total[18]/SI) behind the same buffer, and the stage ended at -119.0 ps
# where the setup repair had left -11.9 ps (run 24's first global route). Hold that it leaves is repaired on the
# extracted route by the ECO stage.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
write_db $flow_build/5_1_global_route.odb
stage_report 5_1_global_route
report_checks -path_delay min -group_path_count 1 -format end > $reports_dir/5_1_global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_1_global_route.electrical.rpt
