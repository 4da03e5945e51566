# ==============================================================================
# floorplan_pin_moved.tcl : one post pin moved along the north edge
# ==============================================================================

# The pin keeps its edge and layer, so only its row of the pin table can
# tell that it moved.
set database build/flow/place.odb
read_db $database

set bterm [[ord::get_db_block] findBTerm {post_data[0]}]
if {$bterm eq "NULL"} {
  puts "no port post_data\[0\] in $database"
  exit 1
}
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$layer getPitchX]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
$pin setPlacementStatus FIRM

write_db $database.new
file rename -force $database.new $database
puts "[$bterm getName] moved [expr {$shift / double([[ord::get_db_block] getDbUnitsPerMicron])}] um east on [$layer getName]"
