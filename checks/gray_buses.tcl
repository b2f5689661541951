source [file dirname [info script]]/timing_setup.tcl

set delay_limit 700.0
set spread_limit 100.0

load_slow_corner
set built [clock_tree_built]
if {$built} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated through the built trees"
} else {
  puts "clocks: ideal, since no clock tree is built"
}
sta::worst_slack -max

# first stages of the synchronizers on the Gray pointers, one bus for each synchronizer
set buses {}
foreach cell [get_cells -hierarchical *gray_sync*stage1_q*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.stage1_q\[(\d+)\]} $name -> bus bit]} {
    stop "unexpected synchronizer name $name"
  }
  dict set buses $bus $bit $cell
}
set widths [lmap bus [dict keys $buses] {dict size [dict get $buses $bus]}]
if {[dict size $buses] != 8 || [lsort -unique $widths] ne "7"} {
  stop "found [dict size $buses] Gray buses of widths $widths, 8 of 7 bits expected"
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no pin $name"
}

# delay from the launching clock pin to D, and arrival against the capturing clock pin
set misses 0
set worst_delay 0.0
set worst_spread 0.0
foreach bus [lsort [dict keys $buses]] {
  if {[regexp {u_wr_gray_sync(\d)$} $bus -> lane]} {
    set label "wr$lane"
  } elseif {[regexp {u_lane_rx(\d)\.u_rd_gray_sync$} $bus -> lane]} {
    set label "rd$lane"
  } else {
    stop "unexpected Gray bus $bus"
  }
  set delays {}
  set relative {}
  set sources {}
  dict for {bit cell} [dict get $buses $bus] {
    set data_pin [pin_of $cell D]
    set ends [find_timing_paths -to $data_pin -path_delay max]
    if {[llength $ends] != 1} {
      stop "[get_full_name $data_pin]: [llength $ends] paths"
    }
    set source [[get_property [lindex $ends 0] startpoint] instance]
    if {![string match *gray_q* [get_full_name $source]]} {
      stop "[get_full_name $data_pin] is launched from [get_full_name $source], not a Gray pointer"
    }
    lappend sources [get_full_name $source]
    set arrival [tcl::mathfunc::max [arrival_ps $data_pin rise max] [arrival_ps $data_pin fall max]]
    set launch 0.0
    set capture 0.0
    if {$built} {
      set launch [arrival_ps [pin_of $source CLK] rise max]
      set capture [arrival_ps [pin_of $cell CLK] rise max]
    }
    lappend delays [expr {$arrival - $launch}]
    lappend relative [expr {$arrival - $capture}]
  }
  set delay_max [tcl::mathfunc::max {*}$delays]
  set delay_min [tcl::mathfunc::min {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$relative] - [tcl::mathfunc::min {*}$relative]}]
  puts "$label: $bus from [regsub {\[\d+\].*$} [lindex $sources 0] {}]"
  puts [format "FIGURE gray_%s_delay_max_ps %.1f" $label $delay_max]
  puts [format "FIGURE gray_%s_delay_min_ps %.1f" $label $delay_min]
  puts [format "FIGURE gray_%s_spread_ps %.1f" $label $spread]
  if {$delay_max > $delay_limit || $spread > $spread_limit} {
    puts "$label misses: delay [format %.1f $delay_max] ps (700 at most), spread [format %.1f $spread] ps (100 at most)"
    incr misses
  }
  set worst_delay [expr {max($worst_delay, $delay_max)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
}
puts [format "FIGURE gray_delay_max_ps %.1f" $worst_delay]
puts [format "FIGURE gray_spread_max_ps %.1f" $worst_spread]
if {$misses} {
  stop "$misses Gray buses miss"
}
puts PASS
