# =============================================================================
# eco_load.tcl : a source variant's routed database with its extraction
# =============================================================================
# Sourced at the top level of the ECO steps (eco.tcl, eco_vt.tcl), which set
# eco_source_stem first. Reads that database of the variant VBC_ECO_SOURCE
# with its SDC, then the project SDC again with the tree marked as built,
# since the port delays count from the built tree, and the parasitics that
# the source variant's final report extracted, at every corner.

source $::env(SCRIPTS_DIR)/load.tcl

# load_design reads below RESULTS_DIR, and the source variant is its sibling.
set source_dir $::env(VBC_ECO_SOURCE)
set source_rel [file join .. [file tail $source_dir]]
load_design [file join $source_rel $eco_source_stem.odb] [file join $source_rel $eco_source_stem.sdc]

set ::clock_tree_built 1
read_sdc $::env(VBC_SDC_FILE)
set_propagated_clock [all_clocks]

# Nets that a hook or a repair makes have no parasitics until they are
# routed.  Estimates from the placement can't stand beside the extraction in
# one session (EST-0104 in repair_design).
foreach corner [sta::scenes] {
  read_spef -corner $corner [file join $source_dir 6_final.spef]
}
