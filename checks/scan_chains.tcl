set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set work $::env(WORK)
if {![file isfile $odb_file]} {
  puts "no database '$odb_file'"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_targets {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB\d|INV)} $master -> kind] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_targets $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# each chain from its scan_in to its scan_out
set table [open $work/chains.vh w]
set misses 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set problem ""

  # scan_in changes a quarter period after the rising edge, and scan_out is sampled three quarters after it.
  # Arrival counts quarter periods, with 0.1 for the flop's clock-to-output.
  set arrival 1.0
  while {1} {
    set targets [scan_targets $net $inversions]
    if {[llength $targets] != 1} {
      set problem "[llength $targets] scan loads after $flops flops"
      break
    }
    lassign [lindex $targets 0] kind object inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "ends on $object"
      }
      break
    }
    set master [[$object getMaster] getName]
    if {[string match SDFL* $master]} {
      set arrival [expr {4 * floor(($arrival - 2) / 4) + 6.1}]
    } else {
      set arrival [expr {4 * floor($arrival / 4) + 4.1}]
    }
    incr flops
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL" || $flops > 100000} {
      set problem "open after [$object getName]"
      break
    }
  }
  set latency [expr {int(ceil(($arrival - 3) / 4))}]
  puts "chain $chain: $flops flops, $inversions inversions, $latency cycles $problem"
  if {$problem ne ""} {
    incr misses
  }
  puts $table "latency\[$chain\] = $latency; parity\[$chain\] = [expr {$inversions % 2}]; flops\[$chain\] = $flops;"
}
close $table

write_verilog $work/netlist.v
exit [expr {$misses > 0}]
