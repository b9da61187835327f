# =============================================================================
# sta.mk : cross-level timing, threshold, drop and power checks
# =============================================================================

STA          ?= sta
STA_JOBS     ?= 3
STA_TIMEOUT  ?= 3600
STA_WORK     ?= build/sta
STA_TILES    ?= u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
STA_CORNERS  ?= slow typical fast
STA_MODES    ?= func shift

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Sign-off run folders first, else the flow's own final netlist and SPEF (one
# corner only). make sta-dev-inputs, then STA_TILE_OUT=$(STA_WORK)/dev/vbc_tile
# and STA_TOP_OUT=$(STA_WORK)/dev/vbc, gives placed stand-ins.

STA_TILE_OUT ?= build/signoff/vbc_tile
STA_TOP_OUT  ?= build/signoff/vbc

sta_netlist = $(firstword $(wildcard $(1)/layout/final.v) $(2)/6_final.v)
sta_spef    = $(firstword $(wildcard $(1)/parasitics/$(3).spef) $(2)/6_final.spef)

STA_TILE_NETLIST = $(call sta_netlist,$(STA_TILE_OUT),$(VBC_TILE_VIEWS))
STA_TOP_NETLIST  = $(call sta_netlist,$(STA_TOP_OUT),$(vbc_RESULTS))

