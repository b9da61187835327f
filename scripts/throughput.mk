# ==============================================================================
# throughput.mk : decoder and encoder rate sweep over bench seeds
# ==============================================================================

SWEEP_WORK  ?= build/sweep
SWEEP_JOBS  ?= 6
SWEEP_SEEDS ?= 1-24

SWEEP_CHECK = python3 $(PROJECT)/scripts/throughput_sweep.py --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS)

.PHONY: throughput-sweep throughput-sweep-bad

# ------------------------------------------------------------------------------
# Large-block read-back
# ------------------------------------------------------------------------------

throughput-sweep:
	@$(SWEEP_CHECK) --work $(SWEEP_WORK)/rtl

# Copies of rtl/ and tb/ with a skid FIFO of two entries must miss the rate.
# The bench's read credits follow the tile's, four window entries plus the
# skid FIFO, so that only the rate can fail.
SWEEP_BAD = $(SWEEP_WORK)/bad

throughput-sweep-bad:
	@rm -rf $(SWEEP_BAD)/rtl $(SWEEP_BAD)/tb
	@mkdir -p $(SWEEP_BAD)
	@cp -r rtl tb $(SWEEP_BAD)/
	@sed -i 's/DEC_SKID_DEPTH  = [0-9]*;/DEC_SKID_DEPTH  = 2;/' $(SWEEP_BAD)/rtl/vbc_pkg.sv
	@sed -i 's/READ_CREDITS       = [0-9]*;/READ_CREDITS       = 6;/' $(SWEEP_BAD)/tb/vbc_tb.sv
	@grep -q "DEC_SKID_DEPTH  = 2;" $(SWEEP_BAD)/rtl/vbc_pkg.sv && \
	  grep -q "READ_CREDITS       = 6;" $(SWEEP_BAD)/tb/vbc_tb.sv || \
	  { echo "throughput-sweep-bad: FAIL: no skid depth or read credits to change"; exit 1; }
	@$(SWEEP_CHECK) --rtl $(SWEEP_BAD)/rtl --tb $(SWEEP_BAD)/tb --work $(SWEEP_BAD)/build \
	    | tee $(SWEEP_BAD)/sweep.log; \
	if grep -q -E "^throughput_sweep: FAIL \([0-9]+ of [0-9]+ runs below [0-9.]+\):" $(SWEEP_BAD)/sweep.log; then \
	  echo "throughput-sweep-bad: PASS: the two-entry skid FIFO missed the rate"; \
	else \
	  echo "throughput-sweep-bad: FAIL: the two-entry skid FIFO was not failed on its rate alone"; exit 1; \
	fi
