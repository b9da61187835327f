# =============================================================================
# eco_size.tcl : gate sizing on the routed tile, local routing
# =============================================================================
# Runs after eco_vt.tcl in the same flow variant, on its result, against the
# extraction of the source variant (VBC_ECO_SOURCE): flavor swaps leave every
# wire as it was, so that extraction still holds.  With VBC_SIZE_FROM_SOURCE
# = 1 it starts from the source variant's routed and extracted result
# instead, as a second pass.  Cells are only resized,
# never added or removed, and no pin is swapped.  Unchanged cells stay where
# they are, and only the nets of resized or moved cells lose their wires, so
# that the rest of the route and its timing stand.  A full round that routes
# every net again gave back about 35 ps of its repair at each of the tile's
# two rounds (tile-eco-6).  eco_route.tcl then routes the cleared nets.

set from_source [expr {[info exists ::env(VBC_SIZE_FROM_SOURCE)] && $::env(VBC_SIZE_FROM_SOURCE) eq "1"}]
set eco_source_stem [expr {$from_source ? "6_final" : "6_1_fill"}]
set eco_source_own  [expr {!$from_source}]
source [file join [file dirname [info script]] eco_load.tcl]
if {$from_source} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
}

# Margins against the route that follows: the first pass's 3 ps of setup
# and 10 ps of slew came out 2.3 ps and 26 ps short once its nets were
# routed again (tile-eco-7a), so a second pass asks for more.
set block [ord::get_db_block]
set ::hold_floor 3.0
set ::slew_margin [expr {[env_var_exists_and_non_empty VBC_SIZE_SLEW_MARGIN_PS] ? $::env(VBC_SIZE_SLEW_MARGIN_PS) : 10.0}]
set setup_margin [expr {[env_var_exists_and_non_empty VBC_SIZE_SETUP_MARGIN_PS] ? $::env(VBC_SIZE_SETUP_MARGIN_PS) : 3.0}]

lassign [eco_timing_figures] wns tns hold
utl::info FLW 980 [format "ECO size: setup %.1f ps (TNS %.1f ps), hold %.1f ps before." $wns $tns $hold]

set placed_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [eco_inst_state $inst]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Drive strengths
# -----------------------------------------------------------------------------