# $(1) corner, $(2) mode, $(3) tile netlist, $(4) top netlist, $(5) tile SPEF,
# $(6) top SPEF, $(7) report folder
sta_flat = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TILE_NETLIST=$(3) FLAT_TOP_NETLIST=$(4) \
           FLAT_TILE_SPEF=$(5) FLAT_TOP_SPEF=$(6) FLAT_TILES="$(STA_TILES)" FLAT_REPORTS=$(7) \
           FLOW_HOME=$(FLOW_HOME) timeout $(STA_TIMEOUT) $(STA) -no_init -no_splash -exit \
           $(PROJECT)/scripts/flat_timing.tcl

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One session a corner and mode. Each prints its own verdict line, and the
# last line sums them up.

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(STA_WORK)/flat
	@rm -f $(STA_WORK)/flat/*.log
	@start=$$SECONDS; \
	for corner in $(STA_CORNERS); do for mode in $(STA_MODES); do echo $$corner $$mode; done; done | \
	  xargs -P $(STA_JOBS) -L 1 bash -c '\
	    corner=$$0 mode=$$1 log=$(STA_WORK)/flat/$$0_$$1.log; \
	    case $$corner in \
	      slow)    tile_spef="$(call sta_spef,$(STA_TILE_OUT),$(VBC_TILE_VIEWS),slow)";    top_spef="$(call sta_spef,$(STA_TOP_OUT),$(vbc_RESULTS),slow)";; \
	      typical) tile_spef="$(call sta_spef,$(STA_TILE_OUT),$(VBC_TILE_VIEWS),typical)"; top_spef="$(call sta_spef,$(STA_TOP_OUT),$(vbc_RESULTS),typical)";; \
	      fast)    tile_spef="$(call sta_spef,$(STA_TILE_OUT),$(VBC_TILE_VIEWS),fast)";    top_spef="$(call sta_spef,$(STA_TOP_OUT),$(vbc_RESULTS),fast)";; \
	    esac; \
	    $(call sta_flat,$$corner,$$mode,$(STA_TILE_NETLIST),$(STA_TOP_NETLIST),$$tile_spef,$$top_spef,$(STA_WORK)/flat/$$0_$$1) \
	      > $$log 2>&1; \
	    grep -E "^flat_timing .*: (PASS|FAIL)" $$log || echo "flat_timing $$corner $$mode: FAIL (no verdict, see $$log)"'; \
	sessions=$$(( $(words $(STA_CORNERS)) * $(words $(STA_MODES)) )); \
	passed=$$(cat $(STA_WORK)/flat/*.log 2>/dev/null | grep -c -E "^flat_timing .*: PASS"); \
	if [ "$$passed" -eq "$$sessions" ]; then \
	  echo "flat-timing: PASS: $$sessions sessions ($(STA_CORNERS); $(STA_MODES)) in $$((SECONDS - start)) s"; \
	else \
	  echo "flat-timing: FAIL: $$((sessions - passed)) of $$sessions sessions failed, logs in $(STA_WORK)/flat"; exit 1; \
	fi

# A missing SPEF, then a top netlist whose tile u_tile3 is renamed, must
# each fail the slow func session.
flat-timing-bad:
	@mkdir -p $(STA_WORK)/bad/vbc/layout
	@sed 's/^ *vbc_tile u_tile3 / vbc_tile u_tile9 /' $(STA_TOP_NETLIST) > $(STA_WORK)/bad/vbc/layout/final.v
	@grep -q "vbc_tile u_tile9 " $(STA_WORK)/bad/vbc/layout/final.v || \
	  { echo "flat-timing-bad: FAIL: no u_tile3 to rename in $(STA_TOP_NETLIST)"; exit 1; }
	@for case in spef netlist; do \
	  top=$(STA_TOP_NETLIST); top_spef=$(call sta_spef,$(STA_TOP_OUT),$(vbc_RESULTS),slow); \
	  if [ $$case = spef ]; then top_spef=$(STA_WORK)/bad/vbc/parasitics/slow.spef; \
	  else top=$(STA_WORK)/bad/vbc/layout/final.v; fi; \
	  if $(call sta_flat,slow,func,$(STA_TILE_NETLIST),$$top,$(call sta_spef,$(STA_TILE_OUT),$(VBC_TILE_VIEWS),slow),$$top_spef,$(STA_WORK)/bad/flat_$$case) \
	      > $(STA_WORK)/bad/flat_$$case.log 2>&1; then \
	    echo "flat-timing-bad: FAIL: the bad $$case passed"; exit 1; \
	  fi; \
	  grep -E "^flat_timing .*: FAIL" $(STA_WORK)/bad/flat_$$case.log || \
	    { echo "flat-timing-bad: FAIL: the bad $$case gave no verdict"; exit 1; }; \
	done
	@echo "flat-timing-bad: PASS: the missing SPEF and the renamed tile both failed"

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

.PHONY: vt-share vt-share-bad
vt-share:
	@python3 scripts/vt_share.py --tile $(STA_TILE_NETLIST) --top $(STA_TOP_NETLIST) --tiles $(words $(STA_TILES))

# Every LVT cell of the tile turned SLVT must fail.
vt-share-bad:
	@mkdir -p $(STA_WORK)/bad/vbc_tile/layout
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(STA_TILE_NETLIST) > $(STA_WORK)/bad/vbc_tile/layout/final.v
	@python3 scripts/vt_share.py --tile $(STA_WORK)/bad/vbc_tile/layout/final.v --top $(STA_TOP_NETLIST) \
	    --tiles $(words $(STA_TILES)) | tee $(STA_WORK)/bad/vt_share.log; \
	if grep -q "^vt_share: FAIL (over the limit" $(STA_WORK)/bad/vt_share.log; then \
	  echo "vt-share-bad: PASS: the SLVT-heavy tile failed"; \
	else \
	  echo "vt-share-bad: FAIL: the SLVT-heavy tile was not failed on its share"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Static drop
# -----------------------------------------------------------------------------

.PHONY: ir-total ir-total-bad
ir-total:
	@python3 scripts/ir_total.py --tile $(STA_TILE_OUT)/report.json --top $(STA_TOP_OUT)/report.json

# A top drop of 2.2% at virus (within 5%, over the share) must fail the sum.
ir-total-bad:
	@mkdir -p $(STA_WORK)/bad
	@python3 scripts/sta/sample_report.py --name vbc --vdd 2.2 --vss 1.9 --out $(STA_WORK)/bad/vbc/report.json
	@python3 scripts/ir_total.py --tile $(STA_TILE_OUT)/report.json --top $(STA_WORK)/bad/vbc/report.json \
	    | tee $(STA_WORK)/bad/ir_total.log; \
	if grep -q "^ir_total: FAIL (over the limit" $(STA_WORK)/bad/ir_total.log; then \
	  echo "ir-total-bad: PASS: a 2.2% top drop failed"; \
	else \
	  echo "ir-total-bad: FAIL: a 2.2% top drop was not failed on its sum"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Power ratio
# -----------------------------------------------------------------------------

STA_POWER = python3 scripts/power_ratio.py --tile-netlist $(STA_TILE_NETLIST) --top-netlist $(STA_TOP_NETLIST) \
            --tile-spef $(call sta_spef,$(STA_TILE_OUT),$(VBC_TILE_VIEWS),typical) \
            --top-spef $(call sta_spef,$(STA_TOP_OUT),$(vbc_RESULTS),typical) \
            --tiles "$(STA_TILES)" --signoff-report $(STA_TOP_OUT)/report.json \
            --flow-home $(FLOW_HOME) --timeout $(STA_TIMEOUT)

.PHONY: power-ratio power-ratio-bad
power-ratio:
	@$(STA_POWER) --work $(STA_WORK)/power

# The workload run in place of the virus gives a ratio of 1, which must fail.
power-ratio-bad:
	@mkdir -p $(STA_WORK)/bad
	@$(STA_POWER) --work $(STA_WORK)/bad/power --virus-test workload | tee $(STA_WORK)/bad/power_ratio.log; \
	if grep -q "^power_ratio: FAIL (ratio" $(STA_WORK)/bad/power_ratio.log; then \
	  echo "power-ratio-bad: PASS: the workload failed as its own virus"; \
	else \
	  echo "power-ratio-bad: FAIL: the workload was not failed on its ratio"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Placed stand-ins
# -----------------------------------------------------------------------------
# Netlists and estimated parasitics of the placed levels, and sample sign-off
# reports, for work before the first routed run. Their figures mean nothing.

STA_DEV = $(STA_WORK)/dev

.PHONY: sta-dev-inputs
sta-dev-inputs:
	@mkdir -p $(STA_DEV)
	VIEW_ODB=$(abspath $(vbc_tile_RESULTS))/3_place.odb VIEW_OUT=$(abspath $(STA_DEV))/vbc_tile \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/sta/placed_views.tcl \
	  > $(STA_DEV)/vbc_tile.log 2>&1
	VIEW_ODB=$(abspath $(vbc_RESULTS))/3_place.odb VIEW_OUT=$(abspath $(STA_DEV))/vbc \
	  VIEW_MACRO_LIB=$(abspath $(vbc_tile_RESULTS))/vbc_tile_slow.lib \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/sta/placed_views.tcl \
	  > $(STA_DEV)/vbc.log 2>&1
	python3 scripts/sta/sample_report.py --name vbc_tile --vdd 0.35 --vss 0.31 --out $(STA_DEV)/vbc_tile/report.json
	python3 scripts/sta/sample_report.py --name vbc --vdd 1.8 --vss 1.7 --out $(STA_DEV)/vbc/report.json
