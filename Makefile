# ============================================================================
# Makefile : Antvireo-MMC build, checks and hand-off views
# ============================================================================

LEVELS      := mmc_chan mmc_sched mmc_top
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8
CHECK_OUT   := build/checks

.PHONY: all test check-function check-mutants check-layout check-early check-placed signoff

all: test

include tools/tools.mk
include flow/flow.mk
include flow/synth_units.mk
include flow/ir/ir.mk
include flow/pictures.mk
include flow/verify.mk
include flow/timing/timing.mk
include flow/cells.mk
include model/model.mk

# ============================================================================
# Checks run on every landing
# ============================================================================

# The mutants and the layout run side by side: together about 12 cores.
test: model-test reset-x check-function
	$(MAKE) --no-print-directory -j 2 check-mutants check-placed

check-placed:
	$(MAKE) --no-print-directory -j 1 check-layout check-early
	$(MAKE) --no-print-directory -j 1 scan-shift SCAN_STAGE=place

# lock, design description, bench runs and their coverage of each level
check-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$level.function || exit 1; \
	done

# mutants drawn over each level's RTL and caught by its bench
check-mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$level.mutants || exit 1; \
	done

# every level placed and checked, the channel's placed netlist proved equal to its RTL
check-layout: flow-all equiv-mmc_chan

# constraints of every mode and corner on each placed level
check-early: $(foreach level,$(LEVELS),early-$(level))

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done
