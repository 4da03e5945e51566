# ==============================================================================
# hold_area.tcl : hold buffer area against standard-cell area
# ==============================================================================

proc fail {message} {
  puts "FAIL hold_area: $message"
  exit 1
}

set most_share 8.0

set database [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/flow/final.odb"}]
if {![file exists $database]} { fail "no $database" }
read_db $database
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Hold repair names its buffers hold*. Taps, fillers and decaps carry no
# logic and are left out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|[./])hold[0-9_]} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} { fail "no standard cells in $database" }

set share [expr {100.0 * $hold_area / $cell_area}]
set line [format "%d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit under %.0f%%)" \
  $hold_count $hold_area $cell_area $share $most_share]
if {$share >= $most_share} { fail $line }
puts "PASS hold_area: $line"
