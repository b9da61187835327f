# =============================================================================
# clock_trim.tcl : register clock leaves trimmed on the routed top
# =============================================================================
# Sourced by eco.tcl with the routed top's extraction loaded.  The balance
# after the tree (clock_balance.tcl) brought every register tap to the tile
# registers' insertion with estimated wires, and the extraction read some
# taps far from that estimate: on top-route-6 the head column's registers
# came at 642 to 733 ps at SS, against 706 to 740 in the estimate, while the
# tiles' registers stood at about 725 ps.  The tile pins are first brought
# to the latest of them.  Then the registers of each leaf net of the
# core_clk tree that are early against the tile registers' insertion on
# average get a chain of small buffers of their own, placed at the leaf's
# driver, and a register that is still one buffer early after that gets a
# chain of its own.  Late leaves are left as they are.  Registers far from
# their leaf buffer get a buffer of their own first.

source $::env(VBC_CLOCK_GROUPS_TCL)

# A second round on a trimmed top names its buffers clock_trim2_N, and so on.
set block [ord::get_db_block]
set ::clock_delay_prefix clock_trim
for {set trim_round 2} {[$block findInst ${::clock_delay_prefix}_1] != "NULL"} {incr trim_round} {
  set ::clock_delay_prefix clock_trim$trim_round
}

# -----------------------------------------------------------------------------
# Tile pins
# -----------------------------------------------------------------------------

# The H-tree's branches read differently in the extraction: on top-route-6
# the east tiles' clock pins came at 467 to 476 ps and the west tiles' at
# 502 to 516 ps at SS, and an east tile's bank input missed setup by 35 ps
# against the port budget.  Each pin that is a buffer early against the
# latest gets a chain beside its H-tree buffer.
#
# Only the first round does this.  The first round's session put the pins
# at 502.2 to 528.8 ps, and the second round's extraction read them spread
# by about as much again (501.3 to 531.3 ps, top-eco-10).  Bringing them
# to the latest once more raised their mean, and with it the registers'
# target, by about 15 ps a round with no gain in spread.
set tile_pins [tile_clock_pins]
set pin_arrivals [lmap iterm $tile_pins {arrival $iterm}]
set latest_pin [tcl::mathfunc::max {*}$pin_arrivals]
set pin_buffers 0
set first_round [expr {$::clock_delay_prefix eq "clock_trim"}]
foreach iterm $tile_pins pin_arrival $pin_arrivals {
  set count [expr {$first_round ? int(($latest_pin - $pin_arrival) / 20.0) : 0}]
  if {$count > 0} {
    set location {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set location [[$other getInst] getLocation]
      }
    }
    delay_inputs [list $iterm] $count $location
    incr pin_buffers $count
  }
}
set trimmed_pins [lmap iterm $tile_pins {arrival $iterm}]
puts [format "Clock trim: tile pins %.1f to %.1f ps before, %.1f to %.1f ps after, %d buffers" \
  [tcl::mathfunc::min {*}$pin_arrivals] $latest_pin \
  [tcl::mathfunc::min {*}$trimmed_pins] [tcl::mathfunc::max {*}$trimmed_pins] $pin_buffers]

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

set pin_mean [expr {[tcl::mathop::+ {*}$trimmed_pins] / [llength $trimmed_pins]}]
set tile_insertion [string trim [read [open $::env(VBC_TILE_INSERTION)]]]
set target [expr {$pin_mean + $tile_insertion}]

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# A register is a clock sink with neither a buffer's nor a gate's output.
proc is_register {iterm} {
  set inst [$iterm getInst]
  expr {![[$inst getMaster] isBlock] && [$inst findITerm Y] == "NULL"
        && [$inst findITerm GCLK] == "NULL"}
}

