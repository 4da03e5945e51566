# ==============================================================================
# floorplan.tcl : outline, bank columns, keep-outs and pins
# ==============================================================================

source flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl

lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
lassign $DIE_AREA  die_x0  die_y0  die_x1  die_y1

# ------------------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------------------
# Each bank is an entry store with its bucket table stacked above it. Both
# have their pins on the west edge in R0, so the columns stand in mirrored
# pairs, MY then R0, and each pair's pins face the channel between them.
set entries {}
set buckets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $MACRO_ENTRY} {
        lappend entries [$inst getName]
    } elseif {$master eq $MACRO_BUCKET} {
        lappend buckets [$inst getName]
    }
}
if {[llength $entries] != 8 || [llength $buckets] != 8} {
    error "expected 8 entry stores and 8 bucket tables, found [llength $entries] and [llength $buckets]"
}

# Pair the macros by the path of their bank, and order the banks by queue
proc bank_path {name} {
    return [join [lrange [split $name .] 0 end-2] .]
}
proc bank_rank {name} {
    set rank 0
    foreach pattern $::BANK_ORDER {
        if {[string match -nocase $pattern $name]} {
            return [format "%d %s" $rank $name]
        }
        incr rank
    }
    return [format "%d %s" $rank $name]
}
set columns [lsort -command {apply {{a b} {
    string compare [bank_rank $a] [bank_rank $b]
}}} $entries]

set entry_master  [[ord::get_db] findMaster $MACRO_ENTRY]
set bucket_master [[ord::get_db] findMaster $MACRO_BUCKET]
set entry_width   [expr {[$entry_master getWidth] / double($dbu)}]
set entry_height  [expr {[$entry_master getHeight] / double($dbu)}]
set bucket_width  [expr {[$bucket_master getWidth] / double($dbu)}]

# The field stands on a corridor, so that each channel opens at both ends
# and the read data can leave the entry stores southward. The corridor and
# the bucket table's place above the entry store are whole steps of 2.16 um
# (eight rows, 45 M4 tracks), which keeps every macro pin on the M4 track
# grid.
set macro_step 2.16
set entry_y    [expr {$core_y0 + round($FIELD_CORRIDOR / $macro_step) * $macro_step}]
set bucket_y   [expr {$entry_y + ceil($entry_height / $macro_step) * $macro_step}]

set field_width [expr {8 * $entry_width + 4 * $MACRO_CHANNEL}]
set field_x     [expr {$core_x1 - $field_width}]
set site_width  0.054

# Neighbouring pairs stand back to back. A pair that the rounding to sites
# leaves closer than MACRO_PAIR_GAP to its west neighbour moves east to the
# next site that keeps the gap.
set pair_east ""
foreach entry $columns index {0 1 2 3 4 5 6 7} {
    set pair     [expr {$index / 2}]
    set column_x [expr {$field_x + $pair * (2 * $entry_width + $MACRO_CHANNEL)}]
    if {$index % 2} {
        set column_x [expr {$column_x + $entry_width + $MACRO_CHANNEL}]
    }
    set column_x [expr {round($column_x / $site_width) * $site_width}]
    if {$index % 2 == 0 && $pair_east ne ""} {
        set least    [expr {ceil(($pair_east + $MACRO_PAIR_GAP) / $site_width - 1e-6) * $site_width}]
        set column_x [expr {max($column_x, $least)}]
    }
    if {$index % 2} {
        set orient    R0
        set bucket_x  $column_x
        set pair_east [expr {$column_x + $entry_width}]
    } else {
        set orient   MY
        set bucket_x [expr {$column_x + $entry_width - $bucket_width}]
    }

    set bucket ""
    foreach candidate $buckets {
        if {[bank_path $candidate] eq [bank_path $entry]} {
            set bucket $candidate
        }
    }
    if {$bucket eq ""} {
        error "no bucket table beside $entry"
    }

    place_macro -macro_name $entry  -location [list $column_x $entry_y]  -orientation $orient -exact
    place_macro -macro_name $bucket -location [list $bucket_x $bucket_y] -orientation $orient -exact
    puts [format "bank column %d %-4s %s" $index $orient [bank_path $entry]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set halo [expr {round($MACRO_HALO * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port stands where the pin table puts it, whatever the netlist, so
# that the chip's top level keeps its routes. The table holds the pins of
# release 1.2: arrival pins west, post pins north, result pins east beside
# the band, and the clock pin south where the west logic meets the bank field.
set pin_rows [dict create]
set channel  [open $PIN_TABLE]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line port layer x y width height
    dict set pin_rows $port [list $layer $x $y $width $height]
}
close $channel

set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set missing [lmap port $ports {expr {[dict exists $pin_rows $port] ? [continue] : $port}}]
set unknown [lmap port [dict keys $pin_rows] {expr {$port in $ports ? [continue] : $port}}]
if {[llength $missing] || [llength $unknown]} {
    error "pin table $PIN_TABLE: no row for [llength $missing] ports {[lrange $missing 0 4]},\
           [llength $unknown] rows for no port {[lrange $unknown 0 4]}"
}

dict for {port row} $pin_rows {
    lassign $row layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "pins: [dict size $pin_rows] ports from $PIN_TABLE"

write_db $::env(DB_OUT)
