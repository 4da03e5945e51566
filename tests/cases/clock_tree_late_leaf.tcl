# ==============================================================================
# clock_tree_late_leaf.tcl : one register clocked through a delay cell
# ==============================================================================

# A register's clock pin moves onto a leaf of its own that hangs from its old
# leaf through a delay cell, as a useful-skew edit with the wrong cell would
# leave it. The register is the first that the arr_ready flop's leaf does
# not clock.
set database build/flow/final.odb
read_db $database
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && ![string match clock_arr_ready* [[[$inst findITerm CLK] getNet] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "no register in $database"
  exit 1
}

set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set clock [$register findITerm CLK]
set net   [$clock getNet]
set old   [$net getName]
set cell  [odb::dbInst_create $block $delay clock_late]
set late  [odb::dbNet_create $block clock_late]
$late setSigType CLOCK
$clock disconnect
$clock connect $late
[$cell findITerm A] connect $net
[$cell findITerm Y] connect $late
$cell setLocation {*}[$register getLocation]
$cell setPlacementStatus PLACED

write_db $database.new
file rename -force $database.new $database
puts "[$register getName]/CLK hangs from $old through [$delay getName]"
