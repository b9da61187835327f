# ==============================================================================
# config.mk : ORFS configuration of the codec tile
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME     = vbc_tile
export DESIGN_NICKNAME = vbc_tile
TILE_DIR              := $(PROJECT_DIR)/flow/vbc_tile

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
TILE_MODULES          := vbc_pkg vbc_enc_shift vbc_enc_front vbc_enc_width vbc_pack \
                         vbc_enc_queue vbc_enc vbc_dec_fifo vbc_dec_rotate vbc_dec_unpack \
                         vbc_dec_restore vbc_dec vbc_tile
TILE_RTL              ?= $(foreach module,$(TILE_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export VERILOG_FILES   = $(TILE_RTL)
export SDC_FILE        = $(PROJECT_DIR)/constraints/vbc_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is computed in the PRE hook from the netlist with scan flops.

export TILE_UTILIZATION  = 0.52
export TILE_ASPECT       = 1.4
export TILE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/outline.tcl
export IO_CONSTRAINTS    = $(TILE_DIR)/pins.tcl
export PDN_TCL           = $(TILE_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export PLACE_PINS_ARGS   = -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Each clock gate is split into copies that drive at most 16 flops directly,
# and the tree is built on the root net alone. SLVT BUFx16f take 55 ps off
# the insertion of the LVT BUFx12 tree at the same spread, which leaves the
# top about 360 ps of the unit's 595 ps.

export PRE_CTS_TCL      = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export ICG_SPLIT_TCL    = $(PROJECT_DIR)/flow/common/icg_split.tcl
export ICG_GROUP_SIZE   = 16
export ICG_SPLIT_CELL   = ICGx4_ASAP7_75t_L
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -clk_nets core_clk \
                          -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL

# Register groups that still miss setup after the first repair, and again
# in each ECO round, get a later clock (flow/common/useful_skew.tcl), up to
# 70 ps after the earliest register, which leaves 10 ps of the tile's 80 ps
# skew limit to the extraction.

export VBC_USEFUL_SKEW_TCL  = $(PROJECT_DIR)/flow/common/useful_skew.tcl
export VBC_CLOCK_GROUPS_TCL = $(PROJECT_DIR)/flow/common/clock_groups.tcl
export VBC_SKEW_SLACK_PS    = 10
export VBC_SKEW_TARGET_PS   = 10
export VBC_SKEW_SPREAD_PS   = 70
export VBC_ECO_CLOCK_TCL    = $(PROJECT_DIR)/flow/common/eco_skew.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M6 carries the power pins only.

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Registers on missing paths whose output slew passes 100 ps at the slow
# corner get the x3 drive, and nets on missing paths with more than 48
# loads are split by location (flow/common/eco_drive.tcl). Setup is
# repaired to 30 ps, since routing every net again moved the tile's slack
# by up to 25 ps (tile-eco-2). A hold margin of 20 ps in place of 10 took
# 4.5% more area in a trial and cost 26 ps of setup.

export VBC_ECO_REGISTER_SLEW_PS = 100
export VBC_ECO_SPLIT_FANOUT     = 48
export VBC_ECO_SPLIT_BUFFER     = BUFx12f_ASAP7_75t_L
export VBC_ECO_SETUP_MARGIN     = 30

# The last step swaps threshold-voltage flavors on the routed tile, with no
# routing (flow/common/eco_vt.tcl): endpoints under 5 ps of setup slack get
# a faster capturing register or a later clock, while the worst hold slack
# may pass down to 3 ps between swaps.  Routing every net again had taken
# 43 ps from the second round's repaired slack (tile-eco-3).
export VBC_VT_SETUP_TARGET_PS   = 5
export VBC_VT_HOLD_FLOOR_PS     = 3
