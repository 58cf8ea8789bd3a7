# ============================================================================
# fail_count.mk : release 1.1 ECO, FAIL_COUNT in STATUS
# ============================================================================

# The patched top of release 1.1 (sources.mk) is synthesized as the reference
# of the equivalence check, and the ECO script changes the routed top of
# release 1.0 that its ECO stage wrote. The Makefile no longer includes this
# file, since release 1.6 is laid out without the ECO.

FC_RESULTS := build/mmc_top/orfs/results/asap7/mmc_top/fail_count
FC_OBJECTS := build/mmc_top/orfs/objects/asap7/mmc_top/fail_count
FC_START   := build/mmc_top/eco

.PHONY: fail-count-synth fail-count-eco fail-count

fail-count-synth: $(FC_BUILD)/synth.done
fail-count-eco fail-count: $(FC_BUILD)/eco.done

# ---------------------------------------------------------------- reference netlist

$(FC_BUILD)/synth.inputs: $(FC_BUILD)/src.done $(call level_views_ready,mmc_top) FORCE
	@$(call stage_inputs,$(FC_SOURCES) constraints/mmc_top.flow.sdc $(SYNTH_SCRIPT) tools/tools.mk \
	  $(call level_views,mmc_top,WC),$(SYNTH_LIBS) $(SYNTH_DONT_USE),$(FC_BUILD)/synth/synth.v)

$(FC_BUILD)/synth.done: $(FC_BUILD)/synth.inputs
	rm -rf $(FC_BUILD)/synth && mkdir -p $(FC_BUILD)/synth
	$(call synthesize,mmc_top,$(FC_BUILD)/synth,constraints/mmc_top.flow.sdc,$(FC_SOURCES),$(call level_macro_libs,mmc_top),$(mmc_top_PARTITIONS))
	@$(call synth_summary,$(FC_BUILD)/synth)
	touch $@

# ---------------------------------------------------------------- ECO on the routed top

fc_libs_wc = $(KIT_LIBS_WC) $(call level_routed_libs,mmc_top)
fc_libs_bc = $(call level_routed_libs_bc,mmc_top)
fc_modes   = $(foreach mode,$(ECO_MODES),$(mode) constraints/mmc_top.$(mode).sdc)

# $(call fc_paths,ODB,SPEF,LABEL): slack at the changed result bits
fc_paths = PATHS_ODB=$(1) PATHS_SPEF=$(2) PATHS_LABEL=$(3) PATHS_OUT=$(FC_BUILD)/eco \
  ECO_LIBS_WC='$(fc_libs_wc)' ECO_LIBS_BC='$(fc_libs_bc)' ECO_MODES='$(fc_modes)' PLATFORM_DIR=$(KIT_DIR) \
  $(call layout_tcl,$(FC_DIR)/paths.tcl,$(FC_BUILD)/eco/$(3).paths.log) \
  || { tail -20 $(FC_BUILD)/eco/$(3).paths.log; exit 1; }

# $(call fc_check,ODB,SPEF,REPAIR,LABEL): the ECO stage's timing in every mode,
# and with REPAIR = 1 its repair of only the kinds that fail
fc_check = ECO_ODB=$(1) ECO_SPEF=$(2) ECO_REPAIR=$(3) ECO_LABEL=$(4) ECO_OUT=$(FC_BUILD)/eco \
  ECO_RESULT=$(FC_RESULTS)/6_1_fill.odb ECO_MAX_LAYER=$(mmc_top_MAX_LAYER) $(ECO_MARGINS) \
  ECO_LIBS_WC='$(fc_libs_wc)' ECO_LIBS_BC='$(fc_libs_bc)' ECO_MODES='$(fc_modes)' PLATFORM_DIR=$(KIT_DIR) \
  $(call layout_tcl,$(FLOW_HOOKS)/eco.tcl,$(FC_BUILD)/eco/$(4).log) \
  || { tail -20 $(FC_BUILD)/eco/$(4).log; exit 1; }

# Flat timing of the edited top with its partitions. The top alone times
# the stream inputs from one of its own registers, and flat timing from one
# inside a partition (the SDC takes the register nearest the mean arrival),
# so a short path of the top can pass alone and fail flat. Each top
# endpoint that flat timing reads under 1 ps of hold at FF is then taken to
# the hold repair.
FC_FLAT_HOLD_MARGIN := 1.0
FC_FLAT := $(FC_BUILD)/eco/flat

define fc_flat
	-$(MAKE) --no-print-directory flat-timing FINAL_DIR_mmc_top=$(FC_BUILD)/eco TIMING_BUILD=$(FC_FLAT) \
	  > $(FC_BUILD)/eco/flat.log 2>&1
	grep -h "^FLAT_TIMING" $(FC_FLAT)/flat/summary.rpt
	awk '($$NF == "(VIOLATED)" || $$NF == "(MET)") && split($$1, part, "/") == 2 && $$(NF-1) + 0 < $(FC_FLAT_HOLD_MARGIN) \
	  { print $$1 }' $(FC_FLAT)/flat/FF.*/hold_ends.rpt | sort -u > $(FC_BUILD)/eco/hold_endpoints.txt
