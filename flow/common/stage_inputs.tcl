# ==============================================================================
# stage_inputs.tcl : canonical inputs of one flow stage
# ==============================================================================
# Prints every setting that the stage reads, and a hash of each project file
# named in them.  The Makefile hashes this text to decide whether the stage
# must run again.  Settings that the flow does not list by stage count for
# every stage, except the project's own below.  Make's own variables and the
# calling Makefile's lower-case ones are left out.

lassign $argv vars_file stage flow_home project_dir

set project_stages {
  SYNTH_SCRIPT            synth
  CLOCK_GATE_CELL         synth
  CLOCK_GATE_MIN_FLOPS    synth
  TILE_RTL                synth
  TILE_UTILIZATION        floorplan
  TILE_ASPECT             floorplan
  TILE_MARGIN             floorplan
  SCAN_ENABLE             floorplan
  SCAN_EN_FREE            floorplan
  VBC_GATE_TIES_TCL       floorplan
  VBC_SCAN_SWAP_TCL       floorplan
  SCAN_CHAINS             place
  VBC_STRIP_GUARD_TCL     place
  VBC_IO_REGISTERS_TCL    place
  VBC_OUTPUT_REGISTER_PORTS place
  VBC_SCAN_THREAD_TCL     place
  VBC_SDC_FILE            cts
  ICG_GROUP_SIZE          cts
  ICG_SPLIT_CELL          cts
  ICG_SPLIT_TCL           cts
  VBC_TILE_INSERTION      cts
  VBC_CTS_REPAIR_TCL      cts
  VBC_CLOCK_GROUPS_TCL    cts
  VBC_EARLY_TAP_REGISTERS cts
  VBC_EARLY_TAP_PS        cts
  VBC_USEFUL_SKEW_TCL     cts
  VBC_SKEW_SLACK_PS       cts
  VBC_SKEW_TARGET_PS      cts
  VBC_SKEW_SPREAD_PS      cts
  VBC_ECO_CLOCK_TCL       eco
}

# A stage may name several flow stages joined by +.  A setting is left out
# only if none of them reads it.
set stages [split $stage +]
set other_stages {}
foreach name $stages {
  set outside [split [exec python3 $flow_home/scripts/non_stage_variables.py $name] "\n"]
  if { $name eq [lindex $stages 0] } {
    set other_stages $outside
  } else {
    set other_stages [lmap variable $other_stages { expr { $variable in $outside ? $variable : [continue] } }]
  }
}

set file [open $vars_file]
set lines [split [read $file] "\n"]
close $file

set work_home ""
foreach line $lines {
  regexp {^export WORK_HOME="(.*)"$} $line -> work_home
}

set settings {}
foreach line $lines {
  if { ![regexp {^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$} $line -> name value] } {
    continue
  }
  if { $name in $other_stages || ![regexp {^[A-Z][A-Z0-9_]*$} $name] || [string match "MAKE*" $name] } {
    continue
  }

  # The flow lists the result files that already exist in RESULTS_*, so
  # these name outputs, not inputs.
  if { [string match "RESULTS_*" $name] } {
    continue
  }
  if { [dict exists $project_stages $name] && [dict get $project_stages $name] ni $stages } {
    continue
  }
  lappend settings [list $name [string map [list "\${FLOW_HOME}" $flow_home] $value]]
}

foreach setting [lsort -index 0 $settings] {
  lassign $setting name value
  puts "$name=$value"
  # The configuration file is not hashed, since its settings are listed one
  # by one and each stage reads only its own.
  if { $name eq "DESIGN_CONFIG" } {
    continue
  }
  # Files in the level's own work folder are its results.
  foreach word $value {
    if { [string match "$work_home/*" $word] } {
      continue
    }
    if { [string match "$project_dir/*" $word] && [file isfile $word] } {
      puts "  [lindex [exec sha256sum $word] 0] $word"
    }
  }
}
