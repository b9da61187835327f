# =============================================================================
# eco.tcl : repair on a routed level against its own extraction
# =============================================================================
# Runs in the flow variant eco and reads the routed and filled database of
# the base variant (VBC_ECO_SOURCE), with the parasitics that the base
# variant's final report extracted.  A level may name hooks that edit the
# power grid's vias (VBC_ECO_GRID_TCL) and the clock tree (VBC_ECO_CLOCK_TCL)
# first.  Slew, setup and hold are then
# repaired, only new, resized and moved cells are placed again, every
# signal net is routed again, and the result is the variant's 6_1_fill.odb,
# from which the flow's final report and GDS steps continue.

set eco_source_stem 6_1_fill
source [file join [file dirname [info script]] eco_load.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# The constraints are written before any estimated load below joins them.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# -----------------------------------------------------------------------------
# Wire estimate for new nets
# -----------------------------------------------------------------------------

# A net that the hooks or the repairs make has no extraction, and OpenSTA
# then counts no wire on it (EST-0027).  On top-eco-3 slew repair hung a
# 31 fF net on a BUFx2 repeater that timing repair therefore never saw:
# -28.2 ps in the session, -151.2 ps once extracted.  Each net that was not
# there at load gets a wire capacitance from its pins' bounding box, at the
# platform's signal wire capacitance, with a detour allowance, so that the
# repairs after it see the load.  Resistance is not estimated.
set ::eco_known_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set ::eco_known_nets [$net getName] 1
}
set ::eco_wire_cap_per_um 0.173
set ::eco_wire_detour 1.15

proc eco_estimate_new_nets {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set total 0.0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $::eco_known_nets $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set cap [expr {$hpwl * $::eco_wire_detour * $::eco_wire_cap_per_um}]
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] == 1} {
      set_load $cap $sta_net
      incr count
      set total [expr {$total + $cap}]
    }
  }
  utl::info FLW 954 [format "ECO %s: wire estimate on %d new nets, %.1f fF in all." $step $count $total]
}

# -----------------------------------------------------------------------------
# Snapshot of every cell
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [inst_state $inst]
}

# -----------------------------------------------------------------------------
# Grid and clock
# -----------------------------------------------------------------------------

# Incremental routing starts ahead of the hooks, so that the nets they make
# get routes.  Started after them, it left 249 clock trim nets without a
# route on top-eco-3, which only sign-off's connectivity trace showed.
remove_fillers
global_route -start_incremental

if {[env_var_exists_and_non_empty VBC_ECO_GRID_TCL]} {
  source $::env(VBC_ECO_GRID_TCL)
}

