# =============================================================================
# eco_drive.tcl : drive strength steps of the ECO, ahead of its timing repair
# =============================================================================

# Pins of the paths that miss setup, worst first, at most `count` paths.
proc eco_missing_path_pins {count} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count $count -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

proc eco_pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The flow bars the scan flops from the resizer (SDF* in its list), so a
# scan flop keeps its x1 drive however much it carries.  On tile-eco-2 the
# worst path began at a SDFHx1 whose QN switched in 183 ps into 18 fF.  A
# register that launches a missing path with an output slew over the limit
# gets the x3 size of its own cell, which has the same pins.
proc eco_register_drive {slew_limit_ps} {
  set swapped 0
  foreach name [eco_missing_path_pins 1000] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDFH|DFFHQN)x[12](_ASAP7_75t_[A-Z]+)$} $cell -> family vt]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit_ps} {
      continue
    }
    set stronger [get_lib_cells -quiet */${family}x3${vt}]
    if {[llength $stronger] == 0} {
      continue
    }
    replace_cell $inst [lindex $stronger 0]
    incr swapped
    puts [format "Register drive: %s %s to %s (output slew %.1f ps)" \
            [get_full_name $inst] $cell [get_name [lindex $stronger 0]] $slew]
  }
  utl::info FLW 955 "ECO: $swapped registers given the x3 drive."
}

# Cuts a list of {pin x y} into groups of at most `size`, halving the wider
# side of each group's box.
proc eco_cut_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_cut_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [eco_cut_groups [lrange $sorted $half end] $size]]
}

# The resizer's rebuffering failed on the same paths (RSZ-0075) and left a
# BUFx24 driving 82 loads over the decoder, whose farthest pin came 145 ps
# after its driver.  A net on a missing path with more loads than the
# limit gets a buffer for each group of at most half that many loads.
proc eco_split_fanout {fanout buffer_name} {
  set buffer [lindex [get_lib_cells */$buffer_name] 0]
  set group_size [expr {max(2, $fanout / 2)}]
  set split 0
  set added 0
  set done [dict create]
  foreach name [eco_missing_path_pins 1000] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set net_name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $done $net_name] || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set done $net_name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $fanout} {
      continue
    }
    set items {}
    foreach load $loads {
      lappend items [concat [list [get_full_name $load]] [eco_pin_location $load]]
    }
    set groups [eco_cut_groups $items $group_size]
    foreach group $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach item $group {
        lappend pins [sta::find_pin [lindex $item 0]]
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      set n [llength $group]
      incr added
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name eco_split_$added -net_name eco_split_net_$added
    }
    incr split
    puts [format "Fanout split: %s, %d loads in %d groups" $net_name [llength $loads] [llength $groups]]
  }
  utl::info FLW 956 "ECO: $split nets split, $added buffers added."
}
