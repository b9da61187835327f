# =============================================================================
# eco_route.tcl : detailed routing, fill and write after an ECO
# =============================================================================
# Runs after eco.tcl in the same flow variant, in a session of its own, on
# the repaired and globally routed database that eco.tcl wrote.  Every
# signal net is routed along its global route, a net left without a route
# is listed, and the filled result is the variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps continue.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_1_fill.sdc
if {![grt::have_routes]} {
  utl::error FLW 950 "ECO: the repaired database has no global routes."
}
set block [ord::get_db_block]

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
set stream [open $::env(REPORTS_DIR)/6_eco_unrouted.rpt w]
puts $stream [join $unrouted "\n"]
close $stream
if {[llength $unrouted]} {
  utl::warn FLW 953 "ECO: [llength $unrouted] nets without a route, [lindex $unrouted 0] first."
}

# -----------------------------------------------------------------------------
# Fill and write
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
