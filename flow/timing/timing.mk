# ============================================================================
# timing.mk : flat timing across the levels, paths into the macros
# ============================================================================

TIMING_BUILD        := $(B)/ftiming
TIMING_TOP          := mmc_top
TIMING_LEVELS       := mmc_top mmc_chan mmc_sched
TIMING_BLOCKS       := u_chan0:mmc_chan u_chan1:mmc_chan u_chan2:mmc_chan u_chan3:mmc_chan u_sched:mmc_sched
TIMING_MODES        := func bist shift
TIMING_CORNERS      := SS FF
TIMING_PATHS        := 20

# Test inputs that a mode's SDC leaves free, each of which must be timed
TIMING_FREE_INPUTS_func  := bist_mode
TIMING_FREE_INPUTS_bist  := bist_mode
TIMING_FREE_INPUTS_shift :=

# The macros have a typical view only, read at both corners with twice the
# derate of the cells.
TIMING_MACROS       := fakeram*
TIMING_MACRO_LIBS    = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib
TIMING_MACRO_DERATE := 0.90 1.10
timing_libs_SS       = $(KIT_LIBS_WC) $(TIMING_MACRO_LIBS)
timing_libs_FF       = $(KIT_LIBS_BC) $(TIMING_MACRO_LIBS)

# Targets of the specification
TIMING_INSERTION_PS := 595
TIMING_SKEW_PS      := 100

# ============================================================================
# Stage of each level
# ============================================================================

# A level is timed at its final stage once it is routed, and at placement
# until then, on parasitics estimated from the placement and ideal clocks.
# TIMING_STAGE=place or final holds every level to one stage. The flow's own
# targets build the levels; these time what its last run left, so that a
# stage whose own checks failed can still be timed.
TIMING_STAGE ?=
timing_stage    = $(or $(TIMING_STAGE),$(if $(wildcard $(call final_dir,$(1))/6_final.spef),final,place))
timing_netlist  = $(if $(filter final,$(2)),$(call final_dir,$(1))/6_final.v,$(B)/$(1)/place/3_place.v)
timing_spef     = $(if $(filter final,$(2)),$(call final_dir,$(1))/6_final.spef,$(TIMING_BUILD)/$(1)/3_place.spef)
timing_clocks   = $(if $(filter final,$(1)),propagated,ideal)
timing_inputs   = $(call timing_netlist,$(1),$(2)) $(call timing_spef,$(1),$(2))

# Flat timing takes one stage for all levels: final once every level is routed
FLAT_STAGE = $(or $(TIMING_STAGE),$(if $(filter place,$(foreach level,$(TIMING_LEVELS),$(call timing_stage,$(level)))),place,final))

define estimate_rules
$(TIMING_BUILD)/$(1)/3_place.spef: $(call stage_results,$(1))/3_place.odb flow/timing/estimate.tcl
	@mkdir -p $$(@D)
	@ESTIMATE_LIBS='$$(KIT_LIBS_WC) $$(call level_macro_libs,$(1))' ESTIMATE_ODB=$$< \
	  ESTIMATE_SPEF=$$@ PLATFORM_DIR=$$(KIT_DIR) \
	  $$(call layout_tcl,flow/timing/estimate.tcl,$$(@D)/estimate.log) || { tail -20 $$(@D)/estimate.log; exit 1; }
	@grep "^ESTIMATE" $$(@D)/estimate.log
endef

$(foreach level,$(TIMING_LEVELS),$(eval $(call estimate_rules,$(level))))

# ============================================================================
# Paths into the macros' inputs
# ============================================================================

# $(call macro_pins_session,LEVEL,STAGE,MODE)
macro_pins_session = MACRO_PINS_LEVEL=$(1) MACRO_PINS_MODE=$(3) MACRO_PINS_SDC=constraints/$(1).$(3).sdc \
  MACRO_PINS_LIBS='$(timing_libs_SS)' MACRO_PINS_NETLIST=$(call timing_netlist,$(1),$(2)) \
  MACRO_PINS_SPEF=$(call timing_spef,$(1),$(2)) MACRO_PINS_CLOCKS=$(call timing_clocks,$(2)) \
  MACRO_PINS_MASTERS='$(TIMING_MACROS)' MACRO_PINS_DERATE='$(TIMING_MACRO_DERATE)' \
  MACRO_PINS_MUX_CELLS='^(N?AND|N?OR|AOI?|OAI?|A2O1A1I?|O2A1O1I?)[0-9]' MACRO_PINS_PATH_LIMIT=16 \
  MACRO_PINS_OUT=$(TIMING_BUILD)/$(1)/macro_pins \
  $(call layout_tcl,flow/timing/macro_pins.tcl,$(TIMING_BUILD)/$(1)/macro_pins/$(3).log) \
  || { tail -20 $(TIMING_BUILD)/$(1)/macro_pins/$(3).log; exit 1; }