endef

fc_hold = HOLD_ODB=$(FC_BUILD)/eco/6_final.odb HOLD_SPEF=$(FC_BUILD)/eco/6_final.spef \
  HOLD_RESULT=$(FC_RESULTS)/6_1_fill.odb HOLD_ENDPOINTS="$$(cat $(FC_BUILD)/eco/hold_endpoints.txt)" $(ECO_MARGINS) \
  ECO_LIBS_WC='$(fc_libs_wc)' ECO_LIBS_BC='$(fc_libs_bc)' ECO_MODES='$(fc_modes)' PLATFORM_DIR=$(KIT_DIR) \
  $(call layout_tcl,$(FC_DIR)/hold.tcl,$(FC_BUILD)/eco/hold.log) \
  || { tail -20 $(FC_BUILD)/eco/hold.log; exit 1; }

# Final report, extraction and GDS of the variant, then its DEF; the netlist
# kept is the final report's, without fillers, decaps and taps, as at 1.0
fc_finish = $(call run_flow,mmc_top,$(call level_routed_flow,mmc_top) FLOW_VARIANT=fail_count do-6_report do-gds,$(FC_BUILD)/eco/$(1).flow.log) && \
  STAGE_ODB=$(FC_RESULTS)/6_final.odb STAGE_DEF=$(FC_BUILD)/eco/6_final.def STAGE_NETLIST=$(FC_BUILD)/eco/6_final.v \
  $(call layout_tcl,$(FLOW_HOOKS)/save.tcl,$(FC_BUILD)/eco/save.log) && \
  cp $(FC_RESULTS)/6_final.odb $(FC_RESULTS)/6_final.spef $(FC_RESULTS)/6_final.gds $(FC_RESULTS)/6_final.v $(FC_BUILD)/eco/

# Sizes of every cell and tile of the start layout, for the site search
FC_SITE_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach block,$(mmc_top_PARTITIONS),build/$(block)/views/$(block).lef)

$(FC_BUILD)/eco.inputs: build/mmc_top/eco.done $(FC_BUILD)/synth.done FORCE
	@$(call stage_inputs,$(FC_START)/6_final.odb $(FC_START)/6_final.spef $(FC_DIR)/eco.tcl $(FC_DIR)/paths.tcl $(FC_DIR)/sites.py $(FC_DIR)/hold.tcl $(FC_DIR)/fail_count.mk \
	  $(call eco_sdcs,mmc_top) flow/mmc_top/config.mk $(FLOW_COMMON) $(FLOW_HOOKS)/eco.tcl $(FLOW_HOOKS)/final_rc.tcl \
	  $(FLOW_HOOKS)/route_report.tcl $(call level_routed_views,mmc_top) \
	  $(foreach block,$(mmc_top_PARTITIONS),build/$(block)/eco/6_final.gds),$(ECO_MARGINS), \
	  $(FC_BUILD)/eco/6_final.gds $(FC_BUILD)/eco/6_final.def)

