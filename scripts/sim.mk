# ==============================================================================
# sim.mk : gate-level reset and scan shift simulations
# ==============================================================================

SIM_WORK             ?= build/sim
SIM_THREADS          ?= $(NUM_CORES)
VBC_TILE_NETLIST     ?= $(VBC_TILE_VIEWS)/6_final.v
VBC_NETLIST          ?= $(vbc_ECO_RESULTS)/6_final.v
SCAN_SIMULATOR_TILE  ?= icarus
SCAN_SIMULATOR_TOP   ?= verilator

RESET_CHECK = python3 $(PROJECT)/scripts/reset_four_state.py
SCAN_CHECK  = python3 $(PROJECT)/scripts/scan_shift.py

# $(1) target, $(2) command, $(3) text the failure must report
define expect_failure
	@mkdir -p $(SIM_WORK); \
	if $(2) > $(SIM_WORK)/$(1).log 2>&1; then \
	  cat $(SIM_WORK)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	cat $(SIM_WORK)/$(1).log; \
	if grep -q -E '$(3)' $(SIM_WORK)/$(1).log; then \
	  echo "$(1): failed as expected"; \
	else \
	  echo "$(1): failed, but not on the bad input"; exit 1; \
	fi
endef

.PHONY: reset-four-state-tile reset-four-state-top reset-four-state-tile-bad reset-four-state-top-bad
.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-bad scan-shift-top-bad

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

reset-four-state-tile:
	$(RESET_CHECK) vbc_tile $(VBC_TILE_NETLIST) --work $(SIM_WORK)/reset

reset-four-state-top:
	$(RESET_CHECK) vbc $(VBC_NETLIST) $(VBC_TILE_NETLIST) --work $(SIM_WORK)/reset

# Both resets held for one cycle of their clock
reset-four-state-tile-bad:
	$(call expect_failure,$@,$(RESET_CHECK) vbc_tile $(VBC_TILE_NETLIST) --work $(SIM_WORK)/reset_bad \
	  --core-reset-cycles 1 --reg-reset-cycles 1,FAIL .* [1-9][0-9]* unknown in)

reset-four-state-top-bad:
	$(call expect_failure,$@,$(RESET_CHECK) vbc $(VBC_NETLIST) $(VBC_TILE_NETLIST) --work $(SIM_WORK)/reset_bad \
	  --core-reset-cycles 1 --reg-reset-cycles 1,FAIL .* [1-9][0-9]* unknown in)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift-tile:
	$(SCAN_CHECK) vbc_tile $(VBC_TILE_NETLIST) --work $(SIM_WORK)/scan \
	  --simulator $(SCAN_SIMULATOR_TILE) --threads $(SIM_THREADS)

scan-shift-top:
	$(SCAN_CHECK) vbc $(VBC_NETLIST) $(VBC_TILE_NETLIST) --work $(SIM_WORK)/scan \
	  --simulator $(SCAN_SIMULATOR_TOP) --threads $(SIM_THREADS)

# The middle flop of chain 0 has its scan input tied low
scan-shift-tile-bad:
	python3 $(PROJECT)/scripts/sim/break_netlist.py vbc_tile $(VBC_TILE_NETLIST) $(SIM_WORK)/scan_bad/vbc_tile_cut.v
	$(call expect_failure,$@,$(SCAN_CHECK) vbc_tile $(SIM_WORK)/scan_bad/vbc_tile_cut.v --work $(SIM_WORK)/scan_bad \
	  --simulator $(SCAN_SIMULATOR_TILE) --threads $(SIM_THREADS),^chain 0: [0-9]+ lengths fit)

scan-shift-top-bad:
	python3 $(PROJECT)/scripts/sim/break_netlist.py vbc $(VBC_NETLIST) $(SIM_WORK)/scan_bad/vbc_cut.v
	$(call expect_failure,$@,$(SCAN_CHECK) vbc $(SIM_WORK)/scan_bad/vbc_cut.v $(VBC_TILE_NETLIST) \
	  --work $(SIM_WORK)/scan_bad --simulator $(SCAN_SIMULATOR_TOP) --threads $(SIM_THREADS),^chain 0: [0-9]+ lengths fit)
