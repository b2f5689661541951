source [file dirname [info script]]/timing_setup.tcl

set insertion_limit 350.0
set skew_limit {clk_core 80.0}

load_slow_corner
lassign [largest_clock_net] fanout net
puts "FIGURE clock_net_fanout_max $fanout"
if {![clock_tree_built]} {
  stop "no clock tree is built: clock net $net drives $fanout pins"
}

# tree figures are nominal delays at the slow corner, without the OCV derates
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack -max

# macro clock pins by name, since a write clock launches nothing and the timer leaves it out of the registers
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        dict set macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0
      }
    }
  }
}

# register and macro clock pins, without the clock gates that pass the clock on
set misses 0
foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set macros 0
  dict for {pin seen} $macro_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins $pin 1
      incr macros
    }
  }
  if {[dict size $sinks] == 0} {
    stop "$clock reaches no register"
  }
  set arrivals {}
  dict for {name pin} $sinks {
    set arrival [arrival_ps $pin rise max]
    if {$arrival eq ""} {
      stop "$name has no arrival of $clock"
    }
    lappend arrivals [list $arrival $name]
  }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted end] latest latest_pin
  lassign [lindex $sorted 0] earliest earliest_pin
  set skew [expr {$latest - $earliest}]
  puts "$clock: [llength $arrivals] sinks with $macros macro clock pins, earliest $earliest_pin, latest $latest_pin"
  puts [format "FIGURE clock_%s_insertion_ps %.1f" $clock $latest]
  puts [format "FIGURE clock_%s_insertion_min_ps %.1f" $clock $earliest]
  puts [format "FIGURE clock_%s_skew_ps %.1f" $clock $skew]
  if {$latest > $insertion_limit} {
    puts [format "%s misses: insertion %.1f ps, %.0f at most" $clock $latest $insertion_limit]
    incr misses
  }
  if {[dict exists $skew_limit $clock] && $skew > [dict get $skew_limit $clock]} {
    puts [format "%s misses: skew %.1f ps, %.0f at most" $clock $skew [dict get $skew_limit $clock]]
    incr misses
  }
}

set unclocked [lmap pin [dict keys [dict filter $macro_pins value 0]] {get_full_name $pin}]
puts "FIGURE clock_macro_pins [dict size $macro_pins]"
if {[dict size $macro_pins] == 0 || [llength $unclocked]} {
  stop "macro clock pins on no tree: $unclocked"
}
if {$misses} {
  stop "$misses clock tree figures miss"
}
puts PASS
