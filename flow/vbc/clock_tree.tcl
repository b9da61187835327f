# =============================================================================
# clock_tree.tcl : core_clk trunk, tile H-tree and register taps
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Wires and buffers
# -----------------------------------------------------------------------------

# Every clock wire is timed with the figures of clock_rc.tcl.  The trunk and
# H-tree were first drawn 0.16 um wide on M6 and M7 by a non-default rule,
# timed at a fifth of the platform's resistance.  The sign-off extraction
# read them at 20 ohm/um, against 28 for the plain clock nets and the model's
# 2.4, so the registers fed from the H-tree columns were clocked up to
# 266 ps after those on the head column's feed (top-signoff-1).  The rule is
# gone, and the trunk routes on plain wires.
source $::env(VBC_CLOCK_RC_TCL)
set_wire_rc -clock {*}$::clock_wire_rc

# At these figures a 237 um step costs about 90 ps, of which the wire's own
# delay is about 67 ps and grows with the square of the step.  Steps of about
# 120 um save some 15 ps every 237 um of trunk.
set tree_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set repeater_spacing 130.0

# Placed clock buffer driving a new clock net
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc center_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Tile clock pins
# -----------------------------------------------------------------------------

set core_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_tile$index" [$inst getName]]} {
      set iterm [$inst findITerm core_clk]
      lappend tile_pins [concat $iterm [center_of [$iterm getBBox]]]
    }
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 931 "Found [llength $tile_pins] tile clock pins, not 8."
}

