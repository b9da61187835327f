# =============================================================================
# strip_guard.tcl : bank port strips kept for the bank port logic
# =============================================================================
# The rows between each tile's outer edge and the die edge exist for the
# bank port buffers and the port qualification gates.  Global placement is
# driven by wire length, and a cell whose nets join the spine to a west-edge
# port has the same length whether it sits in the spine or beyond a tile, so
# it also filled these rows: the L2 write link's output inverter of
# l2_wr_tile[4], a port-open stage with its clock and scan enable, and their
# repair buffers (top-route-5).  Their nets crossed the tile on M7 alone, in
# gcell columns under the M7 straps that have no vertical track left, and
# global routing ran 17 extra rounds to clear them.  Sign-off read the
# crossing inverter 174 ps late at its port and the port-open stage's clock
# pin at a 567 ps slew.
#
# After global placement, a cell in a strip that has no pin on a bank net (a
# bank port or a tile's bank pin) moves straight across the tile to the
# spine's edge.  Detailed placement then legalizes it there.

set block [ord::get_db_block]

# Tile outlines and the band between the two tile rows
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_boxes [$inst getBBox]
  }
}
if {[llength $tile_boxes] != 8} {
  utl::error FLW 972 "Strip guard: found [llength $tile_boxes] tiles, not 8."
}
set tiles_west [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]]
set tiles_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set tiles_south [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]
set tiles_north [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
# The spine lies between the south row's north edge and the north row's
# south edge.
set spine_south [tcl::mathfunc::max {*}[lmap box $tile_boxes {
  expr {[$box yMin] == $tiles_south ? [$box yMax] : 0}
}]]
set spine_north [tcl::mathfunc::min {*}[lmap box $tile_boxes {
  expr {[$box yMax] == $tiles_north ? [$box yMin] : 1 << 40}
}]]
set inset [ord::microns_to_dbu 2.0]

# A bank net carries a bank port or a tile's bank pin.
proc on_bank_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match "bank_*" [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] &&
          [string match "bank_*" [[$other getMTerm] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $tiles_west || ($y > $tiles_south && $y < $tiles_north && $x < $tiles_east)} {
    continue
  }
  if {$y >= $spine_south && $y <= $spine_north} {
    continue
  }
  if {[on_bank_net $inst]} {
    incr kept
    continue
  }
  # Across the tile row to the nearer spine edge
  set target [expr {$y < $spine_south ? $spine_south + $inset : $spine_north - $inset}]
  $inst setLocation [$box xMin] [expr {$target - ([$box yMax] - [$box yMin]) / 2}]
  incr moved
}
utl::info FLW 973 "Strip guard: $moved cells moved to the spine, $kept bank cells kept in the strips."
