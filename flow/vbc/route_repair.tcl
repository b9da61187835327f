# =============================================================================
# route_repair.tcl : repair on global-route parasitics
# =============================================================================
# Takes the place of the flow's own repair after global routing, which the
# configuration skips.  The flow reads the SDC with scan_en free, so that
# shift paths get hold repair.  An input delay then counts from a reference
# register's clock arrival, and the 1 ns bound between the clocks ignores
# clock latency, so scan_en and scan_in into reg_clk registers would read
# about 540 ps short.  The stock repair spent an hour on those paths
# (top-route-1).  In the flow only, they get the tester period instead.

set_max_delay 10000 -from [get_ports {scan_en scan_in*}] -to [get_clocks reg_clk]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 20 -endpoint_path_count 1

# The guides written by the flow before this hook are replaced.
write_guides $::env(RESULTS_DIR)/route.guide
