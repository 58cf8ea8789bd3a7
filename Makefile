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
include flow/bist.mk
include flow/timing/timing.mk
include flow/handoff.mk
include flow/cells.mk
include eco/fail_count/fail_count.mk
include model/model.mk

# ============================================================================
# Checks run on every landing
# ============================================================================

# The mutants and the layout run side by side: together about 12 cores.
test: model-test reset-x bist-rtl check-function
	$(MAKE) --no-print-directory -j 2 check-mutants check-placed

check-placed:
	$(MAKE) --no-print-directory -j 1 check-layout check-early
	$(MAKE) --no-print-directory -j 1 scan-shift SCAN_STAGE=place

# lock, design description, bench runs and their coverage of each level,
# and lock, design and bench of the release 1.1 ECO on its patched copies
check-function: fail-count-sources
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$level.function || exit 1; \
	done
	$(SIGNOFF) run signoff/mmc_top_fail_count.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(CHECK_OUT)/mmc_top_fail_count.function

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

SIGNOFF_OUT     := build/signoff
SIGNOFF_CONFIGS := $(LEVELS) mmc_top_fail_count
SIGNOFF_SCRIPTS := flat-timing macro-pins-mmc_chan macro-pins-mmc_sched scan-final bist-final \
                   reset-x-final check-final check-sram-vias $(FC_SCRIPTS)

# Every level is built to GDS through its ECO stage, partitions first, and
# then the release 1.1 ECO on the top. The command then judges each level
# alone, the partitions ahead of the top, whose levels check reads their
# runs, then the ECO's top, and the project's own scripts run on the final
# layouts of both releases. Every step runs even after another fails; the
# target fails at the end if any did, with one line each in the summary.
signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	for level in $(LEVELS); do $(MAKE) --no-print-directory final-$$level || exit 1; done
	$(MAKE) --no-print-directory fail-count
	for level in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  status=$$?; verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  echo "$$level: $${verdict:-FAIL, no verdict} (exit $$status)" >> $(SIGNOFF_OUT)/summary.txt; \
	done
	for script in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script > $(SIGNOFF_OUT)/$$script.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$script: $$verdict ($(SIGNOFF_OUT)/$$script.log)" >> $(SIGNOFF_OUT)/summary.txt; \
	done
	cat $(SIGNOFF_OUT)/summary.txt
	! grep -q "FAIL\|ERROR\|exit [12]" $(SIGNOFF_OUT)/summary.txt
