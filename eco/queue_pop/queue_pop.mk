# ============================================================================
# queue_pop.mk : release 1.4 metal-only ECO, FAIL_QUEUE pop
# ============================================================================

# Release 1.4 changes the routed top of release 1.3 (GRADE=1ghz_spares) by
# rewiring its spare cells and metal alone. The patched top (sources.mk) is
# synthesized at the grade's period as the reference of the equivalence
# check, and the ECO script edits the top that the grade's ECO stage wrote.
# The Makefile no longer includes this file, since release 1.6 is laid out
# without the ECO.

QP_GRADE   := 1ghz_spares

.PHONY: queue-pop-synth queue-pop

queue-pop-synth queue-pop:
	$(MAKE) --no-print-directory GRADE=$(QP_GRADE) $@-grade

ifeq ($(GRADE),$(QP_GRADE))

.PHONY: queue-pop-synth-grade queue-pop-grade

queue-pop-synth-grade: $(QP_BUILD)/synth.done
queue-pop-grade: $(QP_BUILD)/eco.done

# ---------------------------------------------------------------- reference netlist

$(QP_BUILD)/synth.inputs: $(QP_BUILD)/src.done $(call level_views_ready,mmc_top) FORCE
	@$(call stage_inputs,$(QP_SOURCES) constraints/mmc_top.flow.sdc $(SYNTH_SCRIPT) tools/tools.mk \
	  $(call level_views,mmc_top,WC),$(SYNTH_LIBS) $(SYNTH_DONT_USE),$(QP_BUILD)/synth/synth.v)

$(QP_BUILD)/synth.done: $(QP_BUILD)/synth.inputs
	rm -rf $(QP_BUILD)/synth && mkdir -p $(QP_BUILD)/synth
	$(call synthesize,mmc_top,$(QP_BUILD)/synth,constraints/mmc_top.flow.sdc,$(QP_SOURCES),$(call level_macro_libs,mmc_top),$(mmc_top_PARTITIONS))
	@$(call synth_summary,$(QP_BUILD)/synth)
	touch $@

# ---------------------------------------------------------------- ECO on the routed top

QP_START   := $(B)/mmc_top/eco
QP_RESULTS := $(B)/mmc_top/orfs/results/asap7/mmc_top/queue_pop
QP_OBJECTS := $(B)/mmc_top/orfs/objects/asap7/mmc_top/queue_pop
qp_libs_wc  = $(KIT_LIBS_WC) $(call level_routed_libs,mmc_top)
qp_libs_bc  = $(call level_routed_libs_bc,mmc_top)
qp_modes    = $(foreach mode,$(ECO_MODES),$(mode) constraints/mmc_top.$(mode).sdc)

# $(call qp_timing,ODB,SPEF,LABEL): every mode at both corners, and the
# paths through the changed nets
qp_timing = ECO_ODB=$(1) ECO_SPEF=$(2) ECO_REPAIR=0 ECO_LABEL=$(3) ECO_OUT=$(QP_BUILD)/eco \
  ECO_RESULT=$(QP_RESULTS)/unused.odb ECO_MAX_LAYER=$(mmc_top_MAX_LAYER) $(ECO_MARGINS) \
  ECO_LIBS_WC='$(qp_libs_wc)' ECO_LIBS_BC='$(qp_libs_bc)' ECO_MODES='$(qp_modes)' PLATFORM_DIR=$(KIT_DIR) \
  $(call layout_tcl,$(FLOW_HOOKS)/eco.tcl,$(QP_BUILD)/eco/$(3).log) \
  || { tail -20 $(QP_BUILD)/eco/$(3).log; exit 1; }; \
  PATHS_ODB=$(1) PATHS_SPEF=$(2) PATHS_LABEL=$(3) PATHS_OUT=$(QP_BUILD)/eco \
  ECO_LIBS_WC='$(qp_libs_wc)' ECO_LIBS_BC='$(qp_libs_bc)' ECO_MODES='$(qp_modes)' PLATFORM_DIR=$(KIT_DIR) \
  $(call layout_tcl,$(QP_DIR)/paths.tcl,$(QP_BUILD)/eco/$(3).paths.log) \
  || { tail -20 $(QP_BUILD)/eco/$(3).paths.log; exit 1; }

