# =============================================================================
# eco.tcl : repair on a routed level against its own extraction
# =============================================================================
# Runs in the flow variant eco and reads the routed and filled database of
# the base variant (VBC_ECO_SOURCE), with the parasitics that the base
# variant's final report extracted.  A level may name hooks that edit the
# power grid's vias (VBC_ECO_GRID_TCL) and the clock tree (VBC_ECO_CLOCK_TCL)
# first.  Slew, setup and hold are then
# repaired, only new, resized and moved cells are placed again, and every
# signal net is routed again globally.  The result, 6_eco_grt.odb, is
# routed in detail by eco_route.tcl in a session of its own.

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
# -28.2 ps in the session, -151.2 ps once extracted.  From commit 9a0cee0
# each such net got a wire capacitance from its pins' bounding box, but no
# resistance, and top-eco-8 then read -25.3 ps in the session and -131.5 ps
# once extracted, on repair repeaters whose wires had 60 to 80 ps of delay.
# Each net that was not there at load now gets a reduced model of its
# wire at every corner: a pi model (O'Brien-Savarino reduction of a uniform
# line, C/6 at the driver, 12R/25, 5C/6 plus the pins' capacitance at the
# far end) and, for each load, the Elmore delay of a branch of its own from
# the driver.  Length is the pins' bounding box with a detour allowance,
# resistance and capacitance per micron are the platform's signal wire
# values (set_wire_rc -signal).  A net that a port drives keeps only its
# wire capacitance as a load.
set ::eco_known_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set ::eco_known_nets [$net getName] 1
}
set ::eco_wire_cap_per_um 0.173
set ::eco_wire_res_per_um 0.0323
set ::eco_wire_detour 1.15

# Pin location in DBU
proc eco_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc eco_estimate_new_nets {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scenes [sta::scenes]
  set command_scene [sta::cmd_scene]
  set count 0
  set total 0.0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $::eco_known_nets $name]} {
      continue
    }
    set driver {}
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [eco_iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend driver [list $iterm $x $y]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend loads [list $iterm $x $y]
      }
    }
    set ports 0
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
      incr ports
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {$::eco_wire_detour * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set cap [expr {max(1e-3, $length * $::eco_wire_cap_per_um)}]
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      continue
    }
    incr count
    set total [expr {$total + $cap}]
    if {[llength $driver] != 1 || $ports > 0 || ![llength $loads]} {
      set_load $cap $sta_net
      continue
    }
    lassign [lindex $driver 0] driver_iterm dx dy
    set driver_pin [$driver_iterm getName]
    set res [expr {max(1e-4, $length * $::eco_wire_res_per_um)}]
    set pins 0.0
    set elmores {}
    foreach load $loads {
      lassign $load iterm x y
      set pin [sta::find_pin [$iterm getName]]
      set pin_cap [expr {[[$pin liberty_port] capacitance NULL max] * 1e15}]
      set pins [expr {$pins + $pin_cap}]
      set reach [expr {$::eco_wire_detour * (abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      set elmore [expr {max(1e-4, $::eco_wire_res_per_um * $reach * ($::eco_wire_cap_per_um * $reach / 2.0 + $pin_cap))}]
      lappend elmores [$iterm getName] $elmore
    }
    foreach scene $scenes {
      sta::set_cmd_scene [sta::find_scene $scene]
      sta::set_pi_model $driver_pin [expr {$cap / 6.0}] [expr {12.0 * $res / 25.0}] [expr {5.0 * $cap / 6.0 + $pins}]
      foreach {load_pin elmore} $elmores {
        sta::set_elmore $driver_pin $load_pin $elmore
      }
    }
  }
  sta::set_cmd_scene [sta::find_scene $command_scene]
  utl::info FLW 954 [format "ECO %s: wire estimate on %d new nets, %.1f fF in all." $step $count $total]
}

# -----------------------------------------------------------------------------
# Buffer removal
# -----------------------------------------------------------------------------

# remove_buffers stops in this session with GRT-0703, since the incremental
# global route is open, so a buffer is taken out in the database.  The
# other pins of its input and output nets join one new net, which gets the
# wire estimate like any other, and both nets and the buffer go.  A net with
# a port keeps its name, since the netlist joins a port only to the net of
# its own name: on the first run of top-eco-12 two L2 read inputs, whose
# hold buffers this took out, moved to new nets and read as unread inputs
# in sign-off's structure check.  Such a net takes the other net's pins
# instead and gets the estimate too.  A buffer between two ports' nets
# stays.  Returns 1 if the buffer went.
set ::eco_removed_nets 0
proc eco_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set input_port [llength [$input getBTerms]]
  set output_port [llength [$output getBTerms]]
  if {$input_port && $output_port} {
    return 0
  }
  if {$input_port || $output_port} {
    set keep [expr {$input_port ? $input : $output}]
    set drop [expr {$input_port ? $output : $input}]
    dict unset ::eco_known_nets [$keep getName]
  } else {
    while {[$block findNet eco_removed_net_[incr ::eco_removed_nets]] != "NULL"} {}
    set keep [odb::dbNet_create $block eco_removed_net_$::eco_removed_nets]
    set drop {}
  }
  set moving {}
  foreach net [list $input $output] {
    if {$net eq $keep} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend moving $iterm
      }
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach net [list $input $output] {
    if {$net ne $keep} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  return 1
}

# -----------------------------------------------------------------------------
# Snapshot of every cell
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [eco_inst_state $inst]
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

# A level's clock hook may name register outputs whose nets the hold repair
# below leaves alone (::eco_hold_kept_pins, instance/pin names).
set ::eco_hold_kept_pins {}

if {[env_var_exists_and_non_empty VBC_ECO_CLOCK_TCL]} {
  source $::env(VBC_ECO_CLOCK_TCL)
  eco_estimate_new_nets clock
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 20 -format end
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# On top-eco-8 the tie-high cell on the set pin of a port-open stage of the
# reset block stood 125 um from that stage, and the pin read 0.367 ns of
# slew at TT and FF against 0.32.  A tie cell more than 10 um from the
# centre of its loads, which lie within 20 um of that centre, moves there;
# detailed placement below puts it on a legal site.
set ties_moved 0
set ties_left 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm H]
  if {$output == "NULL"} {
    set output [$inst findITerm L]
  }
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {![llength $points]} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set spread 0
  foreach p $points {
    set spread [expr {max($spread, abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy))}]
  }
  lassign [$inst getLocation] x y
  if {abs($x - $cx) + abs($y - $cy) <= 10 * $dbu} {
    continue
  }
  if {$spread > 20 * $dbu} {
    incr ties_left
    continue
  }
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  incr ties_moved
}
utl::info FLW 955 "ECO: $ties_moved tie cells moved to their loads, $ties_left left with loads spread over 20 um."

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

