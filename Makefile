# ============================================================================
# Makefile : Antvireo-MMC build, checks and hand-off views
# ============================================================================

LEVELS      := mmc_chan mmc_sched mmc_top
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8
CHECK_OUT   := build/checks

.PHONY: all test check-function check-mutants check-layout check-early check-placed signoff

all: test

include flow/grade.mk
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
include eco/queue_pop/queue_pop.mk
include lowpower/lowpower.mk
include tools/activity.mk
include flow/power/power.mk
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

# lock, design description, bench runs and their coverage of each level;
# lock, design and bench of every level of release 1.5 on its patched
# copies (benches at period_ns=1.0); lock and design of releases 1.1 to 1.4,
# whose RTL and benches are frozen and locked, so that their bench runs,
# which the whole sign-off runs repeat, stay out of CI's 20 minutes
check-function: fail-count-sources queue-pop-sources lp-sources
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$level.function || exit 1; \
	done
	for config in $(addsuffix _1ghz_lp,$(LEVELS)); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$config.function || exit 1; \
	done
	for config in mmc_top_fail_count $(addsuffix _1ghz,$(LEVELS)) mmc_top_1ghz_queue_pop $(addsuffix _1ghz_spares,$(LEVELS)); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$config.function || exit 1; \
	done

# mutants drawn over each level's RTL and caught by its bench
check-mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$level.mutants || exit 1; \
	done

# every level placed and checked, the channel's placed netlist proved equal to
# its RTL, and so is that of release 1.5, whose channel RTL is its own
check-layout: flow-all equiv-mmc_chan
	$(MAKE) --no-print-directory GRADE=1ghz_lp equiv-mmc_chan

# constraints of every mode and corner on each placed level
check-early: $(foreach level,$(LEVELS),early-$(level))

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

SIGNOFF_OUT     := build/signoff
# A release run adds --record, which writes each run's figures to
# runs/signoff.csv
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS := $(LEVELS) mmc_top_fail_count
SIGNOFF_SCRIPTS := flat-timing macro-pins-mmc_chan macro-pins-mmc_sched scan-final bist-final \
                   reset-x-final check-final check-sram-vias $(FC_SCRIPTS)

# The speed grades (flow/grade.mk): 1ghz is release 1.2, 1ghz_spares
# release 1.3 and 1ghz_lp release 1.5. Each has its configurations, and the
# same project scripts on its final layouts, each run as GRADE=NAME.
# make signoff judges releases 1.3 to 1.5; release 1.2 has signoff-1ghz.
GRADE_SCRIPTS  := flat-timing macro-pins-mmc_chan macro-pins-mmc_sched scan-final bist-final \
                  reset-x-final check-final check-sram-vias
grade_configs   = $(addsuffix _$(1),$(LEVELS))
grade_scripts   = $(addprefix $(1)-,$(GRADE_SCRIPTS))
GRADE_1GHZ_CONFIGS := $(call grade_configs,1ghz)
GRADE_1GHZ_SCRIPTS := $(call grade_scripts,1ghz)
SPARES_CONFIGS     := $(call grade_configs,1ghz_spares)
SPARES_SCRIPTS     := $(call grade_scripts,1ghz_spares)
RELEASE_GRADES     := 1ghz_spares 1ghz_lp

# $(call signoff_runs,CONFIGS,SCRIPTS): the command on each configuration,
# partitions ahead of their top, whose levels check reads their runs, then
# each project script; every step runs even after another fails, with one
# line each in the summary, and the recipe fails at the end if any did.
define signoff_runs
	for level in $(1); do \
	  rm -rf $(SIGNOFF_OUT)/$$level; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  status=$$?; verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  echo "$$level: $${verdict:-FAIL, no verdict} (exit $$status)" >> $(SIGNOFF_OUT)/$(3); \
	done
	for script in $(2); do \
	  if $(MAKE) --no-print-directory $$script > $(SIGNOFF_OUT)/$$script.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$script: $$verdict ($(SIGNOFF_OUT)/$$script.log)" >> $(SIGNOFF_OUT)/$(3); \
	done
	cat $(SIGNOFF_OUT)/$(3)
	! grep -q "FAIL\|ERROR\|exit [12]" $(SIGNOFF_OUT)/$(3)
