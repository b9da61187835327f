# ==============================================================================
# Makefile : VBC implementation flow
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line.  DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

.PHONY: help FORCE
help:
	@echo "Stages of a level:  make LEVEL-synth | -floorplan | -gplace | -place | -cts | -route | -final"
	@echo "Levels:             $(LEVELS)"
	@echo "Checks:             make ci-tile | check-floorplan-tile | check-floorplan-bad | count-tile"

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# A stage runs again only when the text of its inputs changes: its settings,
# the project files they name, the tool version and the previous stage.

orfs_stage_synth     := synth
orfs_stage_floorplan := floorplan
orfs_stage_gplace    := place
orfs_stage_place     := place
orfs_stage_repair    := place
orfs_stage_cts       := cts
orfs_stage_route     := grt+route
orfs_stage_final     := final

orfs_steps_synth     := do-yosys-canonicalize do-yosys do-1_synth
orfs_steps_floorplan := do-floorplan
orfs_steps_gplace    := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
orfs_steps_place     := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
orfs_steps_repair    := do-3_6_place_repair_timing
orfs_steps_cts       := do-cts
orfs_steps_route     := do-route
orfs_steps_final     := do-finish do-gds

orfs_result_synth     := 1_synth.odb
orfs_result_floorplan := 2_floorplan.odb
orfs_result_gplace    := 3_3_place_gp.odb
orfs_result_place     := 3_place.odb
orfs_result_repair    := 3_6_place_repair_timing.odb
orfs_result_cts       := 4_cts.odb
orfs_result_route     := 5_route.odb
orfs_result_final     := 6_final.gds

tool_synth := yosys -V

# $(1) level, $(2) stage, $(3) previous stage
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_WORK)/stamps/$(2)

$$($(1)_WORK)/stamps/$(2): FORCE $(if $(3),$$($(1)_WORK)/stamps/$(3)) $$($(1)_WORK)/stamps/vars
	@inputs=$$$$( { tclsh $(PROJECT)/flow/common/stage_inputs.tcl $$($(1)_VARS).sh $(orfs_stage_$(2)) $(FLOW_HOME) $(PROJECT); \
	    $(or $(tool_$(2)),openroad -version); cat $(if $(3),$$($(1)_WORK)/stamps/$(3)) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ "$$$$inputs" = "$$$$(cat $$@ 2>/dev/null)" ] && [ -f $$($(1)_RESULTS)/$(orfs_result_$(2)) ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$@; \
	  echo "$(1) $(2): running"; \
	  ( $$($(1)_ORFS) $(orfs_steps_$(2)) ) && echo $$$$inputs > $$@; \
	fi
endef

# make passes its command-line variables to every recipe, by MAKEFLAGS and by
# the environment. ORFS gets neither, so that they stay out of its variable
# dump and hence out of the stage hashes.
orfs_clean_env = $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring =,$(setting)),-u $(firstword $(subst =, ,$(setting))))) MAKEFLAGS=

# $(1) level, $(2) ORFS configuration
define level_rules
LEVELS += $(1)
$(1)_WORK    ?= build/$(1)
$(1)_ARGS    ?=
$(1)_ORFS     = cd $$($(1)_WORK) && env $$(orfs_clean_env) $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/$(2) WORK_HOME=$$(abspath $$($(1)_WORK)) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $$($(1)_ARGS)
$(1)_RESULTS  = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_VARS     = $$($(1)_WORK)/objects/asap7/$(1)/base/vars

# Flow settings as ORFS sees them, written afresh on every call
$$($(1)_WORK)/stamps/vars: FORCE
	@mkdir -p $$(@D)
	@( $$($(1)_ORFS) vars ) > /dev/null

$$(eval $$(call stage_rule,$(1),synth,))
$$(eval $$(call stage_rule,$(1),floorplan,synth))
$$(eval $$(call stage_rule,$(1),gplace,floorplan))
$$(eval $$(call stage_rule,$(1),place,gplace))
$$(eval $$(call stage_rule,$(1),repair,place))
$$(eval $$(call stage_rule,$(1),cts,place))
$$(eval $$(call stage_rule,$(1),route,cts))
$$(eval $$(call stage_rule,$(1),final,route))

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_WORK)/stamps $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects
endef

FORCE:

# ------------------------------------------------------------------------------
# Codec tile
# ------------------------------------------------------------------------------

$(eval $(call level_rules,vbc_tile,flow/vbc_tile/config.mk))

