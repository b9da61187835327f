# =============================================================================
# clock_balance.tcl : register taps delayed to the tile insertion
# =============================================================================

set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Far registers
# -----------------------------------------------------------------------------

# The tree builder can leave a register far from the leaf buffer of its
# cluster: a spine stage of the column1 tap hung on 92 ps of wire with a
# 280 ps slew at its clock pin, 125 ps after its group, and hold repair on
# its scan input then ran without end.  A register more than 50 um from its
# leaf buffer moves to the nearest leaf buffer of any core_clk register tap,
# if that one is at least 20 um nearer.  The taps are balanced to one target
# below, so the leaves of different taps arrive within a few ps.
proc center_dbu {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
# The early tap's leaves (clock_tree.tcl) take part in neither direction.
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*core_clk_registers_*" [$inst getName]]
      || [string match "*core_clk_registers_early*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] == "NULL"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    lappend leaves [list $net {*}[center_dbu $inst] $registers]
  }
}
set far_limit [ord::microns_to_dbu 50.0]
set gain [ord::microns_to_dbu 20.0]
set moved 0
foreach leaf $leaves {
  lassign $leaf net x y registers
  foreach iterm $registers {
    lassign [center_dbu [$iterm getInst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other $leaves {
      lassign $other other_net ox oy
      set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best ne "" && $best_distance + $gain < $distance} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
utl::info FLW 943 "Far registers: $moved moved to a nearer leaf buffer."

source $::env(VBC_CLOCK_GROUPS_TCL)

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

# The tile pins' own arrival plus the tile's tree gives the insertion of the
# tile registers, which every top register is brought to.
set tile_pins [tile_clock_pins]
set tile_insertion [string trim [read [open $::env(VBC_TILE_INSERTION)]]]

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

# Each tap roots a group, and so does every copy of a tap that the tree
# builder made (clone_N_TAP), which may sit behind its wire buffers.  A root
# of registers is delayed until their mean reaches the target, and a
# register more than one buffer early is trimmed on its own.
# Behind a root of clock gates, the root is delayed until the latest gate's
# registers reach the target, and every other gate is trimmed up to it.
proc tap_roots {net pattern} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match $pattern [$inst getName]]} {
      lappend roots $iterm
    } elseif {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend roots {*}[tap_roots [$output getNet] $pattern]
    }
  }
  return $roots
}

set taps {}
set gates {}
foreach clock {core_clk reg_clk} {
  foreach root_input [tap_roots [[$block findBTerm $clock] getNet] "*${clock}_*"] {
    set root [$root_input getInst]
    set sinks [sinks_below [[$root findITerm Y] getNet]]
    set members {}
    foreach sink $sinks {
      set gate [$sink getInst]
      if {[string match "ICG*" [[$gate getMaster] getName]]} {
        lappend members [list $sink [sinks_below [[$gate findITerm GCLK] getNet]]]
      }
    }
    if {[llength $members]} {
      lappend gates [list $clock $root_input $members]
    } else {
      lappend taps [list $clock $root_input $sinks]
    }
  }
}

# -----------------------------------------------------------------------------
# Tile register arrival
# -----------------------------------------------------------------------------

# Every clock net is timed with the figures of clock_rc.tcl, which the tree
# hook has set.
estimate_parasitics -placement
set pin_arrivals [lmap iterm $tile_pins {arrival $iterm}]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set target [expr {$pin_mean + $tile_insertion}]

# -----------------------------------------------------------------------------
# Delay rounds
# -----------------------------------------------------------------------------

# A buffer is counted as 20 ps, a little more than it delays, so that
# every group approaches the target from below.
set buffer_delay 20.0
for {set round 1} {$round <= 4} {incr round} {
  set requests {}
  foreach entry $taps {
    lassign $entry clock input sinks
    set goal $target
    if {[string match "*core_clk_registers_early*" [[$input getInst] getName]]} {
      set goal [expr {$target - $::env(VBC_EARLY_TAP_PS)}]
    }
    set mean [mean_arrival $sinks]
    if {$mean eq ""} {
      continue
    }
    set shared [expr {max(0.0, $goal - $mean)}]
    lappend requests [list $input $shared]
    foreach sink $sinks {
      set early [expr {$goal - $shared - [arrival $sink]}]
      if {$early >= $buffer_delay && $early < 1e6} {
        lappend requests [list $sink $early]
      }
    }
  }
  foreach entry $gates {
    lassign $entry clock input members
    set goal $target
    set timed {}
    foreach member $members {
      set mean [mean_arrival [lindex $member 1]]
      if {$mean ne ""} {
        lappend timed [list [lindex $member 0] $mean]
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap member $timed {lindex $member 1}]]
    set shared [expr {max(0.0, $goal - $latest)}]
    lappend requests [list $input $shared]
    foreach member $timed {
      lappend requests [list [lindex $member 0] [expr {$goal - $shared - [lindex $member 1]}]]
    }
  }

  set added 0
  foreach request $requests {
    lassign $request input shortfall
    set count [expr {int($shortfall / $buffer_delay)}]
    if {$count > 0} {
      delay_input $input $count
      incr added $count
    }
  }
  utl::info FLW 941 "Clock balance round $round: $added buffers."
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "Clock target %.0f ps: tile pins %.0f ps plus the tile tree's %s ps" \
  $target $pin_mean $tile_insertion]
