# ==============================================================================
# useful_skew.tcl : later clocks for register groups that miss setup
# ==============================================================================
# The tile's longest paths, from the depth slots into the residual summary
# (about 30 levels), end on registers behind clock gates, which take their
# clock about 30 ps before the latest plain registers, and the paths that
# leave those registers had 50 to 150 ps to spare after the tree
# (tile-cts-6a). Each clock gate or leaf buffer whose registers miss setup
# by more than VBC_SKEW_SLACK_PS gets a chain of small buffers in front of
# its clock input, for half the gap between the worst slack into and out of
# its registers, and no more than brings the slack in to VBC_SKEW_TARGET_PS.
# No register is delayed past the latest one or past the earliest plus
# VBC_SKEW_SPREAD_PS, which keeps the tile's clock skew under its limit.
# Registers that a port reaches through logic, or that reach one, keep
# their clock, since the port budgets count from it. The caller loads the
# parasitics and estimates the new nets.

source $::env(VBC_CLOCK_GROUPS_TCL)
set ::clock_delay_prefix skew_delay
set buffer_delay 20.0
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Scan inputs reach every register and are left out.
proc port_registers {io_type} {
  set block [ord::get_db_block]
  set registers [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $io_type && [$bterm getNet] != "NULL" && [[$bterm getNet] getSigType] ne "CLOCK"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$io_type eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] != "NULL"} {
        if {[[$iterm getMTerm] getName] ni {SE SI}} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$io_type eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] != "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $registers
}

set port_registers [dict merge [port_registers INPUT] [port_registers OUTPUT]]

# ------------------------------------------------------------------------------
# Register clock spread
# ------------------------------------------------------------------------------

set register_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin != "NULL" && [$inst findITerm GCLK] == "NULL" && [$clock_pin getNet] != "NULL"} {
    lappend register_arrivals {*}[arrivals [list $clock_pin]]
  }
}
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set ceiling [expr {max($latest, $earliest + $::env(VBC_SKEW_SPREAD_PS))}]
puts [format "Useful skew: register clocks %.1f to %.1f ps, ceiling %.1f ps, %d port registers kept" \
  $earliest $latest $ceiling [dict size $port_registers]]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each clock driver of a failing endpoint roots one group: a gate with its
# registers, or a leaf buffer with the registers and gates below it.
set roots [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max -$::env(VBC_SKEW_SLACK_PS)] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {![llength $cell]} {
    continue
  }
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    continue
  }
  foreach driver [[$clock_pin getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict set roots [[$driver getInst] getName] 1
    }
  }
}

set requests {}
foreach name [dict keys $roots] {
  set root [$block findInst $name]
  set gate [expr {[$root findITerm GCLK] != "NULL"}]
  set output [$root findITerm [expr {$gate ? "GCLK" : "Y"}]]
  set input [$root findITerm [expr {$gate ? "CLK" : "A"}]]
  if {$output == "NULL" || $input == "NULL" || [$output getNet] == "NULL"} {
    continue
  }

  set sinks [sinks_below [$output getNet]]
  foreach sink $sinks {
    set gate_output [[$sink getInst] findITerm GCLK]
    if {$gate_output != "NULL" && [$gate_output getNet] != "NULL"} {
      lappend sinks {*}[sinks_below [$gate_output getNet]]
    }
  }
  set kept [dict exists $port_registers $name]
  foreach sink $sinks {
    if {[dict exists $port_registers [[$sink getInst] getName]]} {
      set kept 1
    }
  }
  set sink_arrivals [arrivals $sinks]
  if {$kept || ![llength $sink_arrivals]} {
    continue
  }

  set clock_pins $sinks
  if {$gate} {
    lappend clock_pins $input
  }
  set registers [get_cells -of_objects [lmap sink $clock_pins {sta::find_pin [$sink getName]}]]
  set in_slack 1e6
  foreach path [find_timing_paths -path_delay max -to $registers -group_path_count 1] {
    set in_slack [get_property $path slack]
  }
  set out_slack 1e6
  foreach path [find_timing_paths -path_delay max -from $registers -group_path_count 1] {
    set out_slack [get_property $path slack]
  }
  set room [expr {$ceiling - [tcl::mathfunc::max {*}$sink_arrivals]}]
  set delay [expr {min(($out_slack - $in_slack) / 2.0, $::env(VBC_SKEW_TARGET_PS) - $in_slack, $room)}]
  set count [expr {max(0, int($delay / $buffer_delay))}]
  puts [format "Useful skew: %-36s %3d sinks, in %7.1f ps, out %7.1f ps, room %5.1f ps, %d buffers" \
    $name [llength $sinks] $in_slack $out_slack $room $count]
  if {$count} {
    lappend requests [list $input $count]
  }
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

set added 0
foreach request $requests {
  lassign $request input count
  delay_input $input $count
  incr added $count
}
utl::info FLW 951 "Useful skew: $added buffers in front of [llength $requests] clock drivers."
