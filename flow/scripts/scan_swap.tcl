# ==============================================================================
# scan_swap.tcl : replace every flop by its mux-D scan twin
# ==============================================================================

source flow/scripts/load.tcl

set scan_enable [$block findNet $SCAN_ENABLE]
if {$scan_enable eq "NULL"} {
    error "no net $SCAN_ENABLE"
}

# The odb database refuses a master swap between cells of different pin
# counts, so each flop is rebuilt: new cell, same nets, old name.
set swapped 0
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $flop -> drive vt]} {
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set scan   [odb::dbInst_create $block $master scan_swap_$swapped]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match ICG* $name] && ![string match SDFH* $name]} {
        puts "flop without a scan twin: [$inst getName] ([$master getName])"
        incr left
    }
}
puts "scan swap: $swapped flops"
if {$left} {
    error "$left flops have no scan twin"
}

# The starting utilization counts the cells as they stand now, before taps
# and repairs, so their area travels with the database
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
odb::dbDoubleProperty_create $block start_cell_area_um2 [expr {$cell_area / double($dbu * $dbu)}]

write_db $::env(DB_OUT)
