source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/unit_report.tcl

load_stage 3_3_scan_stitch.odb
set_routing_layers -signal M2-M7 -clock M2-M7

# whole-sample index registers beside the NCO logic that drives them
# The placer pulls each copy towards the converters that it selects for, but the path into it is the
# NCO's longest and the path out has over 250 ps to spare (run 30 at global route), so each register
# takes its driver's place, and the detailed placement at the end of this stage legalizes it.
set block [ord::get_db_block]
set index_moved 0
foreach inst [$block getInsts] {
  if {![string match {u_interpolator.select_int[01]_q*} [$inst getName]]} continue
  foreach term [[[$inst findITerm D] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      $inst setLocation {*}[[$term getInst] getLocation]
      incr index_moved
    }
  }
}
puts "whole-sample index registers moved: $index_moved"
estimate_parasitics -placement

# electrical rules, then setup at the slow corner with ideal clocks
# Case analysis holds scan_en and test_mode constant in every mode, so buffer_ports and repair_design
# would pass them by; without it they buffer the ports and the 10,000 scan enables too.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
stage_report 3_4_repair_design

# scan flops
# repair_timing may not size them (SDF* stays in the dont-use list, and sizing them there made each
# repair step about thirty times slower), so a failing flop with more than six loads takes SDFHx3 here
set db [ord::get_db]
set flops_sized 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 7} continue
  if {[get_property [sta::find_pin [$inst getName]/QN] slack_max] < 0} {
    $inst swapMaster [$db findMaster SDFHx3_ASAP7_75t_$vt]
    incr flops_sized
  }
}
puts "scan flops sized up: $flops_sized"
estimate_parasitics -placement

# bounded repair: ten passes over the worst tenth of the endpoints took about five minutes at 88,000
# cells, as long as one pass on the worst path, and gained 11 ps of worst slack and 15 ns of TNS
set tns_percent [expr {[info exists ::env(REPAIR_TNS_PERCENT)] ? $::env(REPAIR_TNS_PERCENT) : 10}]
set max_passes [expr {[info exists ::env(REPAIR_PASSES)] ? $::env(REPAIR_PASSES) : 10}]
repair_timing -setup -repair_tns $tns_percent -max_passes $max_passes -verbose

# endpoints left failing
# The bounded repair leaves its worst-path phase once the worst endpoint has had its passes, and that
# endpoint and those outside the worst tenth keep their slack but for the VT swap at the end, so a
# second repair with more passes takes every endpoint still failing.
repair_timing -setup -repair_tns 100 -max_passes 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $flow_build/3_4_placed.odb
stage_report 3_4_placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_4_placed.electrical.rpt
unit_report 3_4_placed
