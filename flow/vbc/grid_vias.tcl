# =============================================================================
# grid_vias.tcl : V6 cut spacing in the top grid's via stacks
# =============================================================================
# The grid's M2-to-M7 stacks got V6 arrays of eight 32 nm cuts 34 nm apart,
# and the kit's deck wants 45 nm (V6.S.1-2-3, 133,549 markers in the 630
# windows that top-signoff-3 checked).  pdn.tcl now asks for a 78 nm cut
# pitch.  On a grid built before that, each such array is replaced here by
# one of seven cuts 46 nm apart inside the same M6 and M7 shapes, so no
# signal wire meets a new shape.

set block [ord::get_db_block]
set min_spacing 45
set spacing 46

# -----------------------------------------------------------------------------
# Replacement vias
# -----------------------------------------------------------------------------

# One replacement for each crowded V6 via of the grid, with the old metal
# extents kept: cuts of the same size, 46 nm apart, as many as fit.
set replacements [dict create]
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6" || [$params getXCutSpacing] >= $min_spacing} {
    continue
  }
  set cut [$params getXCutSize]
  set columns [$params getNumCutCols]
  set span [expr {$columns * $cut + ($columns - 1) * [$params getXCutSpacing]}]
  set bottom_width [expr {$span + 2 * [$params getXBottomEnclosure]}]
  set top_width [expr {$span + 2 * [$params getXTopEnclosure]}]
  set fit [expr {($span + $spacing) / ($cut + $spacing)}]
  set new_span [expr {$fit * $cut + ($fit - 1) * $spacing}]

  set new_params [odb::dbViaParams]
  $new_params setBottomLayer [$params getBottomLayer]
  $new_params setCutLayer [$params getCutLayer]
  $new_params setTopLayer [$params getTopLayer]
  $new_params setXCutSize $cut
  $new_params setYCutSize [$params getYCutSize]
  $new_params setXCutSpacing $spacing
  $new_params setYCutSpacing [$params getYCutSpacing]
  $new_params setNumCutRows [$params getNumCutRows]
  $new_params setNumCutCols $fit
  $new_params setXBottomEnclosure [expr {($bottom_width - $new_span) / 2}]
  $new_params setYBottomEnclosure [$params getYBottomEnclosure]
  $new_params setXTopEnclosure [expr {($top_width - $new_span) / 2}]
  $new_params setYTopEnclosure [$params getYTopEnclosure]

  set new_via [odb::dbVia_create $block "[$via getName]_spaced"]
  $new_via setViaParams $new_params
  dict set replacements [$via getName] $new_via
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set swapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] == "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      if {![dict exists $replacements $name]} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $replacements $name] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr swapped
    }
  }
}
utl::info FLW 981 "Grid vias: [dict size $replacements] V6 arrays respaced, $swapped placed vias replaced."
