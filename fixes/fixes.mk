# ============================================================================
# fixes.mk : release 1.6 sources, release 1.5 with its mends
# ============================================================================

# Release 1.6 is release 1.5 with the mends of doc/releases.rst, section 8,
# built as the grade GRADE=1ghz_fix (flow/grade.mk). Its RTL and bench are
# the release 1.5 copies with the patches of this folder, in name order.

FIX_DIR     := fixes
FIX_BUILD   := build/mmc_fix
FIX_PATCHES := $(sort $(wildcard $(FIX_DIR)/*.patch))

.PHONY: fix-sources

fix-sources: $(FIX_BUILD)/src.done

$(FIX_BUILD)/src.inputs: $(LP_BUILD)/src.done FORCE
	@$(call stage_inputs,$(patsubst rtl/%,$(LP_BUILD)/src/rtl/%,$(RTL_SOURCES)) \
	  $(sort $(wildcard $(LP_BUILD)/src/tests/*.sv $(LP_BUILD)/src/tests/models/*.sv)) $(FIX_PATCHES),, \
	  $(FIX_BUILD)/src/rtl/mmc_regs.sv)

$(FIX_BUILD)/src.done: $(FIX_BUILD)/src.inputs
	rm -rf $(FIX_BUILD)/src && mkdir -p $(FIX_BUILD)
	cp -r $(LP_BUILD)/src $(FIX_BUILD)/src
	for patch in $(FIX_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(FIX_BUILD)/src < $$patch || exit 1; done
	touch $@
