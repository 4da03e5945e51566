# ==============================================================================
# drc_list.tcl : rule markers of a routed database
# ==============================================================================

source flow/settings.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]
read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
set start [clock seconds]
drt::check_drc -output_file $::env(DRC_REPORT)
puts "check_drc: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {$value / $::dbu}]
  }
}

set places [open $::env(PLACES) w]

puts $places "halo $MACRO_HALO"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $places "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$inst getBBox]]"
  }
}

# Supply straps on M8 and M9, without the stacks' pads
set shortest [expr {2.0 * $dbu}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < $shortest} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $places "strap $layer $net [microns $box]"
      }
    }
  }
}

# Masters of the cells that the markers name
set channel [open $::env(DRC_REPORT)]
set names [lsort -unique [regexp -all -inline {inst:\S+} [read $channel]]]
close $channel
foreach word $names {
  set name [string range $word 5 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if {$inst ne "NULL" && $inst ne ""} {
    puts $places "cell $name [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}

close $places