# Output of a clock buffer or gate, or NULL
proc clock_output {inst} {
  foreach pin {Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Every net below a clock net that clocks registers, with its driver's
# location and those registers: {location registers}
proc register_leaves {net} {
  set leaves {}
  set registers {}
  set location {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set location [$inst getLocation]
      continue
    }
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set output [clock_output $inst]
    if {[is_register $iterm]} {
      lappend registers $iterm
    } elseif {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend leaves {*}[register_leaves [$output getNet]]
    }
  }
  if {[llength $registers] && [llength $location]} {
    lappend leaves [list $location $registers]
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# On top-route-6 and top-eco-2 four enc credit registers stood far from
# their leaf buffer and read 78.8 ps of clock slew at TT, against 60.  A
# register whose clock slew is over 70 ps at the worst corner loaded (about
# 55 ps at TT) gets, with the others of its net that are over, a buffer of
# their own at their centre.  This comes before the trim, which then counts
# the buffer into their arrival.
set slew_buffers 0
foreach leaf [register_leaves [[$block findBTerm core_clk] getNet]] {
  set iterms {}
  foreach iterm [lindex $leaf 1] {
    if {[get_property [sta::find_pin [$iterm getName]] slew_max] > 70.0} {
      lappend iterms $iterm
    }
  }
  if {![llength $iterms]} {
    continue
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "Clock slew: %d registers on %s over 70 ps, the first %s" \
    [llength $iterms] [[[lindex $iterms 0] getNet] getName] [[lindex $iterms 0] getName]]
  delay_inputs $iterms 1 $centre
  incr slew_buffers
}
utl::info FLW 962 "Clock slew: $slew_buffers buffers in front of registers far from their leaf."

set leaves [register_leaves [[$block findBTerm core_clk] getNet]]

# -----------------------------------------------------------------------------
# Trim
# -----------------------------------------------------------------------------

# A buffer is counted as 20 ps, a little more than a BUFx2 chain stage read
# in the extraction (17 to 20 ps at SS), so that every leaf approaches the
# target from below.  A chain never takes a register's launch slack below
# 10 ps: the second round's trial trimmed the merge FIFO head flags, which
# launch the top's worst paths, and took 31 ps of setup from them.
set buffer_delay 20.0

# Worst setup slack at an instance's pins, in ps
proc slack_at {inst pins} {
  set worst 1e9
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      set worst [expr {min($worst, [get_property [sta::find_pin [$iterm getName]] slack_max])}]
    }
  }
  return $worst
}

# Buffers that a register's launch slack can pay for
proc launch_room {iterm} {
  set slack [slack_at [$iterm getInst] {Q QN}]
  expr {$slack > 1e6 ? 1000 : int(max(0.0, $slack - 10.0) / $::buffer_delay)}
}

set requests {}
set before {}
foreach leaf $leaves {
  lassign $leaf location registers
  set timed {}
  foreach iterm $registers {
    set value [arrival $iterm]
    if {abs($value) < 1e6} {
      lappend timed [list $iterm $value]
    }
  }
  if {![llength $timed]} {
    continue
  }
  set values [lmap entry $timed {lindex $entry 1}]
  lappend before {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set rooms [lmap entry $timed {launch_room [lindex $entry 0]}]
  set shared [expr {min(int(max(0.0, $target - $mean) / $buffer_delay), [tcl::mathfunc::min {*}$rooms])}]
  if {$shared > 0} {
    lappend requests [list [lmap entry $timed {lindex $entry 0}] $shared $location]
  }
  foreach entry $timed room $rooms {
    lassign $entry iterm value
    set own [expr {min(int(($target - $shared * $buffer_delay - $value) / $buffer_delay), $room - $shared)}]
    if {$own > 0} {
      lappend requests [list [list $iterm] $own {}]
    }
  }
}

# The shared chains go in first, so that a register's own chain follows its
# leaf's.
set added 0
set trimmed 0
foreach request $requests {
  lassign $request iterms count location
  delay_inputs $iterms $count $location
  incr added $count
  incr trimmed
}

set before [lsort -real $before]
puts [format "Clock trim: target %.1f ps (tile pins %.1f ps plus %s ps); registers before %.1f to %.1f ps, mean %.1f ps" \
  $target $pin_mean $tile_insertion [lindex $before 0] [lindex $before end] \
  [expr {[tcl::mathop::+ {*}$before] / [llength $before]}]]
utl::info FLW 961 "Clock trim: [llength $leaves] register leaves, $trimmed chains of $added buffers."

# -----------------------------------------------------------------------------
# Early registers
# -----------------------------------------------------------------------------

# On top-eco-3 the merge path from the FIFO head flags and the arbiter mask
# to the L2 write register missed setup by up to 151 ps at SS, while the
# paths into those flags had 170 ps or more to spare.  The L2 write register
# is a port register and keeps its clock.  A register whose launch slack is
# short and whose capture slack is larger is clocked earlier by half the
# difference, at most VBC_CLOCK_EARLY_PS, from a chain of its own that
# starts on the nearest strong clock net upstream early enough.

# Strong clock nets above a sink, nearest first: {net arrival}
proc strong_sources {iterm} {
  set sources {}
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^BUFx(12|16|24)} [[$inst getMaster] getName]]} {
      lappend sources [list $net [arrival $driver]]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $sources
}

