source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

read_corner_libraries
read_db $flow_build/3_4_placed.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's clock wire estimate is M2-like; the tree is routed on M4 to M7
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off here and later joined to the leaf net of the nearest
# register on the same clock, so that they see the register tree's insertion delay.
set block [ord::get_db_block]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict set register_clock_pins [[$iterm getNet] getName] $iterm 1
  }
}

# all_registers leaves out the write clocks of the register files, so the macros' clock pins go by name
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins $iterm
      incr found
    }
  }
  if {!$found} {
    error "macro [$inst getName] has no clock pin"
  }
}

proc nearest_register {iterm candidates} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [[$candidate getInst] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set macro_partners {}
foreach iterm $macro_clock_pins {
  set net [$iterm getNet]
  set net_name [$net getName]
  if {![dict exists $register_clock_pins $net_name]} {
    error "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] shares net $net_name with no register"
  }
  set partner [nearest_register $iterm [dict keys [dict get $register_clock_pins $net_name]]]
  lappend macro_partners [list $iterm $partner]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_partners]"

# register trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable

# macro clock pins
# Each gets a buffer of its own beside the pin, in parallel with the leaf buffer of its partner
# register, so that it sees the leaf's insertion delay without loading the leaf net.
set macro_buffers 0
foreach pair $macro_partners {
  lassign $pair iterm partner
  set leaf_driver [[$partner getNet] getFirstOutput]
  set leaf_buffer [$leaf_driver getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $iterm connect [$partner getNet]
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [[$partner getNet] getName]"
    continue
  }
  incr macro_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_buffers]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$buffer getName] beside [$leaf_buffer getName]"
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
stage_report 4_1_cts_tree
report_clock_skew -setup > $reports_dir/4_1_cts_tree.skew.rpt
report_clock_skew -hold >> $reports_dir/4_1_cts_tree.skew.rpt

# setup first, then hold at the fast corner; the delay cells are freed for hold only
set tns_percent [expr {[info exists ::env(REPAIR_TNS_PERCENT)] ? $::env(REPAIR_TNS_PERCENT) : 10}]
set max_passes [expr {[info exists ::env(REPAIR_PASSES)] ? $::env(REPAIR_PASSES) : 10}]
repair_timing -setup -repair_tns $tns_percent -max_passes $max_passes
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $flow_build/4_1_cts.odb
stage_report 4_1_cts
report_clock_skew -setup > $reports_dir/4_1_cts.skew.rpt
report_clock_skew -hold >> $reports_dir/4_1_cts.skew.rpt
report_checks -path_delay min -group_path_count 1 -format end > $reports_dir/4_1_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_1_cts.electrical.rpt
