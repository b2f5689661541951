# Hold slack in shift at FF of the port paths that the shift-hold stage repairs (the reset synchronizers'
# RESETN pins and the scan inputs' first flops), as the stage reads them or as sign-off's parasitics give them,
# for the comparison behind the stage's margins. Run by openroad from the project's root:
#   FLOW_BUILD=build/flow SDC_SHIFT=constraints/renfrew_eq_shift.sdc SHIFT_VIEW=stage openroad -exit scripts/shift_hold_margins.tcl
#   ... SHIFT_VIEW=final SHIFT_SPEF=build/signoff/renfrew_eq/parasitics/FF.spef ...
# Each line is "slack CLASS PIN PS"; the stage view reads 4_2_shift_hold.odb with the stage's estimate, the final
# view 6_final.odb with the SPEF.
source flow/load.tcl
source flow/corners.tcl
source flow/report.tcl

set view $::env(SHIFT_VIEW)
read_corner_libraries fast
if {$view eq "stage"} {
  read_db $flow_build/4_2_shift_hold.odb
} elseif {$view eq "final"} {
  read_db $flow_build/6_final.odb
} else {
  utl::error FLW 60 "SHIFT_VIEW is $view, not stage or final"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform_dir/setRC.tcl

# parasitics first, then the constraints again, so that the port budgets count from the tree's arrival
if {$view eq "stage"} {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
} else {
  read_spef -corner fast $::env(SHIFT_SPEF)
}
read_sdc $::env(SDC_SHIFT)
if {$view eq "stage"} {
  estimate_parasitics -placement
}
puts "port budgets against [get_full_name [lindex [at_mean_arrival scan_clk] end]]"

set block [ord::get_db_block]
set reset_pins [get_pins -of_objects [get_cells {u_reset_sync_*}] -filter "lib_pin_name==RESETN"]

# the chains' first flops, through the port buffers and delay cells
set scan_pins {}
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
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      } else {
        lappend scan_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
if {[llength $reset_pins] != 48 || [llength $scan_pins] != 16} {
  utl::error FLW 61 "[llength $reset_pins] RESETN pins and [llength $scan_pins] first flops, not 48 and 16"
}

foreach {class pins} [list reset $reset_pins scan_in $scan_pins] {
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} {
      utl::error FLW 62 "[get_full_name $pin] has no hold check"
    }
    puts [format "slack %s %s %.2f" $class [get_full_name $pin] $slack]
  }
}