CHECK_STAGE ?= 3_3_place_gp
TILE_CHECK   = ( $(vbc_tile_ORFS) CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(PROJECT)/$(3) \
               run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(PROJECT)/$(2) )

# Design checks in each mode on the placed tile, the floorplan and scan
# targets, and the target check on a wrong setting
.PHONY: ci-tile
ci-tile:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory vbc_tile-gplace && \
	$(call TILE_CHECK,ci_func,flow/common/ci_checks.tcl,constraints/vbc_tile_func.sdc) && \
	$(call TILE_CHECK,ci_shift,flow/common/ci_checks.tcl,constraints/vbc_tile_shift.sdc) && \
	$(call TILE_CHECK,check_floorplan,scripts/check_floorplan.tcl) && \
	$(MAKE) --no-print-directory check-floorplan-bad && \
	echo "ci-tile: passed in $$((SECONDS - start)) s"

# CHECK_STAGE=3_place checks the legalized database after make vbc_tile-place
.PHONY: check-floorplan-tile
check-floorplan-tile: vbc_tile-gplace
	$(call TILE_CHECK,check_floorplan,scripts/check_floorplan.tcl)

# The same check with the top routing layer set one too high must fail
.PHONY: check-floorplan-bad
check-floorplan-bad: vbc_tile-gplace
	@if ( export CHECK_STAGE=3_3_place_gp; $(vbc_tile_ORFS) run RUN_LOG_NAME_STEM=check_floorplan_bad \
	    RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl MAX_ROUTING_LAYER=M6 ); then \
	  echo "check-floorplan-bad: the check passed a wrong setting"; exit 1; \
	else \
	  echo "check-floorplan-bad: failed as expected"; \
	fi

# ------------------------------------------------------------------------------
# Tile ECO
# ------------------------------------------------------------------------------
# Two rounds of repair on the routed tile, each against the extraction of
# the route before it, each followed by the flow's final report and GDS: the
# first in the flow variant eco1 from the base variant, the second in the
# variant eco2 from eco1. Both route every net again. A round fails on a net
# without a route or a marker left by the router, and runs again when the
# round before it, the scripts or the SDC change in content. A last step in
# the variant eco swaps threshold-voltage flavors on eco2's routed tile
# against its extraction (flow/common/eco_vt.tcl), then resizes cells for
# slew and setup and routes only the nets of the cells that changed
# (flow/common/eco_size.tcl), and the tile is handed off from there.

# An ECO's route is clean when both of its reports exist and are empty.
# Markers that the router leaves get one more session that moves their
# cells and routes those cells' nets again (eco_route.tcl, VBC_ECO_CLEAR).
eco_route_clean = test -f $(1)/6_eco_unrouted.rpt && ! grep -q . $(1)/6_eco_unrouted.rpt && \
                  test -f $(1)/6_eco_drc.rpt && ! grep -q . $(1)/6_eco_drc.rpt

vbc_tile_ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_load.tcl flow/common/eco_drive.tcl \
                       flow/common/eco_skew.tcl flow/common/useful_skew.tcl flow/common/clock_groups.tcl \
                       constraints/vbc_tile_func.sdc