$(QP_BUILD)/eco.inputs: $(B)/mmc_top/eco.done $(QP_BUILD)/synth.done FORCE
	@$(call stage_inputs,$(QP_START)/6_final.odb $(QP_START)/6_final.spef $(QP_DIR)/eco.tcl $(QP_DIR)/paths.tcl \
	  $(QP_DIR)/queue_pop.mk $(call eco_sdcs,mmc_top) flow/mmc_top/config.mk $(FLOW_COMMON) $(FLOW_HOOKS)/eco.tcl \
	  $(FLOW_HOOKS)/final_rc.tcl $(FLOW_HOOKS)/route_report.tcl $(call level_routed_views,mmc_top) \
	  $(foreach block,$(mmc_top_PARTITIONS),$(B)/$(block)/eco/6_final.gds),$(ECO_MARGINS), \
	  $(QP_BUILD)/eco/6_final.gds $(QP_BUILD)/eco/6_final.def)

# The edit writes the fill stage's database of a flow variant of its own,
# whose final report and GDS steps then run as at every level's ECO stage.
$(QP_BUILD)/eco.done: $(QP_BUILD)/eco.inputs
	rm -rf $(QP_BUILD)/eco $(QP_RESULTS) $(QP_OBJECTS)
	mkdir -p $(QP_BUILD)/eco $(QP_RESULTS)
	cp -r $(call stage_objects,mmc_top) $(QP_OBJECTS)
	$(call qp_timing,$(QP_START)/6_final.odb,$(QP_START)/6_final.spef,before)
	QP_ODB=$(QP_START)/6_final.odb QP_RESULT=$(QP_RESULTS)/6_1_fill.odb QP_OUT=$(QP_BUILD)/eco \
	  QP_MAX_LAYER=$(mmc_top_MAX_LAYER) \
	  $(call layout_tcl,$(QP_DIR)/eco.tcl,$(QP_BUILD)/eco/edit.log) \
	  || { tail -20 $(QP_BUILD)/eco/edit.log; exit 1; }
	for sdc in 5_route 6_1_fill 6_final; do cp $(call stage_results,mmc_top)/5_route.sdc $(QP_RESULTS)/$$sdc.sdc; done
	$(call run_flow,mmc_top,$(call level_routed_flow,mmc_top) FLOW_VARIANT=queue_pop do-6_report do-gds,$(QP_BUILD)/eco/flow.log)
	STAGE_ODB=$(QP_RESULTS)/6_final.odb STAGE_DEF=$(QP_BUILD)/eco/6_final.def STAGE_NETLIST=$(QP_BUILD)/eco/6_final.v \
	  $(call layout_tcl,$(FLOW_HOOKS)/save.tcl,$(QP_BUILD)/eco/save.log)
	cp $(QP_RESULTS)/6_final.odb $(QP_RESULTS)/6_final.spef $(QP_RESULTS)/6_final.gds $(QP_RESULTS)/6_final.v $(QP_BUILD)/eco/
	$(call qp_timing,$(QP_BUILD)/eco/6_final.odb,$(QP_BUILD)/eco/6_final.spef,after)
	REPORT_ODB=$(QP_BUILD)/eco/6_final.odb REPORT_SDC=constraints/mmc_top.flow.sdc \
	  REPORT_LIBS_WC='$(qp_libs_wc)' REPORT_LIBS_BC='$(qp_libs_bc)' \
	  REPORT_SPEF=$(QP_BUILD)/eco/6_final.spef REPORT_OUT=$(QP_BUILD)/eco REPORT_DRC=$(QP_BUILD)/eco/route_drc.rpt \
	  REPORT_GRT_LOG=$(B)/mmc_top/grt/flow.log REPORT_GRT_CONGESTION=$(B)/mmc_top/grt/congestion_post_recover_power.rpt \
	  $(call clock_settings,mmc_top) PLATFORM_DIR=$(KIT_DIR) \
	  $(call layout_tcl,$(FLOW_HOOKS)/route_report.tcl,$(QP_BUILD)/eco/report.log) \
	  || { tail -20 $(QP_BUILD)/eco/report.log; exit 1; }
	@grep -h "^QP " $(QP_BUILD)/eco/edit.log
	@grep -h "^ECO\b" $(QP_BUILD)/eco/before.log $(QP_BUILD)/eco/after.log
	@grep -h "^PATHS" $(QP_BUILD)/eco/before.paths.log $(QP_BUILD)/eco/after.paths.log
	@grep "^FIGURE\|^CLOCK\|^CHECK" $(QP_BUILD)/eco/report.log
	@! grep "^CHECK .* FAIL" $(QP_BUILD)/eco/report.log
	touch $@

