# ==============================================================================
# vt_share.tcl : share of SLVT cells
# ==============================================================================

proc fail {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

set most_share 25.0

set database [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/flow/final.odb"}]
if {![file exists $database]} { fail "no $database" }
read_db $database

# Cells count by the suffix of their library cell name. Taps, fillers and
# decaps are left out, and a cell of no known flavor fails the check.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} { fail "cell $name has no known threshold voltage" }
  dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} { fail "no standard cells in $database" }

set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "SLVT %d, LVT %d, RVT %d of %d cells, SLVT share %.2f%% (limit %.0f%%)" \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $share $most_share]
if {$share > $most_share} { fail $line }
puts "PASS vt_share: $line"
