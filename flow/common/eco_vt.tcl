# =============================================================================
# eco_vt.tcl : threshold-voltage swaps on a routed level, without routing
# =============================================================================
# Reads the routed, filled and extracted database of a source variant
# (VBC_ECO_SOURCE) and swaps cells between the ASAP7 flavors SL, L and R,
# whose layouts differ only in their implant layers: the same outline, pins
# and routing and cut obstructions, checked here for every swap, so that
# every wire stands.
# The result is the variant's 6_1_fill.odb, from which the flow's final
# report and GDS steps continue.
#
# Endpoints whose setup slack is below VBC_VT_SETUP_TARGET_PS are taken in
# rounds, worst first.  The capturing register goes one flavor faster; if
# it is already SL, the cells of its clock path (the clock gate or buffer
# that drives it, then the one above) go one flavor slower, which clocks it
# later.  If neither gains, the cells of the endpoint's worst path go one
# flavor faster, the launching register first: on the clean rebuild of the
# tile (tile-clean-1) the five endpoints that this step left, at -7.2 ps,
# were SL registers behind an R clock gate, launched by one LVT register.  A swap stays only when the endpoint gains, the worst setup slack
# stays at or above the lower of its value before and the target, the total
# negative slack does not grow, and the worst hold slack stays at or above
# the lower of its value before and VBC_VT_HOLD_FLOOR_PS.  Hold is judged
# with both corners loaded, and with scan enable free, so that shift paths
# count too.

set eco_source_stem 6_final
source [file join [file dirname [info script]] eco_load.tcl]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

set ::vt_setup_target $::env(VBC_VT_SETUP_TARGET_PS)
set ::vt_hold_floor   $::env(VBC_VT_HOLD_FLOOR_PS)
set ::vt_clock_depth  3
set ::vt_swaps        {}

# -----------------------------------------------------------------------------
# Flavors
# -----------------------------------------------------------------------------

set ::vt_faster [dict create R L L SL]
set ::vt_slower [dict create SL L L R]

# The master one flavor faster or slower, or "" where there is none.
proc vt_neighbour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return ""
  }
  set ladder [expr {$direction eq "faster" ? $::vt_faster : $::vt_slower}]
  if {![dict exists $ladder $flavor]} {
    return ""
  }
  set name $stem[dict get $ladder $flavor]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Outline, pin shapes and obstructions of a master, as a comparable list.
proc vt_layout {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Obstructions on the implant layers, which name the flavor, differ.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# -----------------------------------------------------------------------------
# Trial swap
# -----------------------------------------------------------------------------

proc vt_try {inst direction endpoint} {
  set name [get_full_name $inst]
  set from [get_property $inst ref_name]
  set to [vt_neighbour $from $direction]
  if {$to eq ""} {
    return 0
  }
  if {[vt_layout $from] ne [vt_layout $to]} {
    utl::error FLW 960 "ECO: $from and $to differ in layout; $name is not swapped."
  }
  lassign [eco_timing_figures] wns tns hold
  set before [eco_pin_slack $endpoint]
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  lassign [eco_timing_figures] wns_after tns_after hold_after
  set after [eco_pin_slack $endpoint]
  if {$after > $before + 0.5
      && $wns_after >= min($wns, $::vt_setup_target)
      && $tns_after >= $tns - 0.01
      && $hold_after >= min($hold, $::vt_hold_floor)} {
    lappend ::vt_swaps [list $name $from $to \
                          [format "%s %s %s endpoint %s %.1f to %.1f ps, worst setup %.1f hold %.1f ps" \
                             $name $from $to $endpoint $before $after $wns_after $hold_after]]
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$from] 0]
  return 0
}

# The cells of a register's clock path, nearest first, at most `depth`.
proc vt_clock_cells {inst depth} {
  set cells {}
  set pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
  for {set level 0} {$level < $depth && [llength $pin] == 1} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    # The clock input of a clock gate, or the input of a buffer
    set pin [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==1"]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
    }
  }
  return $cells
}

# The cells of an endpoint's worst setup path, the launching register first
# and then the data path in order, each once; the clock network and the
# capturing register aside.  A path's pins run from its end back to the
# clock source, through the launching register's clock pin (its startpoint).
proc vt_path_cells {endpoint} {
  set cells {}
  set capture [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $endpoint] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set in_data 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {!$in_data} {
        set in_data [expr {[get_full_name $pin] eq $start}]
        if {!$in_data} {
          continue
        }
      }
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name ne $capture && $name ni [lmap c $cells {get_full_name $c}]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

lassign [eco_timing_figures] wns tns hold
utl::info FLW 961 [format "ECO Vt: setup %.1f ps (TNS %.1f ps), hold %.1f ps before." $wns $tns $hold]

proc vt_rounds {pass} {
  for {set round 1} {$round <= 10} {incr round} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::vt_setup_target \
                        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      if {![$pin is_top_level_port]} {
        lappend endpoints [get_full_name $pin]
      }
    }
    if {[llength $endpoints] == 0} {
      return
    }
    set progress 0
    foreach endpoint $endpoints {
      if {[eco_pin_slack $endpoint] >= $::vt_setup_target} {
        continue
      }
      set inst [get_cells -of_objects [get_pins $endpoint]]
      if {[vt_try $inst faster $endpoint]} {
        incr progress
        continue
      }
      set swapped 0
      foreach cell [vt_clock_cells $inst $::vt_clock_depth] {
        if {[vt_try $cell slower $endpoint]} {
          set swapped 1
          break
        }
      }
      if {!$swapped} {
        foreach cell [vt_path_cells $endpoint] {
          if {[vt_try $cell faster $endpoint]} {
            set swapped 1
            break
          }
        }
      }
      incr progress $swapped
    }
    utl::info FLW 962 "ECO Vt: pass $pass round $round, [llength $endpoints] endpoints under the target, $progress swaps."
    if {$progress == 0} {
      return
    }
  }
}

