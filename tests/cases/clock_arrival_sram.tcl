# ==============================================================================
# clock_arrival_sram.tcl : one SRAM clock pin left off the tree
# ==============================================================================

# The SRAM clock pins come off before the tree is built and are hung on
# leaves of their own after it. Here the last bucket table is left off, as
# if its leaf had never been made.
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
