# ==============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ==============================================================================
# The port delays count from the mean register clock arrival, which exists
# only once the tree is built, so the SDC is read again here.  SDC_FILE is
# cleared by the flow at this stage and the path comes in VBC_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(VBC_SDC_FILE)
estimate_parasitics -placement

# The platform bars every *xp* cell, the hold buffers among them. One HB cell
# replaces two or three plain buffers on a short path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# One setup repair stalled on the tile at -151 ps for 5,000 moves and ended
# at -112 ps, and a second call from its result reached -48.5 ps in a trial
# (tile-cts-6a). Setup is therefore repaired twice, and a level's useful
# skew (VBC_USEFUL_SKEW_TCL) goes in between, once the slacks are those of
# the repaired paths.
repair_timing_helper -setup
if {[env_var_exists_and_non_empty VBC_USEFUL_SKEW_TCL]} {
  source $::env(VBC_USEFUL_SKEW_TCL)
  estimate_parasitics -placement
}
repair_timing_helper -setup

# Nets that a level's hook lists in ::post_cts_hold_nets stay as they are
# through hold repair only.  Held through setup repair as well, one stopped
# repair_timing on a load move off such a net (ODB-0372 on the top's
# u_merge.g_fifo[0].u_fifo.head_valid, top-cts-15a).
if {[info exists ::post_cts_hold_nets] && [llength $::post_cts_hold_nets]} {
  set_dont_touch $::post_cts_hold_nets
  repair_timing_helper -hold
  unset_dont_touch $::post_cts_hold_nets
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