# -----------------------------------------------------------------------------
# Repeaters on long wires of missing paths
# -----------------------------------------------------------------------------

# repair_timing inserts no buffer in this session: every rebuffering move
# stops on RSZ-0075 (makeBufferedNet failed), since the session has no
# placement estimate to build its trees from (top-eco-8, and the trial of
# its second round).  On the top's merge path a repeater then drove 190 um
# of wire with 80 ps of wire delay.  Where a level asks for it
# (VBC_ECO_REPEATER_UM), each wire of a path that still misses setup whose
# load lies more than 1.6 times that spacing from its driver gets a chain
# of repeaters of its own, evenly along a Manhattan route that avoids the
# hard macros where it can, and setup is repaired once more to size them.
# Whether any of the points lies over a hard macro
proc eco_over_macro {points} {
  foreach point $points {
    lassign $point x y
    foreach box $::eco_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
    }
  }
  return 0
}

# Points at fractions k/(count+1) along the route from (x0 y0) to (x1 y1),
# horizontal first if first is x, in DBU
proc eco_route_points {x0 y0 x1 y1 count first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set total [expr {abs($dx) + abs($dy)}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set d [expr {$total * $k / double($count + 1)}]
    if {$first eq "x"} {
      if {$d <= abs($dx)} {
        lappend points [list [expr {$x0 + ($dx < 0 ? -$d : $d)}] $y0]
      } else {
        lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]]
      }
    } else {
      if {$d <= abs($dy)} {
        lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$d : $d)}]]
      } else {
        lappend points [list [expr {$x0 + ($dx < 0 ? -1 : 1) * ($d - abs($dy))}] $y1]
      }
    }
  }
  return $points
}

