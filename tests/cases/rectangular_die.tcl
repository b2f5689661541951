# the L-shaped die replaced by its bounding rectangle
read_db $::env(ODB)
set block [ord::get_db_block]
$block setDieArea [$block getDieArea]
write_db $::env(OUT)
