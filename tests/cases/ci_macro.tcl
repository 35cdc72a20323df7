source flow/views.tcl
read_db $::env(IN)

# the descriptor store is pushed half its height past the core's south edge
set block [ord::get_db_block]
set store [$block findInst u_body.u_store.u_macro]
set core [$block getCoreArea]
$store setPlacementStatus PLACED
$store setLocation [[$store getBBox] xMin] [expr {[$core yMin] - [[$store getMaster] getHeight] / 2}]
$store setPlacementStatus LOCKED
write_db $::env(OUT)
