# =============================================================================
# flat_timing.tcl : flat timing of the unit across both levels
# =============================================================================

# Run from the project's root by make flat-timing, which sets the FLAT_*
# variables, one session a corner and mode.

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set tag          "flat_timing $corner $mode"

set insertion_limit_ps  595.0
set tile_skew_limit_ps  80.0
set unit_skew_limit_ps  100.0
set slack_limit_ps      0.0

if {[catch {

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set corner_tag   [dict get {slow SS typical TT fast FF} $corner]
set sdc          [dict get {func constraints/vbc_func.sdc shift constraints/vbc_shift.sdc} $mode]
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set top_spef     $::env(FLAT_TOP_SPEF)
set tiles        $::env(FLAT_TILES)
set report_dir   $::env(FLAT_REPORTS)
set work_dir     $report_dir
file mkdir $report_dir

source [file dirname [info script]]/sta/link_unit.tcl

# -----------------------------------------------------------------------------
# Parasitic annotation
# -----------------------------------------------------------------------------

# Tie cells drive constant nets, the clock tree's dummy loads (clkload) leave
# their outputs open, and an input port may drive no load (unused bits of
# reg_wdata). Their missing wires change no timing.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set stream [open $report_dir/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "no annotation summary in $report_dir/annotation.rpt"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set cell [get_cells -quiet [file dirname $driver]]
  if {[llength $cell] == 1 && [regexp {^TIE} [get_property $cell ref_name]]} continue
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} continue
  set port [get_ports -quiet $driver]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $driver]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
  }
  incr unannotated
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/hold.rpt
report_clock_latency > $report_dir/clock_latency.rpt

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Every flop in both levels is rising-edge, so the rise arrival at a clock
# pin, midway between its early and late values as sign-off counts clock
# latency, is its insertion delay. Skew is the spread of those arrivals.
set registers [all_registers -edge_triggered -clock_pins]
if {![llength $registers]} { error "no registers" }

# A register that no clock reaches leaves its paths untimed, so it fails.
set latency [dict create]
set unclocked {}
foreach pin $registers {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set name  [get_full_name $pin]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked "$name ($late)"
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set group top
  set first [lindex [split $name /] 0]
  if {$first in $tiles} { set group $first }
  dict lappend latency $group $arrival
  dict lappend latency unit $arrival
}

set stream [open $report_dir/clock_tree.rpt w]
puts $stream [format "%-8s %10s %14s %14s %10s" group registers "min (ps)" "max (ps)" "skew (ps)"]
set tile_skew_worst 0.0
set tile_worst      ""
foreach group [concat top $tiles unit] {
  if {![dict exists $latency $group]} { error "no registers in $group" }
  set values [dict get $latency $group]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  dict set figures $group [list $low $high $spread]
  puts $stream [format "%-8s %10d %14.1f %14.1f %10.1f" $group [llength $values] $low $high $spread]
  if {$group in $tiles && $spread >= $tile_skew_worst} {
    set tile_skew_worst $spread
    set tile_worst $group
  }
}
close $stream
lassign [dict get $figures unit] unit_low insertion unit_skew

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set failures {}
if {$setup_wns < $slack_limit_ps}            { lappend failures "setup slack" }
if {$hold_wns < $slack_limit_ps}             { lappend failures "hold slack" }
if {$insertion > $insertion_limit_ps}        { lappend failures "insertion delay" }
if {$unit_skew > $unit_skew_limit_ps}        { lappend failures "unit skew" }
if {$tile_skew_worst > $tile_skew_limit_ps}  { lappend failures "tile skew" }
if {$unannotated}                            { lappend failures "unannotated nets" }
if {[llength $unclocked]}                    { lappend failures "registers without clock" }

set figures_text [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, insertion %.1f ps (max %.0f), skew unit %.1f ps (max %.0f), tile %.1f ps at %s (max %.0f), %d registers, %d unannotated drivers" \
  $setup_wns $setup_tns $hold_wns $hold_tns $insertion $insertion_limit_ps \
  $unit_skew $unit_skew_limit_ps $tile_skew_worst $tile_worst $tile_skew_limit_ps \
  [llength $registers] $unannotated]
if {[llength $unclocked]} {
  append figures_text [format ", %d registers without clock (%s first)" [llength $unclocked] [lindex $unclocked 0]]
}

puts [exec cat $report_dir/clock_tree.rpt]
if {[llength $failures]} {
  puts "$tag: FAIL ([join $failures {, }]): $figures_text"
  exit 1
}
puts "$tag: PASS: $figures_text"

} message]} {
  puts "$tag: FAIL (could not run: $message)"
  exit 1
}
exit 0