# $(1) level, $(2) round's variant, $(3) source stage's stamp, $(4) source
# results, $(5) further flow settings, $(6) a check that must pass before
# the round runs
define eco_round
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	@inputs=$$$$( cat $$($(1)_WORK)/stamps/$(3) $$($(1)_ECO_SCRIPTS) | sha256sum | cut -c1-64 ); \
	if [ "$$$$inputs" = "$$$$(cat $$($(1)_WORK)/stamps/$(2) 2>/dev/null)" ] && \
	   [ -f $$($(1)_WORK)/results/asap7/$(1)/$(2)/6_final.gds ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$($(1)_WORK)/stamps/$(2) $$($(1)_WORK)/results/asap7/$(1)/$(2)/6_eco_grt.odb \
	    $$($(1)_WORK)/results/asap7/$(1)/$(2)/6_1_fill.odb; \
	  $(if $(6),$(6) && )( $$($(1)_ORFS) FLOW_VARIANT=$(2) VBC_ECO_SOURCE=$(4) $(5) \
	    RUN_SCRIPT=$$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco run ) && \
	  test -f $$($(1)_WORK)/results/asap7/$(1)/$(2)/6_eco_grt.odb && \
	  ( $$($(1)_ORFS) FLOW_VARIANT=$(2) $(5) \
	    RUN_SCRIPT=$$(PROJECT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route run ) && \
	  test -f $$($(1)_WORK)/results/asap7/$(1)/$(2)/6_1_fill.odb && \
	  ( ! grep -q . $$($(1)_WORK)/reports/asap7/$(1)/$(2)/6_eco_drc.rpt || \
	    ( $$($(1)_ORFS) FLOW_VARIANT=$(2) $(5) VBC_ECO_CLEAR=1 \
	      RUN_SCRIPT=$$(PROJECT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_clear run ) ) && \
	  $$(call eco_route_clean,$$($(1)_WORK)/reports/asap7/$(1)/$(2)) && \
	  ( $$($(1)_ORFS) FLOW_VARIANT=$(2) $(5) do-6_report do-gds ) && \
	  echo $$$$inputs > $$($(1)_WORK)/stamps/$(2); \
	fi
endef

$(eval $(call eco_round,vbc_tile,eco1,final,$(abspath $(vbc_tile_RESULTS))))
$(eval $(call eco_round,vbc_tile,eco2,eco1,$(abspath $(vbc_tile_WORK))/results/asap7/vbc_tile/eco1))

vbc_tile_VT_SCRIPTS = flow/common/eco_vt.tcl flow/common/eco_load.tcl flow/common/eco_size.tcl flow/common/eco_route.tcl \
                      flow/vbc_tile/config.mk constraints/vbc_tile_func.sdc
vbc_tile_ECO_DIR    = $(vbc_tile_WORK)/results/asap7/vbc_tile/eco
vbc_tile_ECO_ARGS   = FLOW_VARIANT=eco VBC_ECO_SOURCE=$(abspath $(vbc_tile_WORK))/results/asap7/vbc_tile/eco2

# Routing of a sizing pass's cleared nets, a session that clears any marker
# the router leaves, then the flow's final report and GDS; $(1) variant
tile_size_route = ( $(vbc_tile_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(PROJECT)/flow/common/eco_route.tcl \
                    RUN_LOG_NAME_STEM=6_eco_route run ) && \
                  test -f $(vbc_tile_WORK)/results/asap7/vbc_tile/$(1)/6_1_fill.odb && \
                  ( ! grep -q . $(vbc_tile_WORK)/reports/asap7/vbc_tile/$(1)/6_eco_drc.rpt || \
                    ( $(vbc_tile_ORFS) FLOW_VARIANT=$(1) VBC_ECO_CLEAR=1 \
                      RUN_SCRIPT=$(PROJECT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_clear run ) ) && \
                  $(call eco_route_clean,$(vbc_tile_WORK)/reports/asap7/vbc_tile/$(1)) && \
                  ( $(vbc_tile_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds )

.PHONY: vbc_tile-eco vbc_tile-eco3
vbc_tile-eco: vbc_tile-eco2
vbc_tile-eco3: vbc_tile-eco

# A sizing variant runs again when the stamp of its source or the scripts
# change in content. $(1) variant, $(2) source variant, $(3) steps ahead of
# the routing
define tile_size_rule
vbc_tile-$(1):
	@inputs=$$$$( cat $(vbc_tile_WORK)/stamps/$(2) $(vbc_tile_VT_SCRIPTS) | sha256sum | cut -c1-64 ); \
	if [ "$$$$inputs" = "$$$$(cat $(vbc_tile_WORK)/stamps/$(1) 2>/dev/null)" ] && \
	   [ -f $(vbc_tile_WORK)/results/asap7/vbc_tile/$(1)/6_final.gds ]; then \
	  echo "vbc_tile $(1): inputs unchanged"; \
	else \
	  rm -f $(vbc_tile_WORK)/stamps/$(1) $(vbc_tile_WORK)/results/asap7/vbc_tile/$(1)/6_1_fill.odb \
	    $(vbc_tile_WORK)/results/asap7/vbc_tile/$(1)/6_eco_grt.odb $(vbc_tile_WORK)/reports/asap7/vbc_tile/$(1)/6_eco_drc.rpt; \
	  $$($(3)) && \
	  $$(call tile_size_route,$(1)) && \
	  echo $$$$inputs > $(vbc_tile_WORK)/stamps/$(1); \
	fi
endef

# The variant eco: flavor swaps, then the first sizing pass
vbc_tile_eco_steps = ( $(vbc_tile_ORFS) $(vbc_tile_ECO_ARGS) RUN_SCRIPT=$(PROJECT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_vt run ) && \
                     test -f $(vbc_tile_ECO_DIR)/6_1_fill.odb && \
                     ( $(vbc_tile_ORFS) $(vbc_tile_ECO_ARGS) RUN_SCRIPT=$(PROJECT)/flow/common/eco_size.tcl RUN_LOG_NAME_STEM=6_size run ) && \
                     test -f $(vbc_tile_ECO_DIR)/6_eco_grt.odb && rm -f $(vbc_tile_ECO_DIR)/6_1_fill.odb

# A second sizing pass in the variant eco3, against the extraction of the
# variant eco, with wider margins; the tile is handed off from eco3.
vbc_tile_ECO3_DIR  = $(vbc_tile_WORK)/results/asap7/vbc_tile/eco3
vbc_tile_ECO3_ARGS = FLOW_VARIANT=eco3 VBC_ECO_SOURCE=$(abspath $(vbc_tile_ECO_DIR)) VBC_SIZE_FROM_SOURCE=1 \
                     VBC_SIZE_SETUP_MARGIN_PS=10 VBC_SIZE_SLEW_MARGIN_PS=30
vbc_tile_eco3_steps = ( $(vbc_tile_ORFS) $(vbc_tile_ECO3_ARGS) RUN_SCRIPT=$(PROJECT)/flow/common/eco_size.tcl RUN_LOG_NAME_STEM=6_size run ) && \
                      test -f $(vbc_tile_ECO3_DIR)/6_eco_grt.odb

$(eval $(call tile_size_rule,eco,eco2,vbc_tile_eco_steps))
$(eval $(call tile_size_rule,eco3,eco,vbc_tile_eco3_steps))

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
# One session a corner, so that the fast view keeps its own clock-to-output.
# A level's views are written again when the stamp of their source stage,
# abstract.tcl, the source, variant and corners, or the level's VIEW_LIBS
# and VIEW_ARGS change in content.

# abstract.tcl falls back to placement estimates when the source has no
# extraction, so the views of a routed source are written only beside the
# flow's netlist, constraints, extraction and GDS.
# $(1) level, $(2) flow variant
final_outputs_present = for file in 6_final.v 6_final.sdc 6_final.spef 6_final.gds; do \
                          test -f $($(1)_WORK)/results/asap7/$(1)/$(2)/$$file || \
                          { echo "$(1) abstract: $(2)/$$file missing"; exit 1; }; \
                        done

# One abstract.tcl session a corner, so that each view has only its own
# corner loaded. $(1) level, $(2) flow variant, $(3) source database's stem,
# $(4) corners, $(5) name of a variable with further settings, $(6) log stem
abstract_sessions = for corner in $(4); do \
                      ( $($(1)_ORFS) FLOW_VARIANT=$(2) CORNERS=$$corner ABSTRACT_SOURCE=$(3) VBC_ABSTRACT=1 \
                        $(if $(5),$($(5)) )RUN_SCRIPT=$(PROJECT)/flow/common/abstract.tcl \
                        RUN_LOG_NAME_STEM=$(6)_$$corner run ) || exit 1; \
                    done

# $(1) level, $(2) source stage, $(3) source database's stem, $(4) flow
# variant, $(5) corners, $(6) further prerequisites
define abstract_rule
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-$(2)$(if $(6), $(6))
	@inputs=$$$$( { cat $$($(1)_WORK)/stamps/$(2) flow/common/abstract.tcl$$(if $$($(1)_VIEW_LIBS), $$($(1)_VIEW_LIBS)); \
	  echo $(3) $(4) $(5)$$(if $$($(1)_VIEW_ARGS), $$($(1)_VIEW_ARGS)); } | sha256sum | cut -c1-64 ); \
	if [ "$$$$inputs" = "$$$$(cat $$($(1)_WORK)/stamps/abstract 2>/dev/null)" ]; then \
	  echo "$(1) abstract: inputs unchanged"; \
	else \
	  rm -f $$($(1)_WORK)/stamps/abstract; \
	  $(if $(filter 6_final,$(3)),$$(call final_outputs_present,$(1),$(4)); )$$(call abstract_sessions,$(1),$(4),$(3),$(5),$(1)_VIEW_ARGS,abstract); \
	  echo $$$$inputs > $$($(1)_WORK)/stamps/abstract; \
	fi
endef

# The tile's views come from the routed tile after its ECO, in the flow
# variant eco3. CI takes them from placement repair in the base variant,
# which serves the top's synthesis and constraint checks but not its timing.

TILE_ABSTRACT_SOURCE ?= 6_final
TILE_VIEW_VARIANT    ?= eco3
TILE_VIEW_CORNERS     = slow typ fast
tile_view_stage      := $(strip $(or $(filter eco eco3,$(TILE_VIEW_VARIANT)), \
                           $(if $(filter 6_final,$(TILE_ABSTRACT_SOURCE)),final), \
                           $(if $(filter 4_%,$(TILE_ABSTRACT_SOURCE)),cts),repair))

$(eval $(call abstract_rule,vbc_tile,$(tile_view_stage),$(TILE_ABSTRACT_SOURCE),$(TILE_VIEW_VARIANT),$(TILE_VIEW_CORNERS)))

# The tile's views from its built tree, in a folder of their own and without
# a GDS, against which the top is laid out while the tile is routed. Their
# LEF obstructs the same routing layers as the routed tile's (tile-route-5).
VBC_TILE_CTS_VIEWS = $(abspath $(vbc_tile_WORK)/views/cts)
tile_cts_view_files = vbc_tile.lef vbc_tile_insertion.txt $(foreach corner,$(TILE_VIEW_CORNERS),vbc_tile_$(corner).lib)

.PHONY: vbc_tile-cts-views
vbc_tile-cts-views: vbc_tile-cts
	@inputs=$$( { cat $(vbc_tile_WORK)/stamps/cts flow/common/abstract.tcl; echo $(TILE_VIEW_CORNERS); } | sha256sum | cut -c1-64 ); \
	if [ "$$inputs" = "$$(cat $(vbc_tile_WORK)/stamps/cts_views 2>/dev/null)" ] && [ -f $(VBC_TILE_CTS_VIEWS)/vbc_tile.lef ]; then \
	  echo "vbc_tile cts views: inputs unchanged"; \
	else \
	  rm -f $(vbc_tile_WORK)/stamps/cts_views; \
	  $(call abstract_sessions,vbc_tile,base,4_cts,$(TILE_VIEW_CORNERS),,cts_views); \
	  rm -rf $(VBC_TILE_CTS_VIEWS) && mkdir -p $(VBC_TILE_CTS_VIEWS) && \
	  cp $(addprefix $(vbc_tile_RESULTS)/,$(tile_cts_view_files)) $(VBC_TILE_CTS_VIEWS)/ && \
	  echo $$inputs > $(vbc_tile_WORK)/stamps/cts_views; \
	fi

# ------------------------------------------------------------------------------
# Cell count by module
# ------------------------------------------------------------------------------
# A hierarchical synthesis in its own variant, every module kept.

.PHONY: count-tile
count-tile:
	mkdir -p $(vbc_tile_WORK)
	( $(vbc_tile_ORFS) FLOW_VARIANT=count SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys )
	@grep -E "^=== |Chip area|cells$$" $(vbc_tile_WORK)/reports/asap7/vbc_tile/count/synth_stat.txt

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

-include flow/vbc/vbc.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function and lock at both levels, the tile through global placement with its
# design and floorplan checks, then each level's constraints by the early run
# (the tile on its placed database, the top on its netlist), and the order of
# the sign-off runs in make signoff. CI builds in folders of its own, so
# that it never overwrites the routed tile's views.

CI_WORK    := build/ci
SIGNOFF_CI := $(CI_WORK)/signoff

.PHONY: ci ci-steps ci-function ci-early
# The function checks run beside the tile's flow.
ci:
	$(MAKE) --no-print-directory -j2 vbc_tile_WORK=$(CI_WORK)/vbc_tile vbc_WORK=$(CI_WORK)/vbc \
	  TILE_ABSTRACT_SOURCE=3_6_place_repair_timing TILE_VIEW_VARIANT=base \
	  VBC_LAYOUT_TILE_VIEWS=$(abspath $(CI_WORK))/vbc_tile/results/asap7/vbc_tile/base \
	  SIGNOFF_ORDER_WORK=$(CI_WORK)/signoff_order ci-steps

ci-steps: ci-function ci-early signoff-order signoff-order-bad

ci-function:
	signoff run signoff/vbc.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) \
	  -D bumps=signoff/no_sources.toml --out $(SIGNOFF_CI)/vbc
	signoff run signoff/vbc_tile.toml --only lock,design,coverage -j $(NUM_CORES) \
	  --out $(SIGNOFF_CI)/vbc_tile

ci-early: ci-tile
	$(MAKE) --no-print-directory vbc_tile-abstract
	$(MAKE) --no-print-directory vbc-synth
	signoff run signoff/vbc_tile.toml --early $(vbc_tile_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) \
	  --out $(SIGNOFF_CI)/vbc_tile.early
	signoff run signoff/vbc.toml --early $(vbc_RESULTS)/1_2_yosys.v -D tile_views=$(VBC_TILE_VIEWS) \
	  -D bumps=signoff/no_sources.toml -j $(NUM_CORES) --out $(SIGNOFF_CI)/vbc.early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels from their sources to GDS, the sign-off command on each, and
# then the project's own checks, which read the sign-off runs' folders. The
# top's layout runs beside the tile's, but the top's sign-off run starts only
# after the tile's has ended, since its levels check reads the tile's run
# folder (build/signoff/vbc_tile), which every run of the command empties
# first. Each runs to its verdict: a level whose sign-off run fails does not
# stop the other, and the target fails if any of them failed. The memory that
# the top's ECO round needs is checked first, so that a machine short of it
# stops before the layout and not hours into it.

-include scripts/sim.mk
-include scripts/sta.mk
-include scripts/throughput.mk

.PHONY: signoff signoff-tile signoff-tile-run signoff-top signoff-checks
signoff:
	@$(if $(filter base,$(VBC_VARIANT)),,$(vbc_eco_memory_check) || exit 1;) status=0; \
	$(MAKE) --no-print-directory -k signoff-tile signoff-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks: flat-timing vt-share ir-total ir-maps power-ratio reset-four-state-tile reset-four-state-top \
                scan-shift-tile scan-shift-top throughput-sweep

# The tile's sign-off run ends without failing, whatever its verdict, so
# that the top's run can wait for it; its exit status is kept, and
# signoff-tile passes it on.
SIGNOFF_TILE_EXIT = $(vbc_tile_WORK)/stamps/signoff_exit

signoff-tile-run: vbc_tile-eco3
	@mkdir -p $(dir $(SIGNOFF_TILE_EXIT)) && rm -f $(SIGNOFF_TILE_EXIT)
	signoff run signoff/vbc_tile.toml -j $(NUM_CORES); echo $$? > $(SIGNOFF_TILE_EXIT)

signoff-tile: signoff-tile-run
	@status=$$(cat $(SIGNOFF_TILE_EXIT)); \
	[ "$$status" = 0 ] || { echo "signoff-tile: the tile's sign-off run exited with status '$$status'"; exit 1; }

signoff-top: signoff-tile-run vbc_tile-abstract $(if $(filter base,$(VBC_VARIANT)),vbc-final,vbc-eco) vbc-abstract vbc-bumps
	signoff run signoff/vbc.toml -D tile_views=$(VBC_TILE_VIEWS) -D bumps=$(vbc_WORK)/bumps.toml -D variant=$(VBC_VARIANT) \
	  -j $(NUM_CORES)

# The top's sign-off run must start after the tile's has ended: the levels'
# call above, with the layout targets marked done and a stand-in for the
# sign-off command (scripts/signoff_order.py). Its twin runs a copy of this
# Makefile whose top run does not wait for the tile's, which must fail.
SIGNOFF_ORDER_WORK ?= build/signoff_order

.PHONY: signoff-order signoff-order-bad
signoff-order:
	@python3 scripts/signoff_order.py --work $(SIGNOFF_ORDER_WORK)/good

signoff-order-bad:
	@mkdir -p $(SIGNOFF_ORDER_WORK)/bad
	@sed 's/^signoff-top: signoff-tile-run /signoff-top: /' Makefile > $(SIGNOFF_ORDER_WORK)/bad/Makefile
	@! cmp -s Makefile $(SIGNOFF_ORDER_WORK)/bad/Makefile || \
	  { echo "signoff-order-bad: FAIL: no wait for the tile's run to take out"; exit 1; }
	$(call expect_failure,$@,python3 scripts/signoff_order.py --makefile $(SIGNOFF_ORDER_WORK)/bad/Makefile \
	  --work $(SIGNOFF_ORDER_WORK)/bad,^pass: the top.s run started .* before the tile.s run ended)
