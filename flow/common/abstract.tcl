# ==============================================================================
# abstract.tcl : timing view of one corner and the abstract LEF
# ==============================================================================
# The flow's own abstract step reads the SDC that the source stage wrote, in
# which the clock port keeps its driving cell. write_timing_model would count
# that driver into every arc, so the view is written here from the project's
# SDC read with VBC_ABSTRACT set, on the built tree. Only one corner is
# loaded, so that the fast view keeps its own clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

set ::clock_tree_built 1
read_sdc $::env(VBC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The model carries the source latency unless it is zero.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The level above balances its own registers to the clock pin plus this
# mean, the rise arrival at the registers midway between early and late.
if { $corner eq "slow" } {
  set registers [all_registers -edge_triggered -clock_pins]
  set total 0.0
  foreach pin $registers {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 } {
      error "abstract: no clock arrival at [get_full_name $pin]"
    }
    set total [expr { $total + ($early + $late) / 2.0 }]
  }
  set insertion [expr { $total / [llength $registers] }]
  set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion.txt w]
  puts $file [format "%.1f" $insertion]
  close $file
  puts [format "Clock insertion %.1f ps, mean of %d registers" $insertion [llength $registers]]
}