if {[env_var_exists_and_non_empty VBC_ECO_REPEATER_UM]} {
  set worst_before_repeaters [worst_slack -max]
  set repeaters_before [dict create]
  foreach inst [$block getInsts] {
    dict set repeaters_before [$inst getName] 1
  }
  set spacing [expr {$::env(VBC_ECO_REPEATER_UM) * $dbu}]
  set repeater [lindex [get_lib_cells BUFx4f_ASAP7_75t_R] 0]
  set ::eco_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # Wires first, as driver and load pin names, since inserting buffers
  # invalidates the paths.
  set wires [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    # The path's pins run from its end back to the clock source.  The data
    # path starts at a port or at the launching register's output.
    set previous {}
    set in_data 0
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm eq ""} {
        set in_data [expr {[get_full_name $pin] ni $clock_ports}]
        set previous {}
        continue
      }
      if {!$in_data} {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] in {Q QN}} {
          set in_data 1
          set previous $iterm
        }
        continue
      }
      if {[$iterm getIoType] eq "INPUT" && $previous ne ""
          && [$previous getIoType] eq "OUTPUT" && [$previous getNet] eq [$iterm getNet]} {
        lassign [eco_iterm_xy $previous] x0 y0
        lassign [eco_iterm_xy $iterm] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > 1.6 * $spacing} {
          dict set wires [$iterm getName] [list [$previous getName] $x0 $y0 $x1 $y1 $distance]
        }
      }
      set previous $iterm
    }
  }
  set added 0
  set drivers [dict create]
  dict for {load_name wire} $wires {
    lassign $wire driver_name x0 y0 x1 y1 distance
    set count [expr {int($distance / $spacing)}]
    set points [eco_route_points $x0 $y0 $x1 $y1 $count x]
    if {[eco_over_macro $points]} {
      set other [eco_route_points $x0 $y0 $x1 $y1 $count y]
      if {![eco_over_macro $other]} {
        set points $other
      }
    }
    # From the load back towards the driver, each repeater driving the last
    set load [sta::find_pin $load_name]
    foreach point [lreverse $points] {
      lassign $point x y
      incr added
      insert_buffer -buffer_cell $repeater -load_pins [list $load] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_repeater_$added -net_name eco_repeater_net_$added
      set load_iterm [sta::sta_to_db_pin $load]
      foreach other [[$load_iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set load [sta::find_pin [[[$other getInst] findITerm A] getName]]
        }
      }
    }
    puts [format "Repeaters: %d on the wire from %s to %s, %.1f um" $count $driver_name $load_name \
      [expr {$distance / double($dbu)}]]
    dict set drivers $driver_name 1
  }
  # A net that keeps its name keeps its extracted wire, which still ran to
  # the far load: in the trial the driver of each shortened net still saw
  # the whole wire, and the worst slack read -223 ps after the repeaters
  # against -125 ps before.  Each driver's net is therefore moved to a new
  # net, which gets the wire estimate like any other.
  set renewed 0
  set ::eco_net_index 0
  foreach driver_name [dict keys $drivers] {
    set net [[sta::sta_to_db_pin [sta::find_pin $driver_name]] getNet]
    if {[llength [$net getBTerms]]} {
      continue
    }
    incr renewed
    while {[$block findNet eco_repeater_source_[incr ::eco_net_index]] != "NULL"} {}
    set fresh [odb::dbNet_create $block eco_repeater_source_$::eco_net_index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 956 "ECO: $added repeaters on [dict size $wires] long wires of missing paths, $renewed driver nets renewed."
  eco_estimate_new_nets repeaters
  report_worst_slack -max -digits 1

  # repair_timing drops the estimate of each new net whose driver it
  # resizes, and then counts no wire there: in the trial it ended at
  # -71.6 ps by its own count and at -123.8 ps once the estimates were set
  # again.  Setup is therefore repaired in up to four calls, each after
  # the estimates are set again, until the worst slack gains less than 3 ps.
  set worst [worst_slack -max]
  for {set call 1} {$call <= 4} {incr call} {
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100
    eco_estimate_new_nets repeaters_sized_$call
    set now [worst_slack -max]
    utl::info FLW 958 [format "ECO: setup call %d after the repeaters, worst slack %.1f ps (%.1f ps before)." \
      $call $now $worst]
    if {$now < $worst + 3.0} {
      break
    }
    set worst $now
  }

  # In the trials of the top's first round on top-route-7 the repeaters
  # and four setup calls ended at -27.5 ps, against -23.3 ps before the
  # repeaters.  Where they end below the worst slack from before them, the
  # repeaters come out again and setup is repaired once more.
  if {$added && [worst_slack -max] < $worst_before_repeaters} {
    # insert_buffer appends a number to the name that it is given.
    foreach inst [$block getInsts] {
      if {[string match eco_repeater_* [$inst getName]] && ![dict exists $repeaters_before [$inst getName]]} {
        eco_remove_buffer $inst
      }
    }
    eco_estimate_new_nets repeaters_removed
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100
    eco_estimate_new_nets repeaters_removed_sized
    utl::info FLW 973 [format "ECO: the repeaters cost slack (%.1f ps before them) and were removed, worst slack %.1f ps." \
                         $worst_before_repeaters [worst_slack -max]]
  }
}

# The flow's list bars every *xp* cell, the hold buffers among them.  They
# are freed for hold repair only: with them free, slew repair on the top
# used 59 HB1xp67 as wire repeaters, which read 300 ps each once routed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The nets of the kept register outputs are dont-touch for this call only:
# the repeater step above refuses a dont-touch net (RSZ-3017), and the
# buffers in front of single endpoints below move one load each.  They are
# looked up here, since the repeater step may have moved a driver to a new
# net.
set hold_kept_nets {}
foreach name $::eco_hold_kept_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 968 "ECO: kept register output $name not found."
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    lappend hold_kept_nets $net
  }
}
if {[llength $hold_kept_nets]} {
  set_dont_touch $hold_kept_nets
}
utl::info FLW 966 "ECO: [llength $hold_kept_nets] register output nets kept from hold repair."
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::eco_hold_margin
if {[llength $hold_kept_nets]} {
  unset_dont_touch $hold_kept_nets
}
eco_estimate_new_nets hold
report_worst_slack -max -digits 1

