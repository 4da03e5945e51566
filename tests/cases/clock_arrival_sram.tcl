# ==============================================================================
# clock_arrival_sram.tcl : one SRAM clock pin left off the tree
# ==============================================================================

# Each SRAM clock pin hangs on the output of its own clock gate, which the
# tree hangs on a leaf of its own. Here the last bucket table's pin is taken
# off its gate, as if it had lost its clock.
set database build/flow/final.odb
read_db $database

set macro [[ord::get_db_block] findInst {u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro}]
if {$macro eq "NULL"} {
  puts "no bucket table of UMQ bank 3 in $database"
  exit 1
}
set clock [$macro findITerm clk]
set leaf  [$clock getNet]
$clock disconnect

write_db $database.new
file rename -force $database.new $database
puts "[$macro getName]/clk taken off [$leaf getName]"
