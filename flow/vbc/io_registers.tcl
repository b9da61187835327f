# =============================================================================
# io_registers.tcl : port registers moved beside their ports
# =============================================================================
# A register whose data input comes straight from an input port, through the
# port's buffer at most, is moved next to that port after global placement.
# The L2 read link leaves its input registers 450 ps after its 550 ps budget,
# and the placer had drawn them up to 200 um east toward the beat registers
# (61.7 ps short in top-cts-2).  Detailed placement then legalizes them.

set block [ord::get_db_block]
set inset [ord::microns_to_dbu 3.0]

# Scan registers whose data pin is on a net
proc data_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
        [string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Registers fed by a port's net, directly or through buffers, and those buffers
proc register_loads {net} {
  set registers [data_registers $net]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL"} {
      continue
    }
    set found [data_registers $output]
    if {[llength $found]} {
      lappend buffers $inst
      lappend registers {*}$found
    }
  }
  list $registers $buffers
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  lassign [register_loads $net] registers buffers
  if {[llength $registers] != 1} {
    continue
  }

  # West-edge ports only, where the L2 links and the register port lie
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [concat $buffers $registers] {
    $inst setLocation $inset $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}

utl::info FLW 961 "Input registers: $moved moved beside their ports."

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------

# The L2 write tile numbers and valid flags are registered from a few gates
# after the arbiter's grants, and the placer left their registers beside
# the arbiter, up to 400 um from their ports: after the tree of top-cts-10
# the output l2_wr_tile[4] missed its 550 ps budget by 98.9 ps, while the
# beat select into the L2 write data registers, a longer path from the same
# grants, had 9.7 ps to spare.  A register on the ports of
# VBC_OUTPUT_REGISTER_PORTS that reaches its port through buffers and
# inverters alone moves beside the port with those cells, and its data path
# carries the wire.  A cell of that chain that also drives other logic, such
# as the hold loop of a register with an enable, moves too, and that branch
# carries the wire instead.  The L2 write data and last flags are left to
# the placer, since their beat select has no room.
set output_moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set wanted 0
  foreach pattern $::env(VBC_OUTPUT_REGISTER_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set wanted 1
    }
  }
  set net [$bterm getNet]
  if {!$wanted || $net == "NULL"} {
    continue
  }
  set chain {}
  set register {}
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|INV)} $master] || [llength $chain] > 12} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$register eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] != 0} {
    continue
  }
  # The cells in front of the data input that drive it alone (the hold
  # multiplexer of a register with an enable, and its buffers) move too, so
  # that the hold loop stays short: left beside the arbiter, that loop ran
  # 700 um there and back and missed setup by 62.0 ps (top-cts-12).
  set net [[$register findITerm D] getNet]
  while {$net != "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || [[[$driver getInst] getMaster] isBlock]
        || [$driver getInst] == $register || [llength $chain] > 24} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [concat $chain [list $register]] {
    $inst setLocation $inset $y
    $inst setPlacementStatus PLACED
  }
  incr output_moved
}

utl::info FLW 965 "Output registers: $output_moved moved beside their ports."
