# ==============================================================================
# vt_share_swap.tcl : LVT cells swapped to SLVT past the share
# ==============================================================================

# A repair allowed to swap threshold voltage freely turns LVT cells into
# their SLVT twins. Cells are swapped from the first one on until SLVT
# cells are 26% of the count.
set database build/flow/final.odb
read_db $database
set block [ord::get_db_block]

set counted 0
set fast    0
set lvt     {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr fast
  } elseif {[string match *_ASAP7_75t_L $name]} {
    lappend lvt $inst
  }
}

set swapped 0
foreach inst $lvt {
  if {$fast >= 0.26 * $counted} break
  set name [regsub {_L$} [[$inst getMaster] getName] _SL]
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr fast
  incr swapped
}

write_db $database.new
file rename -force $database.new $database
puts [format "%d cells swapped to SLVT, %d of %d cells SLVT" $swapped $fast $counted]