# repair_timing -hold counts no wire on the nets that it makes.  In the
# trial of the top's first round on top-route-7 it put an HB4xp67 between
# an L2 read input port and its register to gain 1.4 ps of hold at SS; once
# its wire was estimated the buffer took 187 ps, and that input went from
# +178.4 to -42.9 ps of setup, the worst of the session.  A buffer of that
# call on the worst path of an endpoint that now misses setup comes out
# again, in up to two passes, and the buffers in front of single endpoints
# below mend hold where setup can spare 40 ps.
for {set pass 1} {$pass <= 2} {incr pass} {
  set costly {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $before_hold [$inst getName]] && [$inst findITerm A] != "NULL"
          && [$inst findITerm Y] != "NULL" && [$inst getName] ni $costly} {
        lappend costly [$inst getName]
      }
    }
  }
  set removed 0
  foreach name $costly {
    incr removed [eco_remove_buffer [$block findInst $name]]
  }
  eco_estimate_new_nets hold_removed_$pass
  utl::info FLW 969 [format "ECO: pass %d, %d hold buffers on paths that miss setup removed, worst setup %.1f ps." \
                       $pass $removed [worst_slack -max]]
  if {!$removed} {
    break
  }
}

# repair_timing -hold can leave an endpoint short (RSZ-0064): top-eco-1 left
# the L2 read input register's bit 18 at -3.1 ps.  Each endpoint still short
# of a floor (ps; VBC_ECO_HOLD_FLOOR_PS, 0 unless a level sets it) gets a
# hold buffer of its own in front of it, where its setup slack
# (the worst over the corners loaded) can spare 40 ps; one that can't is
# listed and left.  One HB1xp67 adds about 13 ps at the fast corner, and
# two L2 read inputs of the top stood 7.9 ps short after one, so the step
# runs up to three rounds, each on the endpoints still short.
set hold_buffer [lindex [get_lib_cells HB1xp67_ASAP7_75t_L] 0]
set hold_floor [expr {[env_var_exists_and_non_empty VBC_ECO_HOLD_FLOOR_PS] ? $::env(VBC_ECO_HOLD_FLOOR_PS) : 0}]
set hold_added 0
for {set round 1} {$round <= 3} {incr round} {
  # Path ends lose their paths once the timing is searched again, so the
  # endpoint names are taken first.
  set hold_names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend hold_names [get_full_name [$path_end pin]]
  }
  set hold_left 0
  set round_added 0
  foreach name $hold_names {
    set pin [sta::find_pin $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![get_property $pin is_port] && $hold < $hold_floor && $setup > 40.0} {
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
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end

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
      [dict get $placed_before $name] ne [eco_inst_state $inst]} {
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

# Detailed routing runs in a session of its own (eco_route.tcl), which
# holds neither the extraction nor the repair's state: the router's
# stubborn-tiles pass grew past the machine's 48 GB inside this session on
# the top's second round, on 8 threads and again on 5.  Apart, the router
# held 4 GB less in its first passes, but the same pass still outgrew the
# machine (top-eco-9f).
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
utl::info FLW 959 "ECO: repaired and globally routed, written for detailed routing."