define macro_pins_rules
.PHONY: macro-pins-$(1)
macro-pins-$(1): $(call timing_inputs,$(1),$(call timing_stage,$(1))) flow/timing/macro_pins.tcl flow/timing/parasitics.tcl
	rm -rf $(TIMING_BUILD)/$(1)/macro_pins && mkdir -p $(TIMING_BUILD)/$(1)/macro_pins
	@echo "macro pins of $(1) at $(call timing_stage,$(1)), func and bist"
	@$(call macro_pins_session,$(1),$(call timing_stage,$(1)),func)
	@$(call macro_pins_session,$(1),$(call timing_stage,$(1)),bist)
	@grep -h "^MACRO_PINS" $(TIMING_BUILD)/$(1)/macro_pins/func.log $(TIMING_BUILD)/$(1)/macro_pins/bist.log
	@test $$$$(grep -h "^MACRO_PINS .* PASS$$$$" $(TIMING_BUILD)/$(1)/macro_pins/func.log \
	  $(TIMING_BUILD)/$(1)/macro_pins/bist.log | wc -l) -eq 2
endef

$(foreach level,mmc_chan mmc_sched,$(eval $(call macro_pins_rules,$(level))))

# ============================================================================
# Flat timing
# ============================================================================

# Instance, netlist and parasitics of each partition copy
flat_block  = $(word 1,$(1)) $(call timing_netlist,$(word 2,$(1)),$(FLAT_STAGE)) \
  $(call timing_spef,$(word 2,$(1)),$(FLAT_STAGE))
flat_blocks = $(foreach block,$(TIMING_BLOCKS),$(call flat_block,$(subst :, ,$(block))))

# $(call flat_session,CORNER,MODE): a failed session leaves no "done" line,
# and the summary then fails.
define flat_session
	@echo "flat timing at $(FLAT_STAGE), $(1) $(2)"
	@mkdir -p $(TIMING_BUILD)/flat/$(1).$(2)
	@FLAT_OUT=$(TIMING_BUILD)/flat/$(1).$(2) FLAT_STAGE=$(FLAT_STAGE) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	  FLAT_LIBS='$(timing_libs_$(1))' FLAT_TOP=$(TIMING_TOP) \
	  FLAT_TOP_NETLIST=$(call timing_netlist,$(TIMING_TOP),$(FLAT_STAGE)) \
	  FLAT_TOP_SPEF=$(call timing_spef,$(TIMING_TOP),$(FLAT_STAGE)) FLAT_BLOCKS='$(flat_blocks)' \
	  FLAT_SDC=constraints/$(TIMING_TOP).$(2).sdc FLAT_CLOCKS=$(call timing_clocks,$(FLAT_STAGE)) \
	  FLAT_MACRO_MASTERS='$(TIMING_MACROS)' FLAT_MACRO_DERATE='$(TIMING_MACRO_DERATE)' FLAT_PATHS=$(TIMING_PATHS) \
	  FLAT_FREE_INPUTS='$(TIMING_FREE_INPUTS_$(2))' \
	  $(call layout_tcl,flow/timing/flat.tcl,$(TIMING_BUILD)/flat/$(1).$(2)/flat.log) \
	  || tail -5 $(TIMING_BUILD)/flat/$(1).$(2)/flat.log

endef

.PHONY: flat-timing
flat-timing: $(foreach level,$(TIMING_LEVELS),$(call timing_inputs,$(level),$(FLAT_STAGE))) \
             flow/timing/flat.tcl flow/timing/parasitics.tcl flow/timing/flat_summary.py
	rm -rf $(TIMING_BUILD)/flat && mkdir -p $(TIMING_BUILD)/flat
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(call flat_session,$(corner),$(mode))))
	$(FLOW_PYTHON) flow/timing/flat_summary.py --insertion $(TIMING_INSERTION_PS) --skew $(TIMING_SKEW_PS) \
	  --out $(TIMING_BUILD)/flat/summary.rpt \
	  $(foreach mode,$(TIMING_MODES),$(foreach port,$(TIMING_FREE_INPUTS_$(mode)),--free-input $(mode):$(port))) \
	  $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(TIMING_BUILD)/flat/$(corner).$(mode)))
