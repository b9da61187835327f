# =============================================================================
# vbc.mk : top-level flow targets
# =============================================================================

VBC_THREADS ?= 12
VBC_TILE_VIEWS ?= $(abspath $(vbc_tile_WORK)/results/asap7/vbc_tile/$(TILE_VIEW_VARIANT))

# The top's stages from synthesis to the final one read the tile's views
# from its built tree, so that the top is laid out while the tile is routed
# and repaired. Its ECO round, its views and sign-off read the tile's final
# views (VBC_TILE_VIEWS), and the round repairs what the tile's final clock
# insertion moves. The views from the tree have no GDS, so those stages'
# GDS merges none for the tile and leaves its cell empty.
VBC_LAYOUT_TILE_VIEWS ?= $(VBC_TILE_CTS_VIEWS)
vbc_layout_early       = $(filter $(VBC_TILE_CTS_VIEWS),$(VBC_LAYOUT_TILE_VIEWS))
vbc_ARGS    ?= NUM_CORES=$(VBC_THREADS) VBC_TILE_VIEWS=$(VBC_LAYOUT_TILE_VIEWS) \
               $(if $(vbc_layout_early),ADDITIONAL_GDS= GDS_ALLOW_EMPTY=vbc_tile)
vbc_FINAL_VIEW_ARGS = VBC_TILE_VIEWS=$(VBC_TILE_VIEWS) ADDITIONAL_GDS=$(VBC_TILE_VIEWS)/6_final.gds GDS_ALLOW_EMPTY=

$(eval $(call level_rules,vbc,flow/vbc/config.mk))

# The target that writes the views the layout reads: the tile's views from
# its tree, or its final views when the layout reads those.
vbc_layout_views_target = $(if $(vbc_layout_early),vbc_tile-cts-views, \
                            $(if $(filter $(VBC_TILE_VIEWS),$(VBC_LAYOUT_TILE_VIEWS)),vbc_tile-abstract))

$(vbc_WORK)/stamps/synth: $(vbc_layout_views_target)

# The top's settings derive its outline from the tile's LEF, so the dump of
# the settings that the stage hashes read waits for the views too.
$(vbc_WORK)/stamps/vars: $(vbc_layout_views_target)

VBC_TILE_LEF_USED = $(VBC_LAYOUT_TILE_VIEWS)/vbc_tile.lef
VBC_OUTLINE       = python3 $(PROJECT)/flow/vbc/outline.py $(VBC_TILE_LEF_USED)

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

# Only the slow corner is loaded.
.PHONY: vbc-timing
vbc-timing: vbc-place
	$(vbc_ORFS) CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/vbc/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_placed_timing run

# Global-route overflow of the placed design, nothing written back
.PHONY: vbc-congestion
vbc-congestion: vbc-place
	$(vbc_ORFS) CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/vbc/congestion.tcl \
	  RUN_LOG_NAME_STEM=3_congestion run

# -----------------------------------------------------------------------------
# Bumps and early IR
# -----------------------------------------------------------------------------

.PHONY: vbc-bumps vbc-ir
vbc-bumps: $(vbc_WORK)/bumps.toml
# Written again when the scripts or the tile's LEF change in content, after
# the tile's views are written.
$(vbc_WORK)/bumps.toml: FORCE $(vbc_layout_views_target)
	@mkdir -p $(@D) $(vbc_WORK)/stamps
	@inputs=$$(cat flow/vbc/bumps.py flow/vbc/outline.py $(VBC_TILE_LEF_USED) | sha256sum | cut -c1-64); \
	if [ "$$inputs" = "$$(cat $(vbc_WORK)/stamps/bumps 2>/dev/null)" ] && [ -s $@ ]; then \
	  echo "vbc bumps: inputs unchanged"; \
	else \
	  python3 flow/vbc/bumps.py $$($(VBC_OUTLINE) die_width) $$($(VBC_OUTLINE) die_height) > $@.new && \
	  mv $@.new $@ && echo "$$inputs" > $(vbc_WORK)/stamps/bumps; \
	fi