set unit {}
foreach iterm $tile_pins pin_arrival $pin_arrivals {
  lappend unit [expr {$pin_arrival + $tile_insertion}]
  puts [format "  %-30s pin %6.1f ps  registers %6.1f ps" [[$iterm getInst] getName] \
    $pin_arrival [expr {$pin_arrival + $tile_insertion}]]
}

set groups {}
foreach entry $taps {
  lassign $entry clock input sinks
  lappend groups [list $clock [[$input getInst] getName] [arrivals $sinks]]
}
foreach entry $gates {
  lassign $entry clock input members
  set sinks [concat {*}[lmap member $members {lindex $member 1}]]
  lappend groups [list $clock [[$input getInst] getName] [arrivals $sinks]]
}
foreach clock {core_clk reg_clk} {
  set latencies {}
  foreach group $groups {
    lassign $group group_clock root values
    if {$group_clock ne $clock} {
      continue
    }
    set values [lsort -real $values]
    puts [format "  %-30s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $root [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    lappend latencies {*}$values
  }
  set latencies [lsort -real $latencies]
  puts [format "  %-30s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" "$clock, all" [llength $latencies] \
    [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies end]]
  lappend unit {*}$latencies
}
set unit [lsort -real $unit]
puts [format "Clock insertion over the unit %.1f to %.1f ps, skew %.1f ps" \
  [lindex $unit 0] [lindex $unit end] [expr {[lindex $unit end] - [lindex $unit 0]}]]

estimate_parasitics -placement
report_clock_latency
report_clock_skew

# -----------------------------------------------------------------------------
# Slew repair, port budgets and timing repair
# -----------------------------------------------------------------------------

# The clock gate copies are made in the tree hook, after the placement's
# slew repair, so the enable and scan enable nets that they share had not
# been repaired: one NAND2x1 drove 22 copies' enables at a 593 ps slew, and
# one buffer 155 copies' scan enables at 1.1 ns (1,639 slew misses after
# the tree in top-cts-7, the worst functional path of top-route-5 ending on
# such an enable).  Slew and capacitance are repaired here before timing.
repair_design_helper

# -----------------------------------------------------------------------------
# Outputs of the early tap
# -----------------------------------------------------------------------------

# The early tap's registers launch about 115 ps before the registers around
# them, so the scan input that each one drives in its chain, and a few short
# functional paths, miss hold.  In the first run with the tap (top-cts-10),
# hold repair put an HB4xp67 of about 150 ps on the output net of every head
# flag and moved the arbiter's loads behind six of them, so that the merge
# path read -79.2 ps, against +9.7 ps with the hold buffers taken out.  Each
# early register's scan output now gets a buffer of its own, and its output
# net is kept from the repair, which must then mend hold further along.
set early_nets {}
set scan_buffers 0
foreach inst [$block getInsts] {
  if {![early_register [$inst getName]]} {
    continue
  }
  foreach pin {Q QN} {
    set output [$inst findITerm $pin]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    set net [$output getNet]
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_loads [sta::find_pin [$iterm getName]]
      }
    }
    if {[llength $scan_loads]} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0] -load_pins $scan_loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name early_scan_[incr scan_buffers] -net_name early_scan_net_$scan_buffers
    }
    lappend early_nets [get_nets [$net getName]]
  }
}
utl::info FLW 944 "Early tap: $scan_buffers scan outputs buffered, [llength $early_nets] output nets kept from hold repair."

# The output nets are held through hold repair only.
set ::post_cts_hold_nets $early_nets
source $::env(VBC_CTS_REPAIR_TCL)