if {[env_var_exists_and_non_empty VBC_ECO_CLOCK_TCL]} {
  source $::env(VBC_ECO_CLOCK_TCL)
  eco_estimate_new_nets clock
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 20 -format end
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# load_design applies no cell restrictions, so the flow's list is set here.
set_dont_use $::env(DONT_USE_CELLS)

# Register drive and fanout split on the missing paths, where a level asks
# for them (eco_drive.tcl).
if {[env_var_exists_and_non_empty VBC_ECO_REGISTER_SLEW_PS] ||
    [env_var_exists_and_non_empty VBC_ECO_SPLIT_FANOUT]} {
  source [file join [file dirname [info script]] eco_drive.tcl]
  if {[env_var_exists_and_non_empty VBC_ECO_REGISTER_SLEW_PS]} {
    eco_register_drive $::env(VBC_ECO_REGISTER_SLEW_PS)
  }
  if {[env_var_exists_and_non_empty VBC_ECO_SPLIT_FANOUT]} {
    eco_split_fanout $::env(VBC_ECO_SPLIT_FANOUT) $::env(VBC_ECO_SPLIT_BUFFER)
  }
  eco_estimate_new_nets drive
  report_worst_slack -max -digits 1
}

# Setup and hold are repaired with margins (ps) that a level may raise: the
# ECO routes every net again, which moved the tile's slack by up to 25 ps
# from what its repair had seen (tile-eco-2).
set ::eco_setup_margin [expr {[env_var_exists_and_non_empty VBC_ECO_SETUP_MARGIN] ? $::env(VBC_ECO_SETUP_MARGIN) : 10}]
set ::eco_hold_margin [expr {[env_var_exists_and_non_empty VBC_ECO_HOLD_MARGIN] ? $::env(VBC_ECO_HOLD_MARGIN) : 10}]

# Slew is repaired with a margin, because routed slews read up to 45 ps over
# the flow's global-route estimate.  Each repair is followed by the wire estimate on the nets it made, and
# slew and setup are repaired a second time against those estimates.
repair_design -slew_margin 20 -cap_margin 10
eco_estimate_new_nets slew
repair_design -slew_margin 20 -cap_margin 10
eco_estimate_new_nets slew_again
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100
eco_estimate_new_nets setup
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100
eco_estimate_new_nets setup_again
report_worst_slack -max -digits 1

# The flow's list bars every *xp* cell, the hold buffers among them.  They
# are freed for hold repair only: with them free, slew repair on the top
# used 59 HB1xp67 as wire repeaters, which read 300 ps each once routed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::eco_hold_margin
eco_estimate_new_nets hold

# repair_timing -hold can leave an endpoint short (RSZ-0064): top-eco-1 left
# the L2 read input register's bit 18 at -3.1 ps.  Each endpoint still short
# of hold gets a hold buffer of its own in front of it, where its setup slack
# (the worst over the corners loaded) can spare 40 ps; one that can't is
# listed and left.  One HB1xp67 adds about 13 ps at the fast corner, and
# two L2 read inputs of the top stood 7.9 ps short after one, so the step
# runs up to three rounds, each on the endpoints still short.
set hold_buffer [lindex [get_lib_cells HB1xp67_ASAP7_75t_L] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_added 0
for {set round 1} {$round <= 3} {incr round} {
  # Path ends lose their paths once the timing is searched again, so the
  # endpoint names are taken first.
  set hold_names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend hold_names [get_full_name [$path_end pin]]
  }
  set hold_left 0
  set round_added 0
  foreach name $hold_names {
    set pin [sta::find_pin $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![get_property $pin is_port] && $hold < 0 && $setup > 40.0} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr hold_added
      incr round_added
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
      puts [format "Hold buffer in front of %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    } else {
      incr hold_left
      puts [format "Hold left on %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    }
  }
  eco_estimate_new_nets hold_buffers_$round
  utl::info FLW 952 "ECO: hold round $round, $round_added hold buffers added in front of endpoints, $hold_left endpoints left."
  if {$round_added == 0} {
    break
  }
}

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The repaired placement is saved ahead of routing.  A trial run may stop
# here (VBC_ECO_STOP_BEFORE_ROUTE = 1) to judge the repair before the hour
# of detailed routing.
write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
if {[env_var_exists_and_non_empty VBC_ECO_STOP_BEFORE_ROUTE] &&
    $::env(VBC_ECO_STOP_BEFORE_ROUTE)} {
  utl::info FLW 957 "ECO: stopped before routing, as VBC_ECO_STOP_BEFORE_ROUTE asks."
  exit 0
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every signal net is routed again along its global route.  With only the
# changed nets and the neighbours of changed cells cleared, the router
# stopped twice at the start of its first pass on a scan-enable pin that
# had no access point left (DRT-1231, tile-eco-1).  With only the changed
# nets cleared, and the nets of each cell that it named cleared in up to
# three retries, it started but left 1,377 markers that its later passes
# no longer worked on (the tile's third round, commit fa3386b).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] ||
      [dict get $placed_before $name] ne [inst_state $inst]} {
    incr changed
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 951 "ECO: $changed cells changed, $rerouted nets to route again."

global_route -end_incremental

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
