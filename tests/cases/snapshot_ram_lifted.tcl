# snapshot RAM 0 lifted 20 um off the south edge, out of its place in the snapshot column
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_tap_update.u_snapshot_ram0*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 20 * $dbu}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 20 um north"
    incr moved
  }
}
if {$moved != 1} {
  error "snapshot RAM 0 not found"
}
write_db $::env(OUT)
