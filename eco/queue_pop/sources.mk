# ============================================================================
# sources.mk : release 1.4 sources, FAIL_QUEUE pop
# ============================================================================

# The release 1.4 RTL and bench patches apply to copies of the release 1.1
# copies. Releases 1.5 and 1.6 build on them.

QP_DIR     := eco/queue_pop
QP_BUILD   := build/mmc_top_queue_pop
QP_PATCHES := $(sort $(wildcard $(QP_DIR)/*.patch))
QP_SOURCES  = $(patsubst rtl/%,$(QP_BUILD)/src/rtl/%,$(RTL_SOURCES))

.PHONY: queue-pop-sources

queue-pop-sources: $(QP_BUILD)/src.done

# ---------------------------------------------------------------- patched copies

$(QP_BUILD)/src.inputs: build/mmc_top_fail_count/src.done FORCE
	@$(call stage_inputs,$(patsubst rtl/%,$(PATCHED_SRC)/rtl/%,$(RTL_SOURCES)) \
	  $(sort $(wildcard $(PATCHED_SRC)/tests/*.sv $(PATCHED_SRC)/tests/models/*.sv)) $(QP_PATCHES),, \
	  $(QP_BUILD)/src/rtl/mmc_regs.sv)

$(QP_BUILD)/src.done: $(QP_BUILD)/src.inputs
	rm -rf $(QP_BUILD)/src && mkdir -p $(QP_BUILD)
	cp -r $(PATCHED_SRC) $(QP_BUILD)/src
	for patch in $(QP_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(QP_BUILD)/src < $$patch || exit 1; done
	touch $@
