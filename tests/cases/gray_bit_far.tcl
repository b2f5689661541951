# one bit of lane 2's write pointer moved to the far corner of the die, away from its synchronizer
read_db $::env(ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_rx2\.wr_gray_q\\?\[3\\?\]} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no flop of u_lane_rx2.wr_gray_q[3]"
}
set core [$block getCoreArea]
$moved setLocation [expr {[$core xMax] - 2000}] [expr {[$core yMax] - 2000}]
puts "moved [$moved getName]"
write_db $::env(OUT)
