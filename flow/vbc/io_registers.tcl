# =============================================================================
# io_registers.tcl : input registers moved beside their ports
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
