# ============================================================================
# sources.mk : release 1.1 sources, patched copies of release 1.0
# ============================================================================

# The release 1.1 RTL and bench patches apply to copies of rtl/ and tests/
# under build/. Every later release builds on these copies.

FC_DIR     := eco/fail_count
FC_BUILD   := build/mmc_top_fail_count
FC_SOURCES  = $(patsubst rtl/%,$(FC_BUILD)/src/rtl/%,$(RTL_SOURCES))
FC_PATCHES := $(sort $(wildcard $(FC_DIR)/*.patch))

.PHONY: fail-count-sources

fail-count-sources: $(FC_BUILD)/src.done

# ---------------------------------------------------------------- patched copies

$(FC_BUILD)/src.inputs: FORCE
	@$(call stage_inputs,$(RTL_SOURCES) $(sort $(wildcard tests/*.sv tests/models/*.sv)) $(FC_PATCHES),, \
	  $(FC_BUILD)/src/rtl/mmc_top.sv)

$(FC_BUILD)/src.done: $(FC_BUILD)/src.inputs
	rm -rf $(FC_BUILD)/src && mkdir -p $(FC_BUILD)/src/tests
	cp -r rtl $(FC_BUILD)/src/
	cp -r tests/*.sv tests/models $(FC_BUILD)/src/tests/
	for patch in $(FC_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(FC_BUILD)/src < $$patch || exit 1; done
	touch $@
