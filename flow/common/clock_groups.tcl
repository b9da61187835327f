# =============================================================================
# clock_groups.tcl : clock arrivals of register groups, and delay chains
# =============================================================================
# Shared by the top's balance after the tree (clock_balance.tcl), its trim
# on the routed top (clock_trim.tcl) and the tile's useful skew
# (useful_skew.tcl).  Arrivals are late ones, in ps, with whatever
# parasitics the caller has loaded.

# Delay buffers are named PREFIX_N; a later session sets its own prefix so
# that its names do not meet those of the tree stage.
if {![info exists ::clock_delay_prefix]} {
  set ::clock_delay_prefix clock_delay
}

# The merge arbiter's state (the FIFO head flags, the round-robin mask and
# the L2 credit flag) launches the top's longest paths, through the grants
# and the beat select to the L2 write register, which as a port register
# keeps the common target.  On top-eco-10 those paths missed setup by
# 90.3 ps at SS (top-signoff-10), while the paths into the same registers
# had 165 ps and more to spare.  The tree gives these registers a tap of
# their own (clock_tree.tcl), balanced to VBC_EARLY_TAP_PS before the
# common target (clock_balance.tcl).
proc early_register {name} {
  foreach pattern $::env(VBC_EARLY_TAP_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Late clock arrival at a pin, in ps
proc arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

# Clock pins of the registers, latches and gates below a net
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output == "NULL"} {
      lappend sinks $iterm
    } elseif {[$output getNet] != "NULL"} {
      lappend sinks {*}[sinks_below [$output getNet]]
    }
  }
  return $sinks
}

# A gate whose enable is held passes no clock edge, so its registers have
# no arrival and are left out.
proc arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [arrival $iterm]
    if {abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

proc mean_arrival {iterms} {
  set values [arrivals $iterms]
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# A chain of small buffers in front of a clock input
proc delay_input {iterm count} {
  delay_inputs [list $iterm] $count
}

# One chain in front of several clock inputs of one net, placed at the
# first input's cell or at the location given.  A chain that drives more
# than four inputs ends in a BUFx4f.
proc delay_inputs {iterms count {location {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![llength $location]} {
    set location [[[lindex $iterms 0] getInst] getLocation]
  }
  set net [[lindex $iterms 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    if {$i == $count - 1 && [llength $iterms] > 4} {
      set master [$db findMaster BUFx4f_ASAP7_75t_L]
    }
    set name ${::clock_delay_prefix}_[incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock pins of the eight tiles, in tile order
proc tile_clock_pins {} {
  set pins {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "*u_tile$index" [$inst getName]]} {
        lappend pins [$inst findITerm core_clk]
      }
    }
  }
  return $pins
}