$(FC_BUILD)/eco.done: $(FC_BUILD)/eco.inputs
	rm -rf $(FC_BUILD)/eco $(FC_RESULTS) $(FC_OBJECTS)
	mkdir -p $(FC_BUILD)/eco $(FC_RESULTS)
	cp -r $(call stage_objects,mmc_top) $(FC_OBJECTS)
	$(call fc_paths,$(FC_START)/6_final.odb,$(FC_START)/6_final.spef,before)
	FC_ODB=$(FC_START)/6_final.odb FC_RESULT=$(FC_RESULTS)/6_1_fill.odb FC_OUT=$(FC_BUILD)/eco \
	  FC_MAX_LAYER=$(mmc_top_MAX_LAYER) FC_PYTHON=$(FLOW_PYTHON) FC_SITES=$(FC_DIR)/sites.py \
	  FC_START_DEF=$(FC_START)/6_final.def FC_LEFS='$(FC_SITE_LEFS)' \
	  $(call layout_tcl,$(FC_DIR)/eco.tcl,$(FC_BUILD)/eco/edit.log) \
	  || { tail -20 $(FC_BUILD)/eco/edit.log; exit 1; }
	for sdc in 5_route 6_1_fill 6_final; do cp $(call stage_results,mmc_top)/5_route.sdc $(FC_RESULTS)/$$sdc.sdc; done
	$(call fc_finish,edit)
	$(call fc_check,$(FC_BUILD)/eco/6_final.odb,$(FC_BUILD)/eco/6_final.spef,1,check)
	if ! grep -q "^ECO repair none (0 failures)" $(FC_BUILD)/eco/check.log; then $(call fc_finish,repair); fi
	$(fc_flat)
	$(fc_hold)
	if ! grep -q "^HOLD result 0 swaps" $(FC_BUILD)/eco/hold.log; then $(call fc_finish,hold); fi
	$(call fc_check,$(FC_BUILD)/eco/6_final.odb,$(FC_BUILD)/eco/6_final.spef,0,after)
	$(call fc_paths,$(FC_BUILD)/eco/6_final.odb,$(FC_BUILD)/eco/6_final.spef,after)
	REPORT_ODB=$(FC_BUILD)/eco/6_final.odb REPORT_SDC=constraints/mmc_top.flow.sdc \
	  REPORT_LIBS_WC='$(fc_libs_wc)' REPORT_LIBS_BC='$(fc_libs_bc)' \
	  REPORT_SPEF=$(FC_BUILD)/eco/6_final.spef REPORT_OUT=$(FC_BUILD)/eco REPORT_DRC=$(FC_BUILD)/eco/route_drc.rpt \
	  REPORT_GRT_LOG=build/mmc_top/grt/flow.log REPORT_GRT_CONGESTION=build/mmc_top/grt/congestion_post_recover_power.rpt \
	  $(call clock_settings,mmc_top) PLATFORM_DIR=$(KIT_DIR) \
	  $(call layout_tcl,$(FLOW_HOOKS)/route_report.tcl,$(FC_BUILD)/eco/report.log) \
	  || { tail -20 $(FC_BUILD)/eco/report.log; exit 1; }
	@grep -h "^ECO-FC added\|^ECO-FC fillers\|^ECO-FC moved" $(FC_BUILD)/eco/edit.log
	@grep -h "^ECO\b" $(FC_BUILD)/eco/check.log $(FC_BUILD)/eco/after.log
	@grep -h "^HOLD" $(FC_BUILD)/eco/hold.log
	@grep -h "^PATHS" $(FC_BUILD)/eco/before.paths.log $(FC_BUILD)/eco/after.paths.log
	@grep "^FIGURE\|^CLOCK\|^CHECK" $(FC_BUILD)/eco/report.log
	@! grep "^CHECK .* FAIL" $(FC_BUILD)/eco/report.log
	touch $@

# ============================================================================
# Project scripts on the ECO's top
# ============================================================================

# The flat timing, scan, BIST and reset runs of release 1.0 take the ECO's
# database in place of the top's, with outputs of their own. The partitions'
# macro-pin and SRAM via checks are those of release 1.0.
FC_SCRIPT_VARS := FINAL_DIR_mmc_top=$(FC_BUILD)/eco TIMING_BUILD=$(FC_BUILD)/ftiming VERIFY_OUT=$(FC_BUILD)/verify
FC_SCRIPTS     := fail-count-flat-timing fail-count-scan-final fail-count-bist-final fail-count-reset-x-final \
                  fail-count-check-final

.PHONY: $(FC_SCRIPTS)
fail-count-flat-timing: $(FC_BUILD)/eco.done
	$(MAKE) --no-print-directory flat-timing $(FC_SCRIPT_VARS)

fail-count-scan-final: $(FC_BUILD)/eco.done
	$(MAKE) --no-print-directory scan-final-mmc_top $(FC_SCRIPT_VARS)

fail-count-bist-final: $(FC_BUILD)/eco.done
	$(MAKE) --no-print-directory bist-final-mmc_top $(FC_SCRIPT_VARS)

fail-count-reset-x-final: $(FC_BUILD)/eco.done
	$(MAKE) --no-print-directory reset-x-final-mmc_top $(FC_SCRIPT_VARS)

fail-count-check-final: $(FC_BUILD)/eco.done
	$(FLOW_PYTHON) flow/check_floorplan.py mmc_top --build build --def $(FC_BUILD)/eco/6_final.def

# ============================================================================
# Release 1.1 views
# ============================================================================

# The views of every level are written again into their own folders, the
# top's from the ECO's database and the partitions' from the same databases
# as at release 1.0, and read back as at release 1.0. make handoff builds
# both releases' views.
FC_HANDOFF := build/handoff-1.1

.PHONY: handoff-fail-count
handoff-fail-count: $(FC_BUILD)/eco.done
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(FC_HANDOFF) HANDOFF_WORK=$(FC_BUILD)/handoff \
	  FINAL_DIR_mmc_top=$(FC_BUILD)/eco

ifeq ($(HANDOFF_WORK),build)
handoff: handoff-fail-count
endif

# ============================================================================
# Picture
# ============================================================================

# The strip from the free map to the result register: start cells grey, the
# registers that the ECO reads or changes blue, its own cells red
FC_PICTURE_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: picture-fail-count
picture-fail-count: $(FC_BUILD)/eco.done
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen $(GDS_TOOL) -z -nc -rx -r $(FC_DIR)/picture.py \
	  -rd def=$(FC_BUILD)/eco/6_final.def -rd lefs='$(FC_PICTURE_LEFS)' -rd area='40 104 260 130.68' \
	  -rd png=runs/pictures/mmc_top_fail_count.png -rd width=1600