# A swap that later swaps made needless is taken back, latest first, when
# the worst setup slack stays at or above the lower of its value and the
# target, the total negative slack does not grow, and hold gains: a faster
# register shortens the scan path out of it.  A cell swapped twice is
# taken back one step at a time.
proc vt_recover {} {
  set kept {}
  foreach entry [lreverse $::vt_swaps] {
    lassign $entry name from to
    set inst [get_cells $name]
    if {[get_property $inst ref_name] ne $to} {
      lappend kept $entry
      continue
    }
    lassign [eco_timing_figures] wns tns hold
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
    lassign [eco_timing_figures] wns_after tns_after hold_after
    if {$wns_after >= min($wns, $::vt_setup_target) && $tns_after >= $tns - 0.01
        && $hold_after > $hold} {
      utl::info FLW 964 [format "ECO Vt: %s back to %s, worst setup %.1f hold %.1f ps." \
                           $name $from $wns_after $hold_after]
    } else {
      replace_cell $inst [lindex [get_lib_cells */$to] 0]
      lappend kept $entry
    }
  }
  set ::vt_swaps [lreverse $kept]
}

# A second pass takes up what the hold floor barred in the first, once the
# first's needless swaps are back.
foreach pass {1 2} {
  vt_rounds $pass
  vt_recover
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# The routed tile can keep a few pins over the Liberty's slew limit: the
# clean rebuild's sign-off read 13 loads of one 67-load net, driven by an
# LVT BUFx10, at up to 0.326 ns at FF against 0.32 (tile-clean-2).  The
# driver of each pin within a margin of the limit or over it
# goes one flavor faster, and stays so where fewer pins are then near the
# limit, the worst setup slack stays at or above the lower of its value and
# the target, and the worst hold slack at or above the lower of its value
# and the floor.  The limit is tightened by the margin for this step only;
# the SDC was written before it.
proc vt_slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]
        && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# A margin of 10 ps, since sign-off's extraction need not read the routed
# wires as the flow's does.  It is not a setting of the level: every flow
# setting enters the hash of every stage.
set slew_margin 10.0
# The limit is read from the report of the pin with the least slew slack,
# whose Limit column gives the Liberty's value (320 ps on every pin here).
with_output_to_variable text { report_check_types -max_slew }
if {![regexp {\n\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $text -> slew_limit]} {
  utl::error FLW 972 "ECO Vt: no slew limit in the report: $text"
}
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set slew_pins [vt_slew_pins]
utl::info FLW 970 [format "ECO Vt: %d pins within %s ps of the %.1f ps slew limit or over it." \
                     [llength $slew_pins] $slew_margin $slew_limit]
set slew_swaps {}
set drivers {}
foreach name $slew_pins {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {$cell ni $drivers} {
      lappend drivers $cell
    }
  }
}
foreach cell $drivers {
  set inst [get_cells $cell]
  set from [get_property $inst ref_name]
  set to [vt_neighbour $from faster]
  if {$to eq ""} {
    continue
  }
  if {[vt_layout $from] ne [vt_layout $to]} {
    utl::error FLW 960 "ECO: $from and $to differ in layout; $cell is not swapped."
  }
  set count [llength [vt_slew_pins]]
  lassign [eco_timing_figures] wns tns hold
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  set count_after [llength [vt_slew_pins]]
  lassign [eco_timing_figures] wns_after tns_after hold_after
  if {$count_after < $count && $wns_after >= min($wns, $::vt_setup_target)
      && $hold_after >= min($hold, $::vt_hold_floor)} {
    lappend slew_swaps [format "%s %s %s slew: %d pins near the limit to %d, worst setup %.1f hold %.1f ps" \
                          $cell $from $to $count $count_after $wns_after $hold_after]
  } else {
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
  }
}
set slew_left [llength [vt_slew_pins]]
set_max_transition $slew_limit [current_design]
utl::info FLW 971 [format "ECO Vt: %d drivers swapped for slew, %d pins within the margin or over after." \
                     [llength $slew_swaps] $slew_left]

lassign [eco_timing_figures] wns tns hold
utl::info FLW 963 [format "ECO Vt: %d swaps; setup %.1f ps (TNS %.1f ps), hold %.1f ps after." \
                     [llength $::vt_swaps] $wns $tns $hold]
set stream [open $::env(REPORTS_DIR)/6_vt_swaps.rpt w]
foreach entry $::vt_swaps {
  puts $stream [lindex $entry 3]
}
foreach entry $slew_swaps {
  puts $stream $entry
}
close $stream

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