# Tiles 0 to 3 and 4 to 7 share their pin columns.
set columns {}
set south_y [lindex $tile_pins 0 2]
set north_y [lindex $tile_pins 4 2]
foreach entry [lrange $tile_pins 0 3] {
  lappend columns [lindex $entry 1]
}
set center_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set center_y [expr {($south_y + $north_y) / 2}]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# From the southwest pin north through the middle of the head column to the
# spine's centre line, then east along the spine, with equal repeater steps.
lassign [center_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x pin_y
set tile0_box [[[lindex $tile_pins 0 0] getInst] getBBox]
set trunk_x [expr {[ord::dbu_to_microns [$tile0_box xMin]] / 2}]
set corners [list [list $pin_x $pin_y] [list $trunk_x $pin_y] [list $trunk_x $center_y] \
  [list $center_x $center_y]]
set trunk_length [expr {($trunk_x - $pin_x) + ($center_y - $pin_y) + ($center_x - $trunk_x)}]
set steps [expr {int(ceil($trunk_length / $repeater_spacing))}]
set step [expr {$trunk_length / $steps}]

set net $core_net
for {set i 0} {$i < $steps} {incr i} {
  set distance [expr {$i * $step}]
  foreach {from to} [list 0 1 1 2 2 3] {
    lassign [lindex $corners $from] x0 y0
    lassign [lindex $corners $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set x [expr {$x0 + ($x1 - $x0) * $distance / max($length, 1e-6)}]
      set y [expr {$y0 + ($y1 - $y0) * $distance / max($length, 1e-6)}]
      break
    }
    set distance [expr {$distance - $length}]
  }
  # Trunk buffers stay clear of the die edge and its pins.
  set x [expr {max($x, 2.0)}]
  set y [expr {max($y, 1.0)}]
  set net [tree_buffer clock_trunk_$i $tree_master $x $y $net]
  set trunk_end_x $x
  set trunk_end_net $net
}

# -----------------------------------------------------------------------------
# H-tree to the tile pins
# -----------------------------------------------------------------------------

# Every tile pin is the same wire length from the centre buffer: half the
# span between column pairs, the column pitch, and half the spine height.
# The branch buffers sit one column pitch (175 um) from the centre, with no
# buffer between.  Each tile pin has a buffer of its own at the spine edge,
# so that the column's vertical wire is an M7 clock net and only a stub of
# about a micron reaches the pin.  A net into a tile pin counts as a
# register clock and would route on the signal layers.
set center_net [tree_buffer clock_htree_center $tree_master $center_x $center_y $net]

foreach side {west east} pair {{0 1} {2 3}} {
  set column_a [lindex $columns [lindex $pair 0]]
  set column_b [lindex $columns [lindex $pair 1]]
  set branch_x [expr {($column_a + $column_b) / 2}]
  set branch_net [tree_buffer clock_htree_$side $tree_master $branch_x $center_y $center_net]
  foreach column $pair {
    set column_x [lindex $columns $column]
    set column_net [tree_buffer clock_htree_column$column $tree_master $column_x $center_y \
      $branch_net]
    dict set column_feeds $column [list $column_x $column_net]
    foreach tile [list $column [expr {$column + 4}]] {
      lassign [lindex $tile_pins $tile] iterm pin_x pin_y
      set leaf_y [expr {$tile < 4 ? $pin_y + 0.6 : $pin_y - 0.9}]
      set leaf_net [tree_buffer clock_htree_tile$tile $tree_master $column_x $leaf_y $column_net]
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------

source $::env(ICG_SPLIT_TCL)

# -----------------------------------------------------------------------------
# Register taps
# -----------------------------------------------------------------------------

# Clock gates and plain registers hang on separate taps, so that each group
# can be delayed on its own once the tree is built.  The core_clk sinks are
# split by region as well.  Those in the head column hang on a feed from
# the trunk's last buffer (below), and those east of it on the H-tree
# column buffer of the tile column they lie in.  One tap for the
# whole die had spread its registers over 180 ps, the far ones past the
# insertion limit.  Each core_clk tap sits at the centroid of its own sinks,
# so that no long wire is left between a tap and the root of its tree.  The
# reg_clk taps sit at its port.
set head_east [ord::dbu_to_microns [$tile0_box xMin]]
set column_edges [lmap column {1 2 3} {
  expr {([lindex $columns [expr {$column - 1}]] + [lindex $columns $column]) / 2}
}]

proc sink_region {x head_east column_edges} {
  if {$x < $head_east} {
    return head
  }
  set region 0
  foreach edge $column_edges {
    if {$x >= $edge} {
      incr region
    }
  }
  return column$region
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && ![string match "clock_trunk_*" [[$iterm getInst] getName]]} {
    lassign [center_of [[$iterm getInst] getBBox]] x y
    if {[sink_region $x $head_east $column_edges] eq "head"} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set centroid_x [expr {$sum_x / max($count, 1)}]
set centroid_y [expr {$sum_y / max($count, 1)}]

# The head column's feed leaves the trunk at its last buffer, ahead of the
# H-tree centre, and runs west along the spine to the sinks' centroid with
# two repeaters.  It had left the trunk beside the head column at about
# 100 ps, and 17 delay buffers then made up the difference to the tile
# pins: cells scale with the corner and the trunk's wire does not, so at FF
# the head column's port registers came 100 ps and more before the
# H-tree's (765 of 1,061 port registers over the 50 ps port skew limit in
# top-route-5).  Fed from column 0's H-tree buffer instead, with no delay
# buffer at all, they came 56 ps after the target (a trial of this round),
# so the feed leaves one level earlier and the balance adds a few buffers.
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set feed_net $trunk_end_net
foreach fraction {0.33 0.67} index {0 1} {
  set feed_x [expr {$trunk_end_x + ($centroid_x - $trunk_end_x) * $fraction}]
  set feed_y [expr {$center_y + ($centroid_y - $center_y) * $fraction}]
  set feed_net [tree_buffer clock_tap_feed_$index $tree_master $feed_x $feed_y $feed_net]
}
dict set region_feeds head $feed_net
foreach column {0 1 2 3} {
  dict set region_feeds column$column [lindex [dict get $column_feeds $column] 1]
}

# The merge arbiter's state hangs on a tap of its own (early_register in
# clock_groups.tcl), fed from the feed of the region of its centroid, which
# the balance brings to VBC_EARLY_TAP_PS before the common target.
source $::env(VBC_CLOCK_GROUPS_TCL)

set gated_nets {}
set tap_nets {}
foreach clock {core_clk reg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set groups {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "clock_trunk_*" [$inst getName]]} {
      continue
    }
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set kind gates
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    } else {
      set kind registers
    }
    if {$clock eq "core_clk" && [early_register [$inst getName]]} {
      set region early
    } elseif {$clock eq "core_clk"} {
      set x [lindex [center_of [$inst getBBox]] 0]
      set region [sink_region $x $head_east $column_edges]
    } else {
      set region port
    }
    dict lappend groups [list $region $kind] $iterm
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key region kind
    set members [dict get $groups $key]
    if {$clock eq "core_clk"} {
      set points [lmap iterm $members {center_of [[$iterm getInst] getBBox]}]
      set tap_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set tap_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      if {$region eq "early"} {
        set source [dict get $region_feeds [sink_region $tap_x $head_east $column_edges]]
      } else {
        set source [dict get $region_feeds $region]
      }
      set name ${clock}_${kind}_$region
    } else {
      lassign [center_of [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]] tap_x tap_y
      set tap_x [expr {$tap_x + 2.0}]
      set source $port_net
      set name ${clock}_$kind
    }
    set tap_net [tree_buffer $name $tap_master $tap_x $tap_y $source]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
  }
}

foreach net $gated_nets {
  $net setSigType CLOCK
}
utl::info FLW 932 "Clock tree: trunk of $steps buffers over [format %.0f $trunk_length] um, H-tree to 8 tile pins, [llength $tap_nets] register taps, [llength $gated_nets] clock gates."

# -----------------------------------------------------------------------------
# Tree builder settings
# -----------------------------------------------------------------------------

# The flow reads CTS_ARGS after this hook.  The builder is given the tap and
# gated nets only, so that the trunk and H-tree above them stay as placed.
# Its long-wire repair is left off.  It buffers the trunk and H-tree again
# by their length on plain wires, and it stops on a net marked do-not-touch.
# Its own rule (double spacing) is left off too.  With that rule on the tap
# trees and the clock range narrowed to M6 and M7, global routing stopped at
# once on a corrupted edge count (GRT-0228).
set tree_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -clk_nets [join $tree_nets " "]]
