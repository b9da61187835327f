# =============================================================================
# net_names.tcl : clock nets renamed apart from their buffers
# =============================================================================
# The top's clock scripts up to commit 8b4ef9c named each placed buffer's
# output net after the buffer, so the written netlist declared a wire and a
# cell of one name, which Yosys refuses.  On a database built by them, every
# net that shares a cell's name is renamed, and the netlist written again.
# Nothing is moved or rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename "${name}_out"
    incr renamed
  }
}
utl::info FLW 971 "Net names: $renamed nets renamed."

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
