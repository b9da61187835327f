# ==============================================================================
# eco_skew.tcl : useful skew in an ECO round
# ==============================================================================

# The round's delay buffers continue the numbering of those already in the
# database, since useful_skew.tcl names them skew_delay_N in every session.
set ::clock_delay_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^skew_delay_([0-9]+)$} [$inst getName] -> number]} {
    set ::clock_delay_count [expr {max($::clock_delay_count, $number)}]
  }
}
source $::env(VBC_USEFUL_SKEW_TCL)
