# =============================================================================
# eco_route.tcl : detailed routing, fill and write after an ECO
# =============================================================================
# Runs after eco.tcl in the same flow variant, in a session of its own, on
# the repaired and globally routed database that eco.tcl wrote.  Every
# signal net is routed along its global route, a net left without a route
# is listed, and the filled result is the variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps continue.
#
# With VBC_ECO_CLEAR = 1 it runs once more on that result when the router
# left markers, and clears them as described below.

source $::env(SCRIPTS_DIR)/load.tcl
set clear [expr {[env_var_exists_and_non_empty VBC_ECO_CLEAR] && $::env(VBC_ECO_CLEAR)}]
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt

if {!$clear} {
  load_design 6_eco_grt.odb 6_1_fill.sdc
  if {![grt::have_routes]} {
    utl::error FLW 950 "ECO: the repaired database has no global routes."
  }
}

# -----------------------------------------------------------------------------
# Markers left by the router
# -----------------------------------------------------------------------------

# The markers that outlast the router's passes sit between a supply's M3
# pad in a grid via stack and the access via of a pin beside it
# (top-eco-10: a register's scan enable pin, its via 14 nm from the VSS
# pad).  The router keeps that access point in every pass, so the cell is
# moved clear of the pad instead, and the nets of every cell that moved are
# routed again; the other nets keep their wires.
proc eco_read_markers {path} {
  set markers {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $nets $x0 $y0 $x1 $y1 $layer]
    }
  }
  close $stream
  return $markers
}

proc eco_box_near {box x0 y0 x1 y1 reach} {
  expr {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
        [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach}
}

if {$clear} {
  load_design 6_1_fill.odb 6_1_fill.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clearance [expr {round(0.05 * $dbu)}]
  set markers [eco_read_markers $drc_report]

  remove_fillers
  global_route -start_incremental

  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getLocation]
  }

  set moved 0
  set moves {}
  foreach marker $markers {
    lassign $marker nets x0 y0 x1 y1 layer
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set supply [lsearch -inline -all -regexp $nets {^(VDD|VSS)$}]
    set signal [lsearch -inline -all -not -regexp $nets {^(VDD|VSS)$}]
    if {[llength $supply] != 1 || [llength $signal] != 1} {
      utl::warn FLW 974 "ECO: marker on $layer at ($x0 $y0) between [join $nets { and }] is not between a supply and one signal, left."
      continue
    }

    # Supply pad and signal pin at the marker
    set pad ""
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
            [eco_box_near $box $x0 $y0 $x1 $y1 [expr {$dbu / 20}]]} {
          set pad $box
        }
      }
    }
    set pin ""
    foreach iterm [[$block findNet [lindex $signal 0]] getITerms] {
      if {[eco_box_near [$iterm getBBox] $x0 $y0 $x1 $y1 [expr {$dbu / 10}]]} {
        set pin $iterm
      }
    }
    if {$pad eq "" || $pin eq ""} {
      utl::warn FLW 975 "ECO: marker on $layer at ($x0 $y0) has no supply pad or no pin of $signal beside it, left."
      continue
    }

    # The smaller of the two shifts, in whole sites, that takes the pin
    # clear of the pad's edge
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set right [expr {[$pad xMax] + $clearance - [$pin_box xMin]}]
    set left [expr {[$pin_box xMax] - ([$pad xMin] - $clearance)}]
    set shift [expr {$right <= $left ? $right : -$left}]
    set shift [expr {($shift > 0 ? 1 : -1) * int(ceil(abs($shift) / double($site_width))) * $site_width}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
    lappend moves [list $pin $pad]
    utl::info FLW 976 "ECO: [$inst getName] moved [expr {$shift / double($dbu)}] um, clear of the $supply pad at [$pin getName] (marker on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}])."
  }
  if {$moved == 0} {
    utl::error FLW 977 "ECO: [llength $markers] markers left and no cell moved to clear them."
  }

  detailed_placement
  check_placement -verbose

  # The legalizer may have put a cell back beside its pad.
  foreach move $moves {
    lassign $move pin pad
    set pin_box [$pin getBBox]
    if {[$pin_box xMax] > [$pad xMin] - $clearance && [$pin_box xMin] < [$pad xMax] + $clearance} {
      utl::warn FLW 979 "ECO: [[$pin getInst] getName]/[[$pin getMTerm] getName] is still beside its pad after legalizing."
    }
  }

  # Nets of every cell that moved, the legalizer's moves included
  set cleared 0
  foreach inst [$block getInsts] {
    if {[dict get $placed_before [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::info FLW 978 "ECO: $moved cells moved at [llength $markers] markers, $cleared nets to route again."
  global_route -end_incremental
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
detailed_route -output_drc $drc_report -verbose 1

# Unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
set stream [open $::env(REPORTS_DIR)/6_eco_unrouted.rpt w]
puts $stream [join $unrouted "\n"]
close $stream
if {[llength $unrouted]} {
  utl::warn FLW 953 "ECO: [llength $unrouted] nets without a route, [lindex $unrouted 0] first."
}

# -----------------------------------------------------------------------------
# Fill and write
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