endef

# The current 1 GHz releases: release 1.3 (spare cells) and release 1.5
# (low power) are built to GDS through their ECO stages, partitions first,
# and release 1.4 is made by its ECO on the top of release 1.3. The command
# then judges every configuration, and the project's own scripts run on the
# final layouts of every release.
signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	$(foreach grade,$(RELEASE_GRADES),$(MAKE) --no-print-directory grade-$(grade) &&) true
	$(MAKE) --no-print-directory queue-pop
	$(call signoff_runs,$(call grade_configs,1ghz_spares) mmc_top_1ghz_queue_pop $(call grade_configs,1ghz_lp),$(call grade_scripts,1ghz_spares) $(QP_SCRIPTS) $(call grade_scripts,1ghz_lp),summary.txt)

# Release 1.4 alone, on the grade's layouts of release 1.3, with a summary
# of its own
.PHONY: signoff-queue-pop
signoff-queue-pop:
	$(MAKE) --no-print-directory grade-$(QP_GRADE)
	$(MAKE) --no-print-directory queue-pop
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/summary-queue-pop.txt
	$(call signoff_runs,mmc_top_1ghz_queue_pop,$(QP_SCRIPTS),summary-queue-pop.txt)

# The 900 MHz releases: every level of release 1.0 through its ECO stage,
# then the release 1.1 ECO on its top, judged in the same way beside the
# 1 GHz runs, with a summary of their own.
.PHONY: signoff-900
signoff-900:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/summary-900.txt
	for level in $(LEVELS); do $(MAKE) --no-print-directory final-$$level || exit 1; done
	$(MAKE) --no-print-directory fail-count
	$(call signoff_runs,$(SIGNOFF_CONFIGS),$(SIGNOFF_SCRIPTS),summary-900.txt)

# ============================================================================
# Speed grades
# ============================================================================

# A grade's floorplans take the 900 MHz synthesis of the partitions, and its
# synthesis the patched copies of release 1.1. Both partitions build side by
# side, each at NUM_CORES threads, then the top on their views. signoff-NAME
# judges the grade alone, with a summary of its own beside the other runs
# under build/signoff. Its views go to build/grade_NAME/handoff, written and
# read back as those of release 1.0; the folders are named here, so that a
# call with another release's folders on its command line
# (handoff-fail-count) cannot pass them on.
define grade_rules
.PHONY: grade-$(1) signoff-$(1) handoff-$(1) $(call grade_scripts,$(1))

grade-$(1):
	$$(MAKE) --no-print-directory synth-mmc_chan synth-mmc_sched fail-count-sources
	$$(MAKE) --no-print-directory GRADE=$(1) -j 2 final-mmc_chan final-mmc_sched
	$$(MAKE) --no-print-directory GRADE=$(1) final-mmc_top

signoff-$(1): grade-$(1)
	mkdir -p $$(SIGNOFF_OUT) && rm -f $$(SIGNOFF_OUT)/summary-$(1).txt
	$$(call signoff_runs,$(call grade_configs,$(1)),$(call grade_scripts,$(1)),summary-$(1).txt)

$(call grade_scripts,$(1)): $(1)-%:
	$$(MAKE) --no-print-directory GRADE=$(1) $$*

handoff-$(1): grade-$(1)
	$$(MAKE) --no-print-directory GRADE=$(1) handoff HANDOFF_OUT=build/grade_$(1)/handoff HANDOFF_WORK=build/grade_$(1)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

ifeq ($(GRADE)$(HANDOFF_WORK),build)
handoff: $(foreach grade,$(GRADES),handoff-$(grade))
endif