endif

# ============================================================================
# Project scripts on the ECO's top
# ============================================================================

# The flat timing, scan, BIST, reset and floorplan runs of the grade take
# the ECO's database in place of the top's, with outputs of their own. The
# floorplan check names the spares that the ECO used. The partitions, their
# macro-pin and SRAM via checks are those of release 1.3.
QP_SCRIPT_VARS := GRADE=$(QP_GRADE) FINAL_DIR_mmc_top=$(QP_BUILD)/eco TIMING_BUILD=$(QP_BUILD)/ftiming \
                  VERIFY_OUT=$(QP_BUILD)/verify
QP_SCRIPTS     := queue-pop-flat-timing queue-pop-scan-final queue-pop-bist-final queue-pop-reset-x-final \
                  queue-pop-check-final

.PHONY: $(QP_SCRIPTS)
$(QP_SCRIPTS): queue-pop-%:
	$(MAKE) --no-print-directory GRADE=$(QP_GRADE) queue-pop-grade
	$(MAKE) --no-print-directory $(QP_SCRIPT_VARS) $(if $(filter check-final,$*),queue-pop-check-grade,$*)

queue-pop-check-grade:
	$(FLOW_PYTHON) flow/check_floorplan.py mmc_top --build $(B) --def $(QP_BUILD)/eco/6_final.def \
	  $(call spare_check,mmc_top) --used $$(cat $(QP_BUILD)/eco/spares_used.txt)

# ============================================================================
# Release 1.4 views
# ============================================================================

# The views of every level are written again into their own folders, the
# top's from the ECO's database and the partitions' from those of release
# 1.3, and read back as at every release.
QP_HANDOFF := $(QP_BUILD)/handoff

.PHONY: handoff-queue-pop
handoff-queue-pop:
	$(MAKE) --no-print-directory GRADE=$(QP_GRADE) queue-pop-grade
	$(MAKE) --no-print-directory GRADE=$(QP_GRADE) handoff HANDOFF_OUT=$(QP_HANDOFF) HANDOFF_WORK=$(QP_BUILD) \
	  FINAL_DIR_mmc_top=$(QP_BUILD)/eco

ifeq ($(GRADE)$(HANDOFF_WORK),build)
handoff: handoff-queue-pop
endif

# ============================================================================
# Pictures
# ============================================================================

# The top's north strip around the change, before and after: the used
# spares red, the other spares orange, the registers that the change reads
# black, and the wires of every net that the ECO rerouted, one colour a layer
QP_PICTURE_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
QP_PICTURE_AREA := 118 106 172 126

.PHONY: picture-queue-pop
picture-queue-pop:
	$(MAKE) --no-print-directory GRADE=$(QP_GRADE) queue-pop-grade
	mkdir -p runs/pictures
	for stage in before after; do \
	  def=$$(test $$stage = before && echo build/grade_$(QP_GRADE)/mmc_top/eco/6_final.def || echo $(QP_BUILD)/eco/6_final.def); \
	  QT_QPA_PLATFORM=offscreen $(GDS_TOOL) -z -nc -rx -r $(QP_DIR)/picture.py \
	    -rd def=$$def -rd lefs='$(QP_PICTURE_LEFS)' -rd area='$(QP_PICTURE_AREA)' -rd width=1600 \
	    -rd nets="$$(awk '/^QP net /{print $$3}' $(QP_BUILD)/eco/edit.log | tr '\n' ' ')" \
	    -rd used="$$(tr ',' ' ' < $(QP_BUILD)/eco/spares_used.txt)" \
	    -rd png=runs/pictures/mmc_top_queue_pop_$$stage.png || exit 1; \
	done
