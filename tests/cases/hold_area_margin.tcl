# ==============================================================================
# hold_area_margin.tcl : hold buffers ahead of most register inputs
# ==============================================================================

# Hold repair with a margin far too large puts a buffer ahead of the D pin
# of nearly every register. Buffers are added from the first register on
# until hold buffers are 9% of the standard-cell area.
set database build/flow/final.odb
read_db $database
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

set hold_area 0.0
set logic_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
      || [string match DECAP* $name]} continue
  if {[regexp {(^|[./])hold[0-9_]} [$inst getName]]} {
    set hold_area [expr {$hold_area + [area $master]}]
  } else {
    set logic_area [expr {$logic_area + [area $master]}]
  }
  if {[string match SDFH* $name]} {
    lappend registers $inst
  }
}

set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach register $registers {
  if {$hold_area >= 0.09 * ($hold_area + $logic_area)} break
  set data [$register findITerm D]
  set net  [$data getNet]
  if {$net eq "NULL"} continue

  set name    hold_margin_$added
  set cell    [odb::dbInst_create $block $buffer $name]
  set delayed [odb::dbNet_create $block $name]
  $data disconnect
  $data connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED

  set hold_area [expr {$hold_area + [area $buffer]}]
  incr added
}

write_db $database.new
file rename -force $database.new $database
puts [format "%d hold buffers added, hold buffers %.2f%% of the standard-cell area" $added \
  [expr {100 * $hold_area / ($hold_area + $logic_area)}]]
