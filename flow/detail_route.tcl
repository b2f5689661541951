source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

load_routed_stage 5_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# the guides come from the global route saved in the database
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $flow_build/5_2_route.odb
