source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

load_routed_stage 5_2_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics extracted from the same database in a session of their own
read_spef -corner slow $flow_build/5_2_route.spef
read_spef -corner fast $flow_build/5_2_route.spef

# pins and masters before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# legalize only new and resized cells; the rest keep their routed places
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins changed are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set resized 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $resized resized or removed, $changed nets to route"
global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco_congestion.rpt

# Routing only the changed nets stopped twice on DRT-1231, a pin without an access point on a net
# that the ECO had not touched: in run 11 at a scan enable after 96 violations, and in a trial on
# run 16's routed database (17 hold buffers) at another scan enable in the router's third pass, after
# 818 nets (those of the new cells and every net within 1 um of them) had been routed again. So once anything has changed, every
# signal wire is removed and the router runs again on the global route's guides, which the
# incremental global route has brought up to date for the changed nets.
if {$changed > 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: every signal wire removed ($rerouted nets) for the detailed route"
  detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
}

write_db $flow_build/5_3_eco.odb

# extracted figures after the repair; the database is written already. A round that changed nothing
# keeps the detailed route's parasitics.
if {$changed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_build/5_3_eco.spef
} else {
  file copy -force $flow_build/5_2_route.spef $flow_build/5_3_eco.spef
}
read_spef -corner slow $flow_build/5_3_eco.spef
read_spef -corner fast $flow_build/5_3_eco.spef
stage_report 5_3_eco
report_checks -path_delay min -group_path_count 1 -format end > $reports_dir/5_3_eco.hold.rpt
