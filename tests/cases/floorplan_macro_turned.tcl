# ==============================================================================
# floorplan_macro_turned.tcl : one entry store turned away from its channel
# ==============================================================================

# The third column stands MY, so that its pins face the channel east of it.
# Turned R0 on the same footprint, its pins face the first pair's channel.
set database build/flow/place.odb
read_db $database

set macro [[ord::get_db_block] findInst {u_prq.g_bank[2].u_bank.u_entry_ram.u_macro}]
if {$macro eq "NULL"} {
  puts "no entry store of PRQ bank 2 in $database"
  exit 1
}
set box [$macro getBBox]
set west  [$box xMin]
set south [$box yMin]

$macro setPlacementStatus PLACED
$macro setOrient R0
set box [$macro getBBox]
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $west - [$box xMin]}] [expr {$y + $south - [$box yMin]}]
$macro setPlacementStatus FIRM

write_db $database.new
file rename -force $database.new $database
puts "[$macro getName] turned to [$macro getOrient] at $west $south"
