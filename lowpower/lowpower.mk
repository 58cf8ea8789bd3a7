# ============================================================================
# lowpower.mk : release 1.5 sources, release 1.4 with its power change
# ============================================================================

# Release 1.5 is the release 1.4 function with gated macro clocks, built as
# the grade GRADE=1ghz_lp (flow/grade.mk). Its RTL is the release 1.4 copy
# with the patches of this folder, and its bench is that of release 1.4.

LP_DIR     := lowpower
LP_BUILD   := build/mmc_lp
LP_PATCHES := $(sort $(wildcard $(LP_DIR)/*.patch))

.PHONY: lp-sources

lp-sources: $(LP_BUILD)/src.done

$(LP_BUILD)/src.inputs: $(QP_BUILD)/src.done FORCE
	@$(call stage_inputs,$(patsubst rtl/%,$(QP_BUILD)/src/rtl/%,$(RTL_SOURCES)) \
	  $(sort $(wildcard $(QP_BUILD)/src/tests/*.sv $(QP_BUILD)/src/tests/models/*.sv)) $(LP_PATCHES),, \
	  $(LP_BUILD)/src/rtl/mmc_sram_256x64.sv)

$(LP_BUILD)/src.done: $(LP_BUILD)/src.inputs
	rm -rf $(LP_BUILD)/src && mkdir -p $(LP_BUILD)
	cp -r $(QP_BUILD)/src $(LP_BUILD)/src
	for patch in $(LP_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(LP_BUILD)/src < $$patch || exit 1; done
	touch $@
