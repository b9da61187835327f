# =============================================================================
# vbc_func.sdc : top-level constraints, functional mode (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode. The flow reads this file with
# SCAN_EN_FREE set, so that shift paths also get hold repair. scan_en then
# keeps the ten core_clk cycles of the tester's 100 MHz clock for setup, so
# the flow does not buffer its far branches for a 1 ns path that never exists.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path 9  -hold  -from [get_ports scan_en] -to [get_clocks core_clk]
}

# The scan inputs are held low by the tester in functional mode. A
# scan-enable at 0 does not stop the timer at the scan flops' SI pins, and
# scan_in[0] enters a reg_clk register first, where the crossing bound
# would count its reference register's clock latency.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_in*]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The timing views are written without a driver on the clocks, since
# write_timing_model would count its delay into every arc.
if {[info exists ::env(VBC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Register port crossing
# -----------------------------------------------------------------------------

# core_clk and reg_clk are asynchronous. Only the register handshake crosses
# (request and acknowledge levels through two-flop synchronizers, address and
# data held stable while they are sampled), so its paths are bounded to one
# core_clk period and take no hold check.  The flow's form keeps the hold
# check: in shift mode one tester clock drives both, the crossings and the
# chain hops between the two clocks are timed for hold at sign-off, and the
# flow repairs them only if it sees them (50 shift hold misses, the worst
# -113 ps from scan_in[0] into a reg_clk register, in top-route-5).
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
}

# With scan_en free in the flow, scan_en and scan_in reach reg_clk registers
# too. Their input delays count from a reference register's clock arrival,
# which the bound above would add to a path that ignores latency, so the
# flow gives them the tester period.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_max_delay 10000 -from [get_ports {scan_en scan_in*}] -to [get_clocks reg_clk]
}

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge  [at_mean_arrival reg_clk]

# Bank ports
set_input_delay  {*}$core_edge -max 350 [get_ports {bank_rd_valid* bank_rd_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {bank_rd_valid* bank_rd_data*}]
set_output_delay {*}$core_edge -max 350 [get_ports {bank_rd_ready* bank_wr_en* bank_wr_data*}]
set_output_delay {*}$core_edge -min 0   [get_ports {bank_rd_ready* bank_wr_en* bank_wr_data*}]

# L2 links
set_input_delay  {*}$core_edge -max 550 [get_ports {l2_wr_credit l2_rd_valid* l2_rd_data* l2_rd_tile* l2_rd_last*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {l2_wr_credit l2_rd_valid* l2_rd_data* l2_rd_tile* l2_rd_last*}]
set_output_delay {*}$core_edge -max 550 [get_ports {l2_wr_valid* l2_wr_data* l2_wr_tile* l2_wr_last* l2_rd_credit*}]
set_output_delay {*}$core_edge -min 0   [get_ports {l2_wr_valid* l2_wr_data* l2_wr_tile* l2_wr_last* l2_rd_credit*}]

# Register port
set_input_delay  {*}$reg_edge -max 2250 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_edge -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan ports
set_input_delay  {*}$core_edge -max 500 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers,
# so their paths are bounded to one core_clk period and take no hold check.
# Their input delays name no reference register. The bound ignores clock
# latency, and a reference pin would still add its latency to the arrival.
set_input_delay  -clock core_clk 0 [get_ports core_rst_n]
set_input_delay  -clock reg_clk  0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
