set side $::env(SIDE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# the worst path of each clock through a port, as a time against that clock's edge at the block's pin: the
# latest (setup) or earliest (hold) arrival that the port allows, and the latest or earliest output arrival
proc port_figures {port direction} {
  set rows {}
  set kinds [expr {$direction eq "input" ? {setup max hold min} : {clock_to_output_max max clock_to_output_min min}}]
  foreach {kind delay} $kinds {
    set found {}
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 500 -endpoint_path_count 20]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 500 -endpoint_path_count 20]
    }
    foreach end $ends {
      set points [get_property $end points]
      set slack [get_property $end slack]
      if {$direction eq "input"} {
        set clock [get_property $end endpoint_clock]
        set arrival [get_property [lindex $points 0] arrival]
        set value [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set clock [get_property $end startpoint_clock]
        set value [get_property [lindex $points end] arrival]
      }
      # a bound from a port also ends where case analysis stops the path, with no clock and no check; such
      # ends are counted and left out
      if {$clock eq "" || $clock eq "NULL"} {
        incr ::unclocked_ends
        continue
      }
      if {[get_full_name $port] in $::reset_inputs && [get_property $end startpoint_clock] ne $clock} continue
      set name [get_name $clock]
      set period [get_property $clock period]
      set tighter [expr {$kind eq "clock_to_output_min" ? "min" : "max"}]
      if {$kind eq "setup"} {
        set value [expr {$period - $value}]
      }
      if {![dict exists $found $name] || [tcl::mathfunc::$tighter $value [dict get $found $name]] != [dict get $found $name]} {
        dict set found $name $value
      }
    }
    dict for {name value} $found {
      lappend rows [list [get_full_name $port] $kind $name $value]
    }
  }
  return $rows
}

set unclocked_ends 0

# The SDC bounds the reset inputs by set_max_delay -ignore_clock_latency, which no Liberty arc can carry.
# write_timing_model gives each reset a setup_rising arc on its release edge against every clock that its
# synchronizers use: the latest arrival at a synchronizer's recovery check from an edge at 0 ps, plus the
# recovery time, less that clock's insertion delay at the synchronizer. That is a recovery constraint against
# the clock at the block's pin, so both sides time the resets without the bound, as inputs at 0 ps against
# each clock, and take a clock's figure from the input delay on that clock alone, since a path started on
# another clock meets the crossings' bounds. The hold false path stays, so removal has no arc and no figure.
set reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 hresetn}
proc time_resets_as_clocked {} {
  set ports [get_ports -quiet $::reset_inputs]
  if {[llength $ports] != [llength $::reset_inputs]} {
    error "[llength $ports] of the reset inputs $::reset_inputs found"
  }
  unset_path_exceptions -setup -from $ports
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $ports
  }
}

proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_name $clock] [get_full_name $source]
    }
  }
  return $sources
}

proc all_port_figures {} {
  set sources [clock_sources]
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in [dict values $sources]} continue
    lappend rows {*}[port_figures $port [get_property $port direction]]
  }
  return $rows
}

# the views write their models with set_driving_cell read as a no-op, so both sides do the same; the calls are
# kept, so that the flat side can show what the driver's slew changes
set driving_cells {}
rename set_driving_cell committed_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}

