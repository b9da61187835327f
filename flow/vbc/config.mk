# =============================================================================
# config.mk : ORFS configuration of the top level vbc
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME     = vbc
export DESIGN_NICKNAME = vbc
export VBC_FLOW_DIR   := $(PROJECT_DIR)/flow/vbc

# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------

# The tile's abstract and its timing views, each written in a session with
# one corner loaded.
VBC_TILE_VIEWS          ?= $(PROJECT_DIR)/build/vbc_tile/results/asap7/vbc_tile/base
export VBC_TILE_LEF      = $(VBC_TILE_VIEWS)/vbc_tile.lef
export VBC_TILE_LIB_SLOW = $(VBC_TILE_VIEWS)/vbc_tile_slow.lib
export VBC_TILE_LIB_FAST = $(VBC_TILE_VIEWS)/vbc_tile_fast.lib

export ADDITIONAL_LEFS   = $(VBC_TILE_LEF)
export ADDITIONAL_GDS    = $(VBC_TILE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS   = $(VBC_TILE_LIB_SLOW)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(VBC_TILE_LIB_SLOW)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(VBC_TILE_LIB_FAST)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile's own files are left out, so that its RTL changes do not rerun the
# top. vbc_tile comes from its Liberty view as a black box.
VBC_TILE_RTL            = %/vbc_pkg.sv %/vbc_tile.sv %/vbc_enc%.sv %/vbc_dec%.sv %/vbc_pack%.sv
VBC_RTL                ?= $(PROJECT_DIR)/rtl/vbc_pkg.sv \
                          $(filter-out $(VBC_TILE_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES    = $(VBC_RTL)
export SDC_FILE         = $(PROJECT_DIR)/constraints/vbc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The merge FIFOs (8 tiles, 4 entries of 258 bits) are built from flops.
export SYNTH_MEMORY_MAX_BITS = 16384

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline, tile origins and strap offsets come from the tile's size, so the
# settings cannot be read without the tile's LEF.
ifeq ($(wildcard $(VBC_TILE_LEF)),)
$(error vbc: no tile LEF at $(VBC_TILE_LEF), from which the outline is derived)
endif
export VBC_OUTLINE_SCRIPT = $(VBC_FLOW_DIR)/outline.py $(VBC_FLOW_DIR)/bumps.py
VBC_OUTLINE  = python3 $(VBC_FLOW_DIR)/outline.py $(VBC_TILE_LEF)
export DIE_AREA  := 0 0 $(shell $(VBC_OUTLINE) die_width) $(shell $(VBC_OUTLINE) die_height)
export CORE_AREA := $(shell $(VBC_OUTLINE) core_area)

# Every port is placed by script at the floorplan, and the flow's own pin
# placement is skipped.
export FOOTPRINT_TCL       = $(VBC_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(VBC_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X  := $(shell $(VBC_OUTLINE) row_halo_x)
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(VBC_FLOW_DIR)/pdn.tcl

# Clock gates whose enable synthesis tied high are removed, then the scan
# swap leaves the asynchronous-clear flops unscanned. The top's chains are
# stitched after global placement, since every port is already placed and
# the placement without ports is skipped.
export POST_FLOORPLAN_TCL            = $(VBC_FLOW_DIR)/floorplan_post.tcl
export VBC_GATE_TIES_TCL             = $(VBC_FLOW_DIR)/gate_ties.tcl
export VBC_SCAN_SWAP_TCL             = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# Global placement's step is capped at 1.03 (1.05 by default).  With the
# default, its last iterations once raised the half-perimeter wire length by
# two thirds just as overflow reached its target, and the merge logic ended
# scattered over the head column (placed WNS -950 ps with ideal clocks,
# against -203 ps the run before).  Capped, the same netlist converged to
# 1.41e6 against 2.56e6 (top-cts-4, runs/top_placement.rst section 6).
export MAX_PLACE_STEP_COEF = 1.03

# Slew is repaired to 80% of the limit.  At the full limit, 683 pins of the
# routed top were over it in the extraction, against 71 in the flow's own
# estimate after global routing (top-route-3, top-signoff-1).
export SLEW_MARGIN = 20

# Cells without a bank net leave the bank port strips, input registers are
# moved beside their ports, then the scan segments are threaded through the
# tiles.
export POST_GLOBAL_PLACE_TCL = $(VBC_FLOW_DIR)/place_post.tcl
export VBC_STRIP_GUARD_TCL   = $(VBC_FLOW_DIR)/strip_guard.tcl
export VBC_IO_REGISTERS_TCL  = $(VBC_FLOW_DIR)/io_registers.tcl
# Output ports whose registers io_registers.tcl moves beside them
export VBC_OUTPUT_REGISTER_PORTS = l2_wr_tile* l2_wr_valid*
export VBC_SCAN_THREAD_TCL   = $(VBC_FLOW_DIR)/scan_thread.tcl

# Repair buffers on the spine wires can land over a tile, further from the
# nearest free row than the legalizer's default reach of about 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 250}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Insertion delay of the tile's own tree at SS, from its clock pin to the
# mean of its registers, as the tile's abstract step measures it on the
# same database as the views. The top's registers are balanced to the tile
# pins' arrival plus this value.
export VBC_TILE_INSERTION = $(VBC_TILE_VIEWS)/vbc_tile_insertion.txt

# Registers on a tap of their own, balanced to this much (ps) before the
# common target (clock_tree.tcl): the merge arbiter's state, which launches
# the paths through the grants to the L2 write register.
export VBC_EARLY_TAP_REGISTERS = u_merge.g_fifo*.u_fifo.head_valid* u_merge.u_arbiter.upper_mask* \
                                 u_merge.l2_credit_ok*
export VBC_EARLY_TAP_PS ?= 100

# The ECO's clock trim can clock early up to COUNT registers whose launch
# slack is below SLACK and whose capture slack can pay, by at most EARLY.
# It is off: on top-eco-4 the early chains' new nets had no parasitics in
# the ECO's session, and once routed they made those registers late and
# loaded the H-tree columns (hold -51.8 ps on the L2 read inputs).
export VBC_CLOCK_EARLY_PS       ?= 160
export VBC_CLOCK_EARLY_SLACK_PS ?= 100
export VBC_CLOCK_EARLY_COUNT    ?= 0

# The trim then moves a port register whose clock comes more than this
# after the port registers' mean (ps, at SS) to a chain of its own.
# Sign-off allows 50 ps.
export VBC_PORT_SKEW_PS ?= 35

# The trunk and H-tree are placed by script, and the tree builder is given
# only the register taps (CTS_ARGS is set by that script).  The taps are then
# delayed to the tile insertion ahead of the shared post-CTS repair.
export PRE_CTS_TCL  = $(VBC_FLOW_DIR)/clock_tree.tcl
export VBC_CLOCK_RC_TCL = $(VBC_FLOW_DIR)/clock_rc.tcl
export VBC_CLOCK_GROUPS_TCL = $(PROJECT_DIR)/flow/common/clock_groups.tcl

# Each clock gate is first copied once per group of at most 16 registers,
# as in the tile.  A single gate tap had clocked the merge FIFOs 30 to 60 ps
# after the target through deep gated trees (top-cts-2).
export ICG_SPLIT_TCL  = $(PROJECT_DIR)/flow/common/icg_split.tcl
export ICG_GROUP_SIZE = 16
export ICG_SPLIT_CELL = ICGx4_ASAP7_75t_L
export POST_CTS_TCL = $(VBC_FLOW_DIR)/clock_balance.tcl
export VBC_CTS_REPAIR_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals route up to M7, and M8 and M9 carry power only. Global routing
# narrows the clock range to M6 and M7 in its own hook.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL  = $(VBC_FLOW_DIR)/clock_layers.tcl
# repair_design after global routing legalizes and routes again as it
# goes, at about 800 nets a minute on this netlist (74,000 nets, top-route-8a),
# so the top skips the flow's repair there; its ECO round repairs slew,
# setup and hold on the extraction instead.
export SKIP_INCREMENTAL_REPAIR = 1

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(VBC_FLOW_DIR)/upper_layer_rc.tcl

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------

# Endpoints still under this hold slack (ps) after hold repair get a hold
# buffer of their own.  Five L2 read inputs that the ECO session left at
# +1.4 ps read -3.7 ps at SS once routed and extracted (top-signoff-9).
export VBC_ECO_HOLD_FLOOR_PS = 5

# Long wires of paths that still miss setup get repeaters this far apart
# (um).  The ECO session's rebuffering inserts none (RSZ-0075), and a
# repeater on the merge path drove 190 um of wire (top-eco-8).
export VBC_ECO_REPEATER_UM = 60
