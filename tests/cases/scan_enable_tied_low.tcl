# the tenth flop of chain 3 gets its scan enable from a tie-low cell, so it captures D while the chain shifts
read_db $::env(ODB)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set found [next_flop [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm {scan_in[3]}] getNet]
for {set i 0} {$i < 10} {incr i} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_fault_tie]
set low [odb::dbNet_create $block scan_enable_fault]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"
write_db $::env(OUT)