if {$side eq "flat"} {
  source [file dirname [info script]]/../flow/kit_liberty.tcl
  read_kit_corner $platform_dir $corner
  read_db $::env(ODB)
  set ::clock_tree_built 1
  set derates {}
  rename set_timing_derate committed_set_timing_derate
  proc set_timing_derate {args} {
    lappend ::derates $args
    committed_set_timing_derate {*}$args
  }
  read_sdc $::env(SDC)
  time_resets_as_clocked
  read_spef $::env(SPEF)

  set output [open $figures_file w]
  puts $output "# corner $corner"
  set sources [clock_sources]
  dict for {clock source} $sources {
    puts $output [format "clock\t%s\t%s\t%.2f" $clock $source [mean_clock_arrival $clock]]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $output "port\t[get_full_name $port]\t[get_property $port direction]"
  }

  # as sign-off times it, with the SDC's 5% derates
  set rows [all_port_figures]
  foreach row $rows {
    puts $output [format "derated\t%s\t%s\t%s\t%.3f" {*}$row]
  }

  # without the derates, which write_timing_model leaves out of the model's arcs
  unset_timing_derate
  foreach row [all_port_figures] {
    puts $output [format "figure\t%s\t%s\t%s\t%.3f" {*}$row]
  }

  # with the derates and the SDC's driving cells, and the parasitics read again so that the ports' nets are
  # timed anew
  foreach call $derates {
    committed_set_timing_derate {*}$call
  }
  foreach call $driving_cells {
    committed_set_driving_cell {*}$call
  }
  read_spef $::env(SPEF)
  foreach row [all_port_figures] {
    puts $output [format "driven\t%s\t%s\t%s\t%.3f" {*}$row]
  }
  close $output
  puts "flat $corner: [llength $rows] port figures, $unclocked_ends bound ends without a clock left out, [llength $driving_cells] driving-cell calls replayed"
  exit 0
}

# model: the corner's Liberty as one cell, instantiated in a wrapper with the block's ports
set directions {}
set flat {}
set derated {}
set driven {}
set clock_ports {}
set input [open $figures_file]
while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    clock { dict set clock_ports [lindex $fields 2] [lindex $fields 1] }
    port { dict set directions [lindex $fields 1] [lindex $fields 2] }
    figure { dict set flat [lrange $fields 1 3] [lindex $fields 4] }
    derated { dict set derated [lrange $fields 1 3] [lindex $fields 4] }
    driven { dict set driven [lrange $fields 1 3] [lindex $fields 4] }
  }
}
close $input
if {![dict size $flat] || ![dict size $directions]} {
  error "$figures_file holds no port figures"
}

set buses {}
set bus_directions {}
dict for {port direction} $directions {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
  } else {
    set base $port
    dict set buses $base {}
  }
  dict set bus_directions $base $direction
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [dict get $bus_directions $base]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set wrapper $::env(WORK)/renfrew_eq_model_$corner.v
set output [open $wrapper w]
puts $output "module renfrew_eq_model ([join [dict keys $buses] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  renfrew_eq block ([join $connections {, }]);"
puts $output "endmodule"
close $output

# the model for setup and the early copy, with the earliest clock-to-output, for hold
read_liberty -max $::env(LIB)
read_liberty -min $::env(EARLY)
read_verilog $wrapper
link_design renfrew_eq_model
set model [get_lib_cells renfrew_eq_$corner/renfrew_eq]
if {[llength $model] != 1} {
  error "$::env(LIB) holds no cell renfrew_eq in a library renfrew_eq_$corner"
}

# write_timing_model sets the derates aside, so the model is timed without them, as the flat figures it meets
rename set_timing_derate committed_set_timing_derate
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
time_resets_as_clocked

set misses 0
proc miss {text} {
  global misses
  puts $text
  incr misses
}

# ports, directions and clocks of the Liberty cell
# The bus reset drives hreadyout through logic, a path that the constraints set false and the flat
# analysis therefore leaves out; the model must carry it as its one combinational arc from hresetn.
set related {}
set reset_arc 0
foreach arc_set [$model timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} continue
  set from [[$arc_set from] name]
  set to [[$arc_set to] name]
  if {$from eq "hresetn" && $to eq "hreadyout" && [$arc_set role] eq "combinational"} {
    set reset_arc 1
    continue
  }
  dict set related [expr {$from in [dict values $clock_ports] ? $to : $from}] $from 1
}
set model_ports 0
dict for {port direction} $directions {
  set pin [get_lib_pins -quiet renfrew_eq_$corner/renfrew_eq/$port]
  if {$pin eq ""} {
    miss "$port: not in the model"
    continue
  }
  incr model_ports
  if {[get_property $pin direction] ne $direction} {
    miss "$port: [get_property $pin direction] in the model, $direction in the database"
  }
  set clock [expr {$port in [dict values $clock_ports]}]
  if {[get_property $pin is_clock] != $clock} {
    miss "$port: marked [expr {$clock ? {as no clock} : {as a clock}}] in the model"
  }
  if {$clock} continue
  set want {}
  dict for {key value} $flat {
    if {[lindex $key 0] eq $port} {
      dict set want [dict get $clock_ports [lindex $key 2]] 1
    }
  }
  set have [expr {[dict exists $related $port] ? [dict get $related $port] : {}}]
  if {[lsort [dict keys $have]] ne [lsort [dict keys $want]]} {
    miss "$port: related to [lsort [dict keys $have]] in the model, timed against [lsort [dict keys $want]] flat"
  }
}

