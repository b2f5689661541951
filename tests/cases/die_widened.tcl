# the die one site wider than the frozen outline, its east edge moved out by 54 nm
read_db $::env(ODB)
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set east [[$block getDieArea] xMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] == $east} {
    $point setX [expr {$east + 54}]
  }
}
$block setDieArea [odb::new_Polygon $points]
write_db $::env(OUT)