# Runs again when the floorplan, the bumps or the script change in content.
vbc-ir: vbc-floorplan vbc-bumps
	@inputs=$$(cat $(vbc_WORK)/stamps/floorplan $(vbc_WORK)/bumps.toml scripts/ir_estimate.tcl | sha256sum); \
	if [ "$$inputs" = "$$(cat $(vbc_WORK)/stamps/ir 2>/dev/null)" ]; then \
	  echo "vbc ir: inputs unchanged"; \
	else \
	  mkdir -p $(vbc_WORK)/ir && cd $(vbc_WORK)/ir && \
	  VBC_RESULTS=$(abspath $(vbc_RESULTS)) VBC_BUMPS=$(abspath $(vbc_WORK))/bumps.toml \
	    openroad -exit -no_init -threads $(VBC_THREADS) $(PROJECT)/scripts/ir_estimate.tcl \
	    > ir_estimate.log 2>&1 && cd $(PROJECT) && echo "$$inputs" > $(vbc_WORK)/stamps/ir; \
	fi
	@grep -E "^(virus|IR) " $(vbc_WORK)/ir/ir_estimate.log

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------
# One round against the extraction of the routed top, in the flow variant
# eco from the base variant: it respaces the grid's V6 arrays
# (grid_vias.tcl), trims the tile clock pins and register clock leaves
# (clock_trim.tcl), then repairs slew, setup and hold and routes every
# signal net again, followed by the flow's final report and GDS.  The top
# is handed off from it.  The round runs again when the final stage, the
# scripts, the SDC or the flow settings change in content.  A second round
# gained little on the earlier RTL (top-eco-12 was handed off from the
# first) and costs another 80 minutes.
#
# Detailed routing runs in a session of its own (eco_route.tcl).  Its
# first stubborn-tiles pass keeps every trial worker of a batch until the
# batch ends, up to 45 for each cluster of markers, and clusters that do
# not overlap share one batch.  On the second round it peaked at 53 GB of
# memory and swap together from a base of 16 GB, where the other passes
# stay under 20 GB (top-eco-10).  The kernel killed the same pass three
# times on the machine's 48 GB alone (top-eco-9d to 9f), so a round first
# checks that memory and swap reach VBC_ECO_MEMORY_GB, and nothing may run
# beside it.

VBC_ECO_MEMORY_GB ?= 60
vbc_eco_memory_check = sh $(PROJECT)/scripts/memory_check.sh $(VBC_ECO_MEMORY_GB)

# The hand-off variant: eco, or base for the top before its round
VBC_VARIANT    ?= eco
vbc_ECO_RESULTS = $(vbc_WORK)/results/asap7/vbc/$(VBC_VARIANT)
VBC_ECO_THREADS ?= 8
vbc_ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_load.tcl flow/common/eco_drive.tcl flow/vbc/grid_vias.tcl \
                  flow/vbc/clock_trim.tcl flow/common/clock_groups.tcl flow/vbc/config.mk constraints/vbc_func.sdc \
                  $(addprefix $(VBC_TILE_VIEWS)/,vbc_tile.lef vbc_tile_slow.lib vbc_tile_fast.lib 6_final.gds)

$(eval $(call eco_round,vbc,eco,final,$(abspath $(vbc_RESULTS)),NUM_CORES=$(VBC_ECO_THREADS) $(vbc_FINAL_VIEW_ARGS) \
  VBC_ECO_GRID_TCL=$(PROJECT)/flow/vbc/grid_vias.tcl VBC_ECO_CLOCK_TCL=$(PROJECT)/flow/vbc/clock_trim.tcl,$(vbc_eco_memory_check)))

vbc-eco: vbc_tile-abstract

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------
# From the top after its ECO round (flow variant eco, or VBC_VARIANT), each corner with the
# tile's view of that corner.  The configuration names the tile's slow and
# fast views only, so the typical corner's libraries are set here.  Without
# the tile's typical view the session still writes a view, with no warning
# and no arc through a tile.  The tile's three views are hashed with the
# top's stamp, since the stage hashes do not cover the typical one.

VBC_VIEW_CORNERS = $(TILE_VIEW_CORNERS)
vbc_VIEW_LIBS    = $(foreach corner,$(VBC_VIEW_CORNERS),$(VBC_TILE_VIEWS)/vbc_tile_$(corner).lib)
vbc_VIEW_ARGS    = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VBC_TILE_VIEWS)/vbc_tile_typ.lib' $(vbc_FINAL_VIEW_ARGS)

$(eval $(call abstract_rule,vbc,$(if $(filter base,$(VBC_VARIANT)),final,eco),6_final,$(VBC_VARIANT),$(VBC_VIEW_CORNERS),vbc_tile-abstract))
