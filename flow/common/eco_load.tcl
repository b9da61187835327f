# =============================================================================
# eco_load.tcl : a source variant's routed database with its extraction
# =============================================================================
# Sourced at the top level of the ECO steps (eco.tcl, eco_vt.tcl,
# eco_size.tcl), which set eco_source_stem first. Reads that database of the
# variant VBC_ECO_SOURCE with its SDC, or of the running variant where
# eco_source_own is 1, then the project SDC again with the tree marked as
# built, since the port delays count from the built tree, and the parasitics
# that the source variant's final report extracted, at every corner.

source $::env(SCRIPTS_DIR)/load.tcl

# load_design reads below RESULTS_DIR, and the source variant is its sibling.
set source_dir $::env(VBC_ECO_SOURCE)
if {[info exists eco_source_own] && $eco_source_own} {
  load_design $eco_source_stem.odb $eco_source_stem.sdc
} else {
  set source_rel [file join .. [file tail $source_dir]]
  load_design [file join $source_rel $eco_source_stem.odb] [file join $source_rel $eco_source_stem.sdc]
}

set ::clock_tree_built 1
read_sdc $::env(VBC_SDC_FILE)
set_propagated_clock [all_clocks]

# Nets that a hook or a repair makes have no parasitics until they are
# routed.  Estimates from the placement can't stand beside the extraction in
# one session (EST-0104 in repair_design).
foreach corner [sta::scenes] {
  read_spef -corner $corner [file join $source_dir 6_final.spef]
}

# -----------------------------------------------------------------------------
# Shared figures
# -----------------------------------------------------------------------------

proc eco_inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Worst setup slack, total negative setup slack and worst hold slack in ps
proc eco_timing_figures {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
       [expr {[sta::worst_slack_cmd min] * 1e12}]
}

proc eco_pin_slack {pin_name} {
  get_property [get_pins $pin_name] slack_max
}
