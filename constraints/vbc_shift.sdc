# =============================================================================
# vbc_shift.sdc : top-level constraints, scan shift mode (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clock ports are driven from one 100 MHz tester clock, so the two
# clocks share their edges and every path between them is timed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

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
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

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

# Scan ports, scan_en included
set_input_delay  {*}$core_edge -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers,
# so their paths are bounded to 1000 ps and take no hold check. Their input
# delays name no reference register, whose latency the bound would count.
set_input_delay  -clock core_clk 0 [get_ports core_rst_n]
set_input_delay  -clock reg_clk  0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
