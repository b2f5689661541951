set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

proc stop {text} {
  puts $text
  puts FAIL
  exit 1
}

# slow corner with every threshold voltage and the macros' typical view
proc load_slow_corner {} {
  global platform_dir root
  set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
  if {![file isfile $odb_file]} {
    stop "no database '$odb_file'"
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
      read_liberty $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $odb_file

  # parasitics: sign-off's extraction of this layout, else a fresh one of the routed wires, else a placement estimate
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne "" && [file isfile $spef] && [file mtime $spef] >= [file mtime $odb_file]} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set parasitics "read from $spef"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted here from the routed wires, without via resistance"
  } else {
    source $platform_dir/setRC.tcl
    set parasitics "estimated from placement (an estimate: the database is not routed)"
  }

  # the port budgets that the tree moves play no part in these figures
  read_sdc $root/constraints/renfrew_eq_func.sdc
  # the estimate leaves out the clock nets of an ideal clock
  if {[string match estimated* $parasitics]} {
    if {[clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
  }
  puts "parasitics: $parasitics"
}

# a net of the clock network with more loads than a tree's leaf cluster means the tree is not built
proc largest_clock_net {} {
  set largest 0
  set name ""
  foreach net [sta::find_all_clk_nets] {
    set loads [llength [$net getITerms]]
    if {$loads > $largest} {
      set largest $loads
      set name [$net getName]
    }
  }
  return [list $largest $name]
}

proc clock_tree_built {} {
  return [expr {[lindex [largest_clock_net] 0] <= 64}]
}

# worst arrival of a rise or fall at a pin, in ps
proc arrival_ps {pin rise_fall min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise_fall $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}
