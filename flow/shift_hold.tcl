source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

# hold in shift
# The clock-tree stage repairs hold with the func constraints, in which the crossings and the reset inputs have
# no hold check. In shift every clock port carries scan_clk, so the reset inputs meet the reset synchronizers as
# one clock and take a removal check. This stage times the tree with the shift constraints alone and repairs hold
# there; the crossing endpoints' D inputs are excepted in those constraints. It loads the fast corner alone, as
# sign-off does: with both corners loaded the port budgets would count from one register for both.
read_corner_libraries fast
read_db $flow_build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires at M7's resistance and capacitance
# With M5's, run 16's registers were clocked here 19.8 ps later on average than in sign-off's extraction at FF
# (4.7 ps standard deviation), and with M7's 6.5 ps later (2.1 ps), so the port budgets and the capture clocks
# of the port paths rest on latencies close to the routed tree's.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# again, so that the port budgets count from the tree's arrival with its wires
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
puts "port budgets against [get_full_name [lindex [at_mean_arrival scan_clk] end]], mean arrival [format %.1f [mean_clock_arrival scan_clk]] ps"

puts "shift hold before repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end > $reports_dir/4_2_shift_hold_before.rpt

# margin for the change from placement estimates to extracted wires, as in the clock-tree stage
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# port paths
# Placement estimates the long port wires above their extracted values, so this stage reads port paths with
# more hold than sign-off does. On run 16, timed as here, the difference reached 61.4 ps at the scan inputs'
# first flops and 20.2 ps at the reset synchronizers' RESETN pins. Each margin is that difference plus 10 ps,
# rounded up to 5 ps. Each short endpoint gets a delay cell ahead of it, one a round, until it has its margin.
set reset_margin 35
set scan_in_margin 75
set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
set block [ord::get_db_block]
# the endpoints by their database names, which keep the escapes of the bus bits that get_pins reads
set port_pins [lmap pin [get_pins -of_objects [get_cells {u_reset_sync_*}] -filter "lib_pin_name==RESETN"] {
  get_full_name $pin
}]
set reset_count [llength $port_pins]
# the scan inputs' loads, followed through the port buffers to the chains' first flops
proc scan_in_loads {block} {
  set loads {}
  foreach term [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$term getName]]} continue
    set nets [list [$term getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inputs {}
        set outputs {}
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal]} {
            lappend inputs $other
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        # a buffer or inverter is followed to its loads
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          lappend nets [[lindex $outputs 0] getNet]
        } else {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $loads
}
set scan_in_loads [scan_in_loads $block]
lappend port_pins {*}$scan_in_loads
puts "port paths: $reset_count reset synchronizer pins, [llength $scan_in_loads] scan-in endpoints"
if {[llength $scan_in_loads] != 16} {
  utl::error FLW 50 "the scan inputs reach [llength $scan_in_loads] endpoints, not the 16 first flops of the chains"
}
for {set round 1} {$round <= 8} {incr round} {
  # short endpoints by their net, the net as timing's object
  set short {}
  set index 0
  foreach name $port_pins {
    set margin [expr {[incr index] <= $reset_count ? $reset_margin : $scan_in_margin}]
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      dict lappend short [get_nets -of_objects $pin] $name
    }
  }
  if {[dict size $short] == 0} break
  set k 0
  dict for {net names} $short {
    incr k
    set iterm [$block findITerm [lindex $names 0]]
    lassign [$iterm getAvgXY] found x y
    set pins [lmap name $names {get_pins $name}]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_delay_${round}_$k -net_name port_delay_net_${round}_$k
    puts "round $round: delay cell ahead of [llength $pins] pins on [get_full_name $net]"
  }
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "shift hold after repair"
report_worst_slack -min
report_tns -min
write_db $flow_build/4_2_shift_hold.odb
report_checks -path_delay min -group_path_count 3 -format end > $reports_dir/4_2_shift_hold.rpt
report_checks -path_delay min -path_group asynchronous -group_path_count 12 -format end >> $reports_dir/4_2_shift_hold.rpt
report_checks -path_delay min -from [get_ports {scan_in[*]}] -group_path_count 16 -endpoint_path_count 1 -format end >> $reports_dir/4_2_shift_hold.rpt