# A port register is joined to a port through logic alone, and keeps its
# clock for the port skew and budgets.  The port-open stages of the reset
# block count too, since their outputs qualify the ports.  A search that
# meets more than 50,000 cells stops and counts as a port.
proc port_register {inst} {
  set seen [dict create]
  set forward {}
  set backward {}
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend forward [$iterm getNet]
    }
  }
  foreach pin {D SETN RESETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend backward [$iterm getNet]
    }
  }
  foreach {direction nets} [list OUTPUT $forward INPUT $backward] {
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq $direction} {
          continue
        }
        set cell [$iterm getInst]
        if {[dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[dict size $seen] > 50000} {
          return 1
        }
        if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] != "NULL"} {
          continue
        }
        foreach other [$cell getITerms] {
          if {[$other getIoType] eq $direction && [$other getNet] != "NULL" && ![[$other getNet] isSpecial]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return 0
}

# Chain of count buffers from a net to one clock input, at the input's cell
proc early_chain {iterm net count} {
  $iterm disconnect
  $iterm connect $net
  delay_inputs [list $iterm] $count
}

# Moves a clock input to a chain of its own from the nearest strong clock
# net upstream that is early enough for it to arrive at wanted (ps).
# Returns {net count}, or nothing if no such net was found.
proc chain_from_upstream {iterm wanted} {
  foreach source [strong_sources $iterm] {
    lassign $source net source_arrival
    set count [expr {int(round(($wanted - $source_arrival - 10.0) / $::buffer_delay))}]
    if {$count >= 1} {
      early_chain $iterm $net $count
      return [list $net $count]
    }
  }
  return {}
}

# The step is skipped while it is off, since its candidate search walks the
# logic around every register that is short of launch slack.
set candidates {}
set early_count 0
if {$::env(VBC_CLOCK_EARLY_COUNT) > 0} {
  set early_limit $::env(VBC_CLOCK_EARLY_PS)
  foreach iterm [sinks_below [[$block findBTerm core_clk] getNet]] {
    if {![is_register $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set launch [slack_at $inst {Q QN}]
    set capture [slack_at $inst {D}]
    if {$launch < $::env(VBC_CLOCK_EARLY_SLACK_PS) && $capture - $launch > 60.0
        && ![port_register $inst]} {
      lappend candidates [list $iterm $launch $capture]
    }
  }

  # The worst launch slack goes first, and the count is bounded, because every
  # early register costs hold buffers on its short paths.
  set candidates [lsort -real -index 1 $candidates]
  foreach candidate [lrange $candidates 0 [expr {$::env(VBC_CLOCK_EARLY_COUNT) - 1}]] {
    lassign $candidate iterm launch capture
    set inst [$iterm getInst]
    set shift [expr {min($early_limit, ($capture - $launch) / 2.0)}]
    set chain [chain_from_upstream $iterm [expr {[arrival $iterm] - $shift}]]
    if {[llength $chain]} {
      lassign $chain net count
      incr early_count
      puts [format "Clock early: %s by %.1f ps (launch %.1f ps, capture %.1f ps), %d buffers from %s" \
        [$inst getName] $shift $launch $capture $count [$net getName]]
    }
  }
}
utl::info FLW 963 "Clock early: $early_count of [llength $candidates] candidate registers clocked earlier."

# -----------------------------------------------------------------------------
# Late port registers
# -----------------------------------------------------------------------------

# Sign-off bounds the spread of the port registers' clock arrivals about
# their mean (50 ps at SS).  The trim brings every register towards the tile
# registers' insertion, later than most port registers, and on top-eco-8 a
# port-open stage of the reset block came 56.2 ps after their mean.  The
# port registers are those that an input port reaches, or that reach an
# output port, through logic alone (the scan ports, held by case analysis in
# functional mode, and the clock ports aside).  One that is more than VBC_PORT_SKEW_PS after their
# mean at the worst corner loaded is moved to a chain of its own from the
# nearest strong clock net upstream that is early enough, so as to come
# 15 ps after the mean.
if {[info commands eco_estimate_new_nets] ne ""} {
  eco_estimate_new_nets trim
}
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_insts [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set port_insts [$inst getName] $inst
  }
}
# Registers of the core_clk tree only; reg_clk's have a check of their own.
set core_registers [dict create]
foreach leaf $leaves {
  foreach iterm [lindex $leaf 1] {
    dict set core_registers [$iterm getName] 1
  }
}
set port_clocks {}
dict for {name inst} $port_insts {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock != "NULL" && [dict exists $core_registers [$clock getName]]} {
    lappend port_clocks $clock
  }
}
set port_values [arrivals $port_clocks]
set port_moved 0
if {[llength $port_values]} {
  set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
  set port_limit [expr {$port_mean + $::env(VBC_PORT_SKEW_PS)}]
  puts [format "Port registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $port_values] \
    [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $port_mean]
  foreach iterm $port_clocks {
    set value [arrival $iterm]
    if {abs($value) > 1e6 || $value <= $port_limit} {
      continue
    }
    set chain [chain_from_upstream $iterm [expr {$port_mean + 15.0}]]
    if {[llength $chain]} {
      lassign $chain net count
      incr port_moved
      puts [format "Port register %s: clock at %.1f ps, %d buffers from %s" \
        [[$iterm getInst] getName] $value $count [$net getName]]
    } else {
      puts [format "Port register %s: clock at %.1f ps, no strong clock net upstream early enough" \
        [[$iterm getInst] getName] $value]
    }
  }
}
utl::info FLW 964 "Clock trim: $port_moved late port registers moved to chains of their own."

# -----------------------------------------------------------------------------
# Early tap registers
# -----------------------------------------------------------------------------

# The registers on the early tap (VBC_EARLY_TAP_REGISTERS) launch the merge
# path and have short paths that miss hold.  The tree stage keeps their
# output nets from its repair (clock_balance.tcl), but the flow's repair
# after global routing has no such guard: on top-route-7 it put hold
# buffers on 6 of the 17 output nets, two in a row behind head flag 5
# (hold56129, hold56130, about 60 ps at SS), and that flag launched the
# top's second worst path at -102.9 ps (top-signoff-11).  Hold buffers named
# by that repair (holdN) within four buffers of an early register's output
# are removed here, the nets that each joined become one new net, which
# gets the ECO's wire estimate, and eco.tcl keeps the registers' output
# nets from its own hold repair, which must then mend hold further along.
proc hold_buffers_below {net depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $output == "NULL" || [$output getNet] == "NULL"
        || [string match early_scan_* [$inst getName]]} {
      continue
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
    lappend found {*}[hold_buffers_below [$output getNet] [expr {$depth - 1}]]
  }
  return $found
}

set early_outputs {}
foreach inst [$block getInsts] {
  if {![early_register [$inst getName]]} {
    continue
  }
  foreach pin {Q QN} {
    set output [$inst findITerm $pin]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend early_outputs $output
    }
  }
}
# eco.tcl's eco_remove_buffer takes each out.  The walk stops at the scan
# output buffers that the tree stage gave these registers (early_scan_N):
# the hold buffers behind them are on scan paths, which do not reach the
# merge.  On the first run of top-eco-12 the walk passed them and took out
# 15 such buffers, which the ECO's hold repair then put back.
set removed_names {}
foreach output $early_outputs {
  foreach buffer [hold_buffers_below [$output getNet] 4] {
    set name [$buffer getName]
    if {$name ni $removed_names && [eco_remove_buffer $buffer]} {
      lappend removed_names $name
    }
  }
}

set ::eco_hold_kept_pins [lmap output $early_outputs {$output getName}]
utl::info FLW 967 "Early tap: [llength $removed_names] hold buffers removed below the early registers ([join $removed_names {, }]), [llength $::eco_hold_kept_pins] register outputs kept from the ECO's hold repair."