if {!$reset_arc} {
  miss "hreadyout: no combinational arc from hresetn in the model"
}

# figures against the flat analysis: 2% of the flat figure or 5 ps, whichever is larger
set worst {}
set compared 0
set reset_compared 0
set model_rows {}
foreach row [all_port_figures] {
  dict set model_rows [lrange $row 0 2] [lindex $row 3]
}
dict for {key value} $flat {
  lassign $key port kind clock
  if {![dict exists $model_rows $key]} {
    miss "$port: no $kind figure against $clock in the model (flat [format %.1f $value] ps)"
    continue
  }
  set difference [expr {[dict get $model_rows $key] - $value}]
  set limit [expr {max(5.0, 0.02 * abs($value))}]
  incr compared
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $clock $value]
  }
  if {$port in $reset_inputs} {
    incr reset_compared
    if {![info exists worst_reset] || abs($difference) > abs([lindex $worst_reset 0])} {
      set worst_reset [list $difference $port $clock $value]
    }
  }
  if {abs($difference) > $limit} {
    miss [format "%s: %s against %s %.1f ps in the model, %.1f ps flat (%+.1f, limit %.1f)" \
      $port $kind $clock [dict get $model_rows $key] $value $difference $limit]
  }
}
dict for {key value} $model_rows {
  if {![dict exists $flat $key]} {
    miss "[lindex $key 0]: a [lindex $key 1] figure against [lindex $key 2] in the model only"
  }
}

# what the model leaves out, against the flat figures: the derates, and the driver's slew inside the block,
# which a scalar constraint can't follow
proc largest {changed reference kinds} {
  set largest {0.0 none}
  dict for {key value} $changed {
    if {[dict exists $reference $key] && [lindex $key 1] in $kinds} {
      set difference [expr {$value - [dict get $reference $key]}]
      if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "[lindex $key 0] [lindex $key 1]"]
      }
    }
  }
  return $largest
}
foreach kind {setup hold clock_to_output_max clock_to_output_min} {
  lassign [largest $derated $flat $kind] difference where
  puts [format "derates move the flat %s figures by up to %+.1f ps (%s)" $kind $difference $where]
  puts [format "FIGURE model_%s_%s_derate_ps %.2f" $corner $kind $difference]
}
lassign [largest $driven $derated {setup hold}] difference where
puts [format "the driving cell's slew moves the flat input figures by up to %+.1f ps (%s)" $difference $where]
puts [format "FIGURE model_%s_driver_slew_ps %.2f" $corner $difference]

puts "model $corner: $model_ports of [dict size $directions] ports, $compared figures compared, $unclocked_ends bound ends without a clock left out"
foreach kind {setup hold clock_to_output_max clock_to_output_min} {
  if {![dict exists $worst $kind]} {
    miss "no $kind figure compared"
    continue
  }
  lassign [dict get $worst $kind] difference port clock value
  puts [format "worst %s difference %+.2f ps at %s against %s (flat %.1f ps)" $kind $difference $port $clock $value]
  puts [format "FIGURE model_%s_%s_worst_difference_ps %.2f" $corner $kind $difference]
}
if {$reset_compared} {
  lassign $worst_reset difference port clock value
  puts [format "worst difference of the %d reset figures %+.2f ps at %s against %s (flat %.1f ps)" $reset_compared $difference $port $clock $value]
  puts [format "FIGURE model_%s_reset_setup_worst_difference_ps %.2f" $corner $difference]
} else {
  miss "no reset figure compared"
}
puts "FIGURE model_${corner}_figures_compared $compared"
puts "FIGURE model_${corner}_misses $misses"
puts [expr {$misses ? "FAIL" : "PASS"}]
