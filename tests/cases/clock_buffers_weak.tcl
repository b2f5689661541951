# every buffer of the clock trees swapped to the weakest RVT buffer
read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set nets {}
foreach port {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      incr swapped [$inst swapMaster $weak]
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
if {$swapped == 0} {
  error "no clock tree buffers"
}
puts "swapped $swapped clock buffers to BUFx2_ASAP7_75t_R"
write_db $::env(OUT)
