# ==============================================================================
# routing_layers_m8.tcl : one signal net routed up to M8
# ==============================================================================

# A router allowed one layer too many takes a long net up to M8. The first
# net with an M7 segment gets a via from the segment's end up to a 2 um run
# on M8.
set database build/flow/final.odb
read_db $database
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

proc first_m7_point {block} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        set box [$shape getBox]
        return [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  error "no signal net with a segment on M7"
}
lassign [first_m7_point $block] net x y

# The jog is built on a net of its own and then appended to the signal's wire
set jog [odb::dbNet_create $block routing_layers_jog]
set wire [odb::dbWire_create $jog]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 2 * $dbu}] $y
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $jog

write_db $database.new
file rename -force $database.new $database
puts "[$net getName] reaches M8 at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
