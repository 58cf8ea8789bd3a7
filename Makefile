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
include eco/fail_count/sources.mk
include eco/queue_pop/sources.mk
include lowpower/lowpower.mk
include fixes/fixes.mk
include tools/activity.mk
include flow/power/power.mk
include model/model.mk

# ============================================================================
# Checks run on every landing
# ============================================================================

# Release 1.6 (GRADE=1ghz_fix) is the release that the head builds and
# delivers. The configurations of releases 1.0 to 1.5 take lock and design
# alone, since their builds run at commit d0166af.
RELEASE         := 1ghz_fix
RELEASE_CONFIGS := $(addsuffix _$(RELEASE),$(LEVELS))
EARLIER_CONFIGS := $(LEVELS) mmc_top_fail_count $(addsuffix _1ghz,$(LEVELS)) mmc_top_1ghz_queue_pop \
                   $(addsuffix _1ghz_spares,$(LEVELS)) $(addsuffix _1ghz_lp,$(LEVELS))

# The mutants and the layout run side by side: together about 12 cores.
test: model-test release-rtl check-function
	$(MAKE) --no-print-directory -j 2 check-mutants check-placed

# four-state reset and memory BIST on the release's RTL
release-rtl: fix-sources
	$(MAKE) --no-print-directory GRADE=$(RELEASE) reset-x bist-rtl

check-placed:
	$(MAKE) --no-print-directory -j 1 check-layout check-early
	$(MAKE) --no-print-directory -j 1 GRADE=$(RELEASE) scan-shift SCAN_STAGE=place

# lock, design description, bench runs and their coverage of each level of
# the release, on its patched copies (benches at period_ns=1.0)
check-function: fail-count-sources queue-pop-sources lp-sources fix-sources
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$config.function || exit 1; \
	done
	for config in $(EARLIER_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$config.function || exit 1; \
	done

# mutants drawn over each level's RTL and caught by its bench
check-mutants: fix-sources
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only mutants -j $(SIGNOFF_JOBS) \
	    --out $(CHECK_OUT)/$$config.mutants || exit 1; \
	done

# every level placed and checked, and the channel's placed netlist proved
# equal to its RTL; the floorplans come from the 900 MHz synthesis of the
# partitions (flow/grade.mk)
check-layout: fix-sources
	$(MAKE) --no-print-directory synth-mmc_chan synth-mmc_sched
	$(MAKE) --no-print-directory GRADE=$(RELEASE) flow-all equiv-mmc_chan

# constraints of every mode and corner on each placed level
check-early:
	$(MAKE) --no-print-directory GRADE=$(RELEASE) $(foreach level,$(LEVELS),early-$(level))

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

SIGNOFF_OUT     := build/signoff
# A release run adds --record, which writes each run's figures to
# runs/signoff.csv
SIGNOFF_FLAGS   ?=

# The speed grades (flow/grade.mk) have their configurations, and the same
# project scripts on their final layouts, each run as GRADE=NAME. Release
# 1.6 (1ghz_fix) is the release that the project builds and delivers.
GRADE_SCRIPTS  := flat-timing macro-pins-mmc_chan macro-pins-mmc_sched scan-final bist-final \
                  reset-x-final check-final check-sram-vias
grade_configs   = $(addsuffix _$(1),$(LEVELS))
grade_scripts   = $(addprefix $(1)-,$(GRADE_SCRIPTS))
RELEASE_GRADES := $(RELEASE)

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

# Release 1.6 is built to GDS through its ECO stages, partitions first; the
# command then judges each level, and the project's own scripts run on the
# final layouts.
signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	$(foreach grade,$(RELEASE_GRADES),$(MAKE) --no-print-directory grade-$(grade) &&) true
	$(call signoff_runs,$(foreach grade,$(RELEASE_GRADES),$(call grade_configs,$(grade))),$(foreach grade,$(RELEASE_GRADES),$(call grade_scripts,$(grade))),summary.txt)

# ============================================================================
# Speed grades
# ============================================================================

# A grade's floorplans take the 900 MHz synthesis of the partitions, and its
# synthesis its patched copies. Both partitions build side by
# side, each at NUM_CORES threads, then the top on their views. signoff-NAME
# judges the grade alone, with a summary of its own beside the other runs
# under build/signoff. Its views go to build/grade_NAME/handoff, where each
# is written and read back; the folders are named here, so that a call with
# other folders on its command line cannot pass them on.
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

$(foreach grade,$(RELEASE_GRADES),$(eval $(call grade_rules,$(grade))))

# Without a grade, the views are those of the release alone.
ifeq ($(GRADE),)
handoff: $(foreach grade,$(RELEASE_GRADES),handoff-$(grade))
endif