# The masters of a buffer or clock gate's family in its own flavor, weakest
# first: BUFx3_ASAP7_75t_L gives BUFx2_ASAP7_75t_L, BUFx3_ASAP7_75t_L,
# BUFx4_ASAP7_75t_L, BUFx4f_ASAP7_75t_L and so on.  The DC clock gates are
# left out.
proc family_masters {master} {
  if {![regexp {^(BUF|ICG)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $master -> family drive fast suffix]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${family}x(\[0-9\]+)(f?)_${suffix}\$" $name -> other_drive other_fast]} {
        lappend found [list $other_drive [expr {$other_fast ne ""}] $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

proc stronger_masters {master} {
  set family [family_masters $master]
  lrange $family [expr {[lsearch -exact $family $master] + 1}] end
}

proc weaker_masters {master} {
  set family [family_masters $master]
  set position [lsearch -exact $family $master]
  if {$position < 1} {
    return {}
  }
  lreverse [lrange $family 0 [expr {$position - 1}]]
}

proc driver_of {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc pin_slew {pin_name} {
  get_property [get_pins $pin_name] slew_max
}

# The driver takes the first stronger master that brings every listed pin
# under the target, keeps the worst setup slack at or above the lower of its
# value and zero, and the worst hold slack at or above the lower of its
# value and the floor.
proc upsize_for_slew {inst pins target} {
  set from [get_property $inst ref_name]
  lassign [eco_timing_figures] wns tns hold
  foreach to [stronger_masters $from] {
    replace_cell $inst [lindex [get_lib_cells */$to] 0]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]
    lassign [eco_timing_figures] wns_after tns_after hold_after
    if {$worst < $target && $wns_after >= min($wns, 0.0)
        && $hold_after >= min($hold, $::hold_floor)} {
      utl::info FLW 981 [format "ECO size: %s %s to %s, slew %.1f ps, setup %.1f hold %.1f ps." \
                           [get_full_name $inst] $from $to $worst $wns_after $hold_after]
      return 1
    }
  }
  replace_cell $inst [lindex [get_lib_cells */$from] 0]
  utl::warn FLW 982 "ECO size: no stronger master of $from brings the slew of [get_full_name $inst]'s loads under $target ps."
  return 0
}

# -----------------------------------------------------------------------------
# Data slew
# -----------------------------------------------------------------------------

with_output_to_variable text { report_check_types -max_slew }
if {![regexp {\n\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $text -> slew_limit]} {
  utl::error FLW 983 "ECO size: no slew limit in the report: $text"
}
set slew_target [expr {$slew_limit - $::slew_margin}]
set_max_transition $slew_target [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set_max_transition $slew_limit [current_design]

set loads_of [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
    set driver [driver_of $pin]
    if {$driver ne ""} {
      dict lappend loads_of [get_full_name $driver] $pin
    }
  }
}
dict for {driver pins} $loads_of {
  upsize_for_slew [get_cells $driver] [lsort -unique $pins] $slew_target
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# Sign-off limits clock slew at the typical corner (60 ps), which this
# session does not load.  The slow corner read 86.5 ps where the typical
# read 62.4 (a clock gate's 16 registers, tile-signoff-8), so 80 ps at the
# slow corner stands for 58 ps at the typical.
set clock_slew_target 80.0
set clock_loads [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    set driver [driver_of [get_full_name $pin]]
    if {$driver ne ""} {
      dict lappend clock_loads [get_full_name $driver] [get_full_name $pin]
    }
  }
}
dict for {driver pins} $clock_loads {
  upsize_for_slew [get_cells $driver] $pins $clock_slew_target
}

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Sizing and flavor swaps only, so that no net is added or split.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap

lassign [eco_timing_figures] wns tns hold
utl::info FLW 984 [format "ECO size: setup %.1f ps (TNS %.1f ps), hold %.1f ps after sizing." $wns $tns $hold]

# -----------------------------------------------------------------------------
# Capture clock
# -----------------------------------------------------------------------------

# An endpoint that sizing leaves short is clocked later: the clock gate or
# buffer that drives its register goes down in drive, to the size that
# gains most while the worst setup slack rises, the total negative slack
# does not grow, hold stays at or above the lower of its value and the
# floor, and its loads' clock slew stays under the target.  On the tile's
# summary_residual_or[44] a clock gate two sizes down gained 5.1 ps where
# sizing had stopped at -0.4 ps (tile-eco-7b).
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  if {[$endpoint is_top_level_port]} {
    continue
  }
  set endpoint [get_full_name $endpoint]
  if {[eco_pin_slack $endpoint] >= 0} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set driver [driver_of [get_full_name $clock_pin]]
  if {$driver eq ""} {
    continue
  }
  set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {get_full_name $pin}]
  set from [get_property $driver ref_name]
  set best $from
  set best_slack [eco_pin_slack $endpoint]
  lassign [eco_timing_figures] wns tns hold
  foreach to [weaker_masters $from] {
    replace_cell $driver [lindex [get_lib_cells */$to] 0]
    lassign [eco_timing_figures] wns_after tns_after hold_after
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {pin_slew $pin}]]
    set slack [eco_pin_slack $endpoint]
    if {$slack > $best_slack && $wns_after > $wns && $tns_after >= $tns
        && $hold_after >= min($hold, $::hold_floor) && $slew < $clock_slew_target} {
      set best $to
      set best_slack $slack
    }
  }
  replace_cell $driver [lindex [get_lib_cells */$best] 0]
  if {$best ne $from} {
    lassign [eco_timing_figures] wns tns hold
    utl::info FLW 987 [format "ECO size: %s %s to %s, %s %.1f ps, setup %.1f hold %.1f ps." \
                         [get_full_name $driver] $from $best $endpoint $best_slack $wns $hold]
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells whose master is unchanged are locked while the resized ones are
# legalized, so that only those move.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    utl::error FLW 985 "ECO size: $name was added; this step only resizes."
  }
  if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status_before [$inst getName]]
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

# A master of another outline takes its nets' wires with it, so the count
# is of the changed cells' nets left without a wire.
set changed 0
set unrouted {}
set stream [open $::env(REPORTS_DIR)/6_size.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before [dict get $placed_before $name]
  set after [eco_inst_state $inst]
  if {$before eq $after} {
    continue
  }
  incr changed
  puts $stream "$name [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getName] ni $unrouted} {
      lappend unrouted [$net getName]
    }
  }
}
close $stream
utl::info FLW 986 "ECO size: [llength $resized] cells resized, $changed changed in all, [llength $unrouted] nets to route again."

global_route -end_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/6_eco_grt.odb
