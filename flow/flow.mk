# ============================================================================
# flow.mk : synthesis and layout of each level, stage by stage
# ============================================================================

# Each stage lists the content hashes of its inputs in $(B)/LEVEL/STAGE.inputs.
# The list is rewritten only when a hash changes, and the stage runs again
# only then, so dates alone never rebuild anything.

FLOW_LEVELS  := mmc_chan mmc_sched mmc_top
FLOW_PYTHON  ?= python3
GDS_TOOL     ?= klayout
FLOW_HOOKS   := flow/hooks
# FLOW_SOURCES, the build root B and FLOORPLAN_BUILD come from flow/grade.mk

# Hooks that every stage's session may read; the others are listed by the
# stage that runs them, so that a later stage's hook reruns only that stage.
FLOW_COMMON  := flow/common.mk tools/tools.mk tools/layout.tcl flow/flow.mk \
                $(addprefix $(FLOW_HOOKS)/,common.tcl dont_use.tcl save.tcl)

.PHONY: FORCE
FORCE:

# $(call stage_inputs,FILES,SETTINGS,OUTPUTS) as the recipe of a .inputs
# target; a missing output counts as a change, so the stage runs again.
stage_inputs = mkdir -p $(@D) && for output in $(3); do test -e $$output || rm -f $@; done && \
  { sha256sum $(1) && echo '$(2)'$(if $(MMC_CLK_PERIOD_PS), && echo 'core period $(MMC_CLK_PERIOD_PS) ps'); } > $@.new && \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

stage_results = $(B)/$(1)/orfs/results/asap7/$(1)/base
stage_reports = $(B)/$(1)/orfs/reports/asap7/$(1)/base
stage_objects = $(B)/$(1)/orfs/objects/asap7/$(1)/base
eco_results   = $(B)/$(1)/orfs/results/asap7/$(1)/eco
eco_objects   = $(B)/$(1)/orfs/objects/asap7/$(1)/eco

# $(call save_stage,LEVEL,STAGE,FOLDER): DEF and netlist beside the database
save_stage = STAGE_ODB=$(call stage_results,$(1))/$(2).odb \
  STAGE_DEF=$(B)/$(1)/$(3)/$(2).def STAGE_NETLIST=$(B)/$(1)/$(3)/$(2).v \
  $(call layout_tcl,$(FLOW_HOOKS)/save.tcl,$(B)/$(1)/$(3)/save.log)

# $(call grade_settings,LEVEL): the grade's settings that run_flow passes to
# every layout stage, listed in the stages' inputs so that a change reruns them
grade_settings = place density $(or $(GRADE_PLACE_DENSITY_$(1)),of config.mk) \
  repair price $(or $(GRADE_REPAIR_PRICE_$(1)),default)

# $(call run_flow,LEVEL,TARGETS,LOG)
run_flow = $(call layout_flow,$(1),$(if $(GRADE_REPAIR_PRICE_$(1)),MMC_REPAIR_AREA_PER_PERIOD=$(GRADE_REPAIR_PRICE_$(1))) \
  $(if $(GRADE_PLACE_DENSITY_$(1)),PLACE_DENSITY=$(GRADE_PLACE_DENSITY_$(1))) \
  $(if $(SPARE_CLUSTERS_$(1)),SPARE_PLAN=$(CURDIR)/$(B)/$(1)/spares/spares.tcl) $(2)) \
  > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# ============================================================================
# Levels
# ============================================================================

mmc_chan_MACROS    := fakeram_256x64
mmc_sched_MACROS   := fakeram_256x64 fakeram7_64x28
mmc_top_MACROS     :=
mmc_top_PARTITIONS := mmc_chan mmc_sched

mmc_chan_CLOCKS    := clk
mmc_sched_CLOCKS   := clk
mmc_top_CLOCKS     := clk pclk
mmc_chan_RESETS    := rst_n: 0
mmc_sched_RESETS   := rst_n: 0
mmc_top_RESETS     := rst_n: 0, presetn: 0

# Clock plan: every register arrives at T = 480 ps, late-derated at the slow
# corner. Both partitions build their own trees to a mean of 230 ps, and the
# top delivers their clock pins at T less that.
mmc_chan_CLOCK_TARGET  := 230
mmc_sched_CLOCK_TARGET := 230
mmc_top_CLOCK_TARGET   := 480
CLOCK_TOLERANCE        := 10

# The tree step aims off the target by what extraction moved the routed
# trees from their estimate: a partition's registers 10 to 12 ps earlier, the
# top's 14 ps earlier since its PHY ports have buffers in the south strip
# (3 ps later before).
mmc_chan_CLOCK_ROUTE_SHIFT  := 12
mmc_sched_CLOCK_ROUTE_SHIFT := 12
mmc_top_CLOCK_ROUTE_SHIFT   := 14
# The partition pins at the top moved 8 to 14 ps earlier (11 on average),
# against 16 for the top's registers, and one padding buffer adds 12 to
# 24 ps, so the pins aim at the average shift.
mmc_top_CLOCK_PIN_ROUTE_SHIFT := 11

clock_settings = CLOCK_TARGET_PS=$($(1)_CLOCK_TARGET) CLOCK_TOLERANCE_PS=$(CLOCK_TOLERANCE) \
  CLOCK_ROUTE_SHIFT_PS=$($(1)_CLOCK_ROUTE_SHIFT) \
  $(if $($(1)_PARTITIONS),CLOCK_PIN_ROUTE_SHIFT_PS=$($(1)_CLOCK_PIN_ROUTE_SHIFT)) \
  $(if $($(1)_PARTITIONS),CLOCK_PARTITION_LATENCY='$(call partition_latency,$(1))')

# Mean latency of each partition's routed tree, from its ECO stage's report
partition_latency = $(foreach block,$($(1)_PARTITIONS),$(block) \
  $(shell sed -n 's/^CLOCK clk flops [0-9]* mean \([0-9.]*\) .*/\1/p' $(B)/$(block)/eco/report.log 2>/dev/null | tail -1))

# The ECO stage times every mode of sign-off. Its setup read 1.5 ps better
# than sign-off's on the channel and its hold 4 ps worse, so setup has a
# margin of 5 ps and hold none.
ECO_MODES        := func bist shift
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 0
ECO_MARGINS       = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
mmc_chan_MAX_LAYER  := M6
mmc_sched_MAX_LAYER := M6
mmc_top_MAX_LAYER   := M7

level_views = $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/abstract/$(block)_$(2).lib)
level_macro_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib) $(call level_views,$(1),WC)
level_views_ready = $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/abstract.done)

# The top is placed on the partitions' placed views, which CI builds, and
# takes the routed views from the clock tree on.
level_routed_views = $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/views/$(block).lef \
  $(foreach corner,WC TC BC,$(B)/$(block)/views/$(block)_$(corner).lib))
level_routed_ready = $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/views.done)
level_routed_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/views/$(block)_WC.lib)
level_routed_flow = $(if $($(1)_PARTITIONS),PARTITION_VIEWS=views)
level_routed_libs_bc = $(KIT_LIBS_BC) $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/views/$(block)_BC.lib)

# The spare plan of a level that has one, for the floorplan check
spare_check = $(if $(SPARE_CLUSTERS_$(1)),--spares $(B)/$(1)/spares/spares.json)

eco_sdcs = $(foreach mode,$(ECO_MODES),constraints/$(1).$(mode).sdc)

# $(call eco_session,LEVEL,ODB,SPEF,REPAIR,LOG NAME)
eco_session = ECO_ODB=$(2) ECO_SPEF=$(3) ECO_REPAIR=$(4) ECO_LABEL=$(5) ECO_OUT=$(B)/$(1)/eco \
  ECO_RESULT=$(call eco_results,$(1))/6_1_fill.odb ECO_MAX_LAYER=$($(1)_MAX_LAYER) $(ECO_MARGINS) \
  ECO_LIBS_WC='$(KIT_LIBS_WC) $(call level_routed_libs,$(1))' ECO_LIBS_BC='$(call level_routed_libs_bc,$(1))' \
  ECO_MODES='$(foreach mode,$(ECO_MODES),$(mode) constraints/$(1).$(mode).sdc)' \
  PLATFORM_DIR=$(KIT_DIR) $(call layout_tcl,$(FLOW_HOOKS)/eco.tcl,$(B)/$(1)/eco/$(5).log) \
  || { tail -20 $(B)/$(1)/eco/$(5).log; exit 1; }

# ============================================================================
# Stages of one level
# ============================================================================

define level_rules

# ---------------------------------------------------------------- synthesis

$(B)/$(1)/synth.inputs: FORCE $(call level_views_ready,$(1)) $(FLOW_SOURCES_READY)
	@$$(call stage_inputs,$$(FLOW_SOURCES) constraints/$(1).flow.sdc $$(SYNTH_SCRIPT) tools/tools.mk \
	  $(call level_views,$(1),WC),$$(SYNTH_LIBS) $$(SYNTH_DONT_USE),$(B)/$(1)/synth/synth.v)

$(B)/$(1)/synth.done: $(B)/$(1)/synth.inputs
	rm -rf $(B)/$(1)/synth && mkdir -p $(B)/$(1)/synth
	$$(call synthesize,$(1),$(B)/$(1)/synth,constraints/$(1).flow.sdc,$$(FLOW_SOURCES),$$(call level_macro_libs,$(1)),$($(1)_PARTITIONS))
	@$$(call synth_summary,$(B)/$(1)/synth)
	echo $(B)/$(1)/synth/synth.v > $(B)/$(1)/early_input
	touch $$@

# ---------------------------------------------------------------- floorplan, pins, macros, taps, grid, scan flops

$(B)/$(1)/floorplan.inputs: $(B)/$(1)/synth.done $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/synth.done) \
                             $(call level_views_ready,$(1)) FORCE
	@$$(call stage_inputs,$(B)/$(1)/synth/synth.v constraints/$(1).flow.sdc flow/floorplan.py \
	  flow/$(1)/config.mk $$(FLOW_COMMON) $$(FLOW_HOOKS)/pins.tcl $$(FLOW_HOOKS)/macros.tcl \
	  $$(FLOW_HOOKS)/pdn.tcl $$(FLOW_HOOKS)/scan_swap.tcl $$(FLOW_HOOKS)/save.tcl \
	  $(foreach block,$($(1)_PARTITIONS),$(FLOORPLAN_BUILD)/$(block)/synth/cells.txt $(B)/$(block)/abstract/$(block).lef) \
	  $(if $(filter-out build,$(FLOORPLAN_BUILD) $(B)),$(if $($(1)_PARTITIONS),,$(FLOORPLAN_BUILD)/$(1)/synth/cells.txt)) \
	  $(call level_views,$(1),WC),$$(LAYOUT_DONT_USE),$$(call stage_results,$(1))/2_floorplan.odb)

$(B)/$(1)/floorplan.done: $(B)/$(1)/floorplan.inputs
	$(if $(GRADE),,@echo "$(1): without a grade only synthesis runs; release 1.0 is laid out at commit d0166af" >&2; exit 1)
	rm -rf $(B)/$(1)/orfs $(B)/$(1)/floorplan
	$$(FLOW_PYTHON) flow/floorplan.py $(1) $(B)/$(1)/floorplan --build $(FLOORPLAN_BUILD)
	mkdir -p $$(call stage_results,$(1))
	cp $(B)/$(1)/synth/synth.v $$(call stage_results,$(1))/1_2_yosys.v
	cp constraints/$(1).flow.sdc $$(call stage_results,$(1))/1_2_yosys.sdc
	$$(call run_flow,$(1),do-1_synth do-floorplan,$(B)/$(1)/floorplan/flow.log)
	$$(call save_stage,$(1),2_floorplan,floorplan)
	touch $$@

# ---------------------------------------------------------------- placement, scan chains, setup repair

$(B)/$(1)/place.inputs: $(B)/$(1)/floorplan.done FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/2_floorplan.odb flow/$(1)/config.mk $$(FLOW_COMMON) \
	  $$(FLOW_HOOKS)/port_buffers.tcl $$(FLOW_HOOKS)/post_global_place.tcl $$(FLOW_HOOKS)/scan_stitch.tcl \
	  $$(FLOW_HOOKS)/place_repair.tcl $$(FLOW_HOOKS)/save.tcl \
	  $(if $(SPARE_CLUSTERS_$(1)),$(B)/$(1)/floorplan/floorplan.json flow/spare_plan.py $$(FLOW_HOOKS)/spares.tcl), \
	  $$(LAYOUT_DONT_USE)$(if $(SPARE_CLUSTERS_$(1)), spare clusters $(SPARE_CLUSTERS_$(1))) $$(call grade_settings,$(1)), \
	  $$(call stage_results,$(1))/3_place.odb $(B)/$(1)/place/3_place.def)

$(B)/$(1)/place.done: $(B)/$(1)/place.inputs
	rm -rf $(B)/$(1)/place $(B)/$(1)/spares && mkdir -p $(B)/$(1)/place
	$(if $(SPARE_CLUSTERS_$(1)),$$(FLOW_PYTHON) flow/spare_plan.py $(1) $(B)/$(1)/spares --build $(B) --clusters $(SPARE_CLUSTERS_$(1)))
	$$(call run_flow,$(1),do-place,$(B)/$(1)/place/flow.log)
	$$(call save_stage,$(1),3_place,place)
	echo $(B)/$(1)/place/3_place.def > $(B)/$(1)/early_input
	touch $$@

# ---------------------------------------------------------------- checks of the placed level

$(B)/$(1)/check.inputs: $(B)/$(1)/place.done FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/3_place.odb $(B)/$(1)/place/3_place.def \
	  $(B)/$(1)/floorplan/floorplan.json constraints/$(1).flow.sdc flow/check_floorplan.py \
	  flow/$(1)/config.mk $$(FLOW_COMMON) $$(FLOW_HOOKS)/checks.tcl $(call level_views,$(1),WC) \
	  $(if $(SPARE_CLUSTERS_$(1)),$(B)/$(1)/spares/spares.json),, \
	  $(B)/$(1)/check/checks.log)

$(B)/$(1)/check.done: $(B)/$(1)/check.inputs
	rm -rf $(B)/$(1)/check && mkdir -p $(B)/$(1)/check
	CHECK_ODB=$$(call stage_results,$(1))/3_place.odb CHECK_SDC=constraints/$(1).flow.sdc \
	  CHECK_LIBS='$$(SYNTH_LIBS) $$(call level_macro_libs,$(1))' CHECK_OUT=$(B)/$(1)/check \
	  PLATFORM_DIR=$$(KIT_DIR) $$(call layout_tcl,$$(FLOW_HOOKS)/checks.tcl,$(B)/$(1)/check/checks.log)
	@grep "^CHECK" $(B)/$(1)/check/checks.log
	@grep -q "^CHECK done" $(B)/$(1)/check/checks.log
	@! grep "^CHECK .* FAIL" $(B)/$(1)/check/checks.log
	@! grep -i "warning.*\(not found\|matched nothing\|no match\)" $(B)/$(1)/check/checks.log
	$$(FLOW_PYTHON) flow/check_floorplan.py $(1) --build $(B) $(call spare_check,$(1))
	touch $$@

# ---------------------------------------------------------------- equivalence of the placed netlist with the RTL

# The checker wants real paths, and its inputs one folder below its own.
$(B)/$(1)/equiv.inputs: $(B)/$(1)/place.done $(call level_views_ready,$(1)) FORCE
	@$$(call stage_inputs,$(B)/$(1)/place/3_place.v $$(FLOW_SOURCES) flow/netlist_ports.py \
	  $$(EQUIV_JOB) tools/tools.mk,$$(SYNTH_LIBS),$(B)/$(1)/equiv/run.log)

$(B)/$(1)/equiv.done: $(B)/$(1)/equiv.inputs
	rm -rf $(B)/$(1)/equiv && mkdir -p $(B)/$(1)/equiv/in
	$$(call equiv_reference,$(1),$(B)/$(1)/equiv/in/ref.v,$$(FLOW_SOURCES),$$(call level_macro_libs,$(1)),scan_out,$($(1)_PARTITIONS)) \
	  > $(B)/$(1)/equiv/reference.log 2>&1 || { tail $(B)/$(1)/equiv/reference.log; exit 1; }
	$$(FLOW_PYTHON) flow/netlist_ports.py --drop scan_out $(B)/$(1)/place/3_place.v $(B)/$(1)/equiv/in/net.v
	cp -r $(B)/$(1)/synth/stages $(B)/$(1)/equiv/in/stages
	$$(call equiv_job,$(1),in/ref.v,in/net.v,in/stages,$$(abspath $$(call level_macro_libs,$(1))),scan_en: 0,$($(1)_CLOCKS),$($(1)_RESETS)) \
	  > $(B)/$(1)/equiv/job.yaml
	cd $$(realpath $(B))/$(1)/equiv && $$(call equiv_run,job.yaml) > run.log 2>&1; \
	  status=$$$$?; grep -i "verdict" run.log | tail -1 | cut -c1-300; exit $$$$status
	touch $$@

# ---------------------------------------------------------------- clock tree, latency padding, setup and hold repair

$(B)/$(1)/cts.inputs: $(B)/$(1)/place.done $(call level_routed_ready,$(1)) FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/3_place.odb flow/$(1)/config.mk $$(FLOW_COMMON) \
	  $$(FLOW_HOOKS)/clock.tcl $$(FLOW_HOOKS)/cts_setup.tcl $$(FLOW_HOOKS)/post_cts.tcl \
	  $(call level_routed_views,$(1)),$$(LAYOUT_DONT_USE) $$(call clock_settings,$(1)) $$(call grade_settings,$(1)), \
	  $$(call stage_results,$(1))/4_cts.odb $(B)/$(1)/cts/4_cts.def)

$(B)/$(1)/cts.done: $(B)/$(1)/cts.inputs
	rm -rf $(B)/$(1)/cts && mkdir -p $(B)/$(1)/cts
	$$(call run_flow,$(1),$(call level_routed_flow,$(1)) $$(call clock_settings,$(1)) do-cts,$(B)/$(1)/cts/flow.log)
	grep "^CLOCK\|^Clock:" $(B)/$(1)/cts/flow.log | tee $(B)/$(1)/cts/clock.rpt
	$$(call save_stage,$(1),4_cts,cts)
	touch $$@

# ---------------------------------------------------------------- global route, repair on its wires

$(B)/$(1)/grt.inputs: $(B)/$(1)/cts.done FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/4_cts.odb flow/$(1)/config.mk $$(FLOW_COMMON) \
	  $(call level_routed_views,$(1)),$$(LAYOUT_DONT_USE) $$(call grade_settings,$(1)),$$(call stage_results,$(1))/5_1_grt.odb $(B)/$(1)/grt/5_1_grt.def)

$(B)/$(1)/grt.done: $(B)/$(1)/grt.inputs
	rm -rf $(B)/$(1)/grt && mkdir -p $(B)/$(1)/grt
	$$(call run_flow,$(1),$(call level_routed_flow,$(1)) do-grt,$(B)/$(1)/grt/flow.log)
	cp $$(call stage_reports,$(1))/congestion.rpt $(B)/$(1)/grt/ 2>/dev/null || true
	cp $$(call stage_reports,$(1))/congestion_post_recover_power.rpt $(B)/$(1)/grt/ 2>/dev/null || true
	$$(call save_stage,$(1),5_1_grt,grt)
	touch $$@

# ---------------------------------------------------------------- detailed route, antennas, filler cells

$(B)/$(1)/route.inputs: $(B)/$(1)/grt.done FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/5_1_grt.odb flow/$(1)/config.mk $$(FLOW_COMMON) \
	  constraints/$(1).flow.sdc $$(FLOW_HOOKS)/clock.tcl $$(FLOW_HOOKS)/clock_trim.tcl \
	  $(call level_routed_views,$(1)),$$(call clock_settings,$(1)) $$(call grade_settings,$(1)), \
	  $$(call stage_results,$(1))/5_route.odb $(B)/$(1)/route/5_route.def)

$(B)/$(1)/route.done: $(B)/$(1)/route.inputs
	rm -rf $(B)/$(1)/route && mkdir -p $(B)/$(1)/route
	$$(call run_flow,$(1),$(call level_routed_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(B)/$(1)/route/flow.log)
	cp $$(call stage_reports,$(1))/5_route_drc.rpt $(B)/$(1)/route/ 2>/dev/null || true
	TRIM_ODB=$$(call stage_results,$(1))/5_route.odb TRIM_SDC=constraints/$(1).flow.sdc \
	  TRIM_LIBS='$$(KIT_LIBS_WC) $$(call level_routed_libs,$(1))' $$(call clock_settings,$(1)) \
	  PLATFORM_DIR=$$(KIT_DIR) $$(call layout_tcl,$$(FLOW_HOOKS)/clock_trim.tcl,$(B)/$(1)/route/clock_trim.log) \
	  || { tail -20 $(B)/$(1)/route/clock_trim.log; exit 1; }
	@grep "^CLOCK\|^Clock" $(B)/$(1)/route/clock_trim.log
	$$(call save_stage,$(1),5_route,route)
	touch $$@

# ---------------------------------------------------------------- final database, GDS, extracted timing

$(B)/$(1)/final.inputs: $(B)/$(1)/route.done $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/eco.done) FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/5_route.odb flow/$(1)/config.mk $$(FLOW_COMMON) \
	  constraints/$(1).flow.sdc $$(FLOW_HOOKS)/final_rc.tcl $$(FLOW_HOOKS)/clock.tcl $$(FLOW_HOOKS)/route_report.tcl \
	  flow/gds_prefix.py $(call level_routed_views,$(1)) $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/eco/6_final.gds), \
	  $$(call clock_settings,$(1)),$$(call stage_results,$(1))/6_final.gds $(B)/$(1)/final/6_final.def)

$(B)/$(1)/final.done: $(B)/$(1)/final.inputs
	rm -rf $(B)/$(1)/final && mkdir -p $(B)/$(1)/final
	$$(call run_flow,$(1),$(call level_routed_flow,$(1)) do-finish do-gds,$(B)/$(1)/final/flow.log)
	$$(call save_stage,$(1),6_final,final)
	cp $$(call stage_results,$(1))/6_final.spef $$(call stage_results,$(1))/6_final.gds $(B)/$(1)/final/
	$(if $(filter $(1),$(mmc_top_PARTITIONS)),$$(GDS_TOOL) -b -r flow/gds_prefix.py -rd gds=$(B)/$(1)/final/6_final.gds -rd prefix=$(1))
	REPORT_ODB=$$(call stage_results,$(1))/6_final.odb REPORT_SDC=constraints/$(1).flow.sdc \
	  REPORT_LIBS_WC='$$(KIT_LIBS_WC) $$(call level_routed_libs,$(1))' \
	  REPORT_LIBS_BC='$$(KIT_LIBS_BC) $$(foreach macro,$($(1)_MACROS),$$(KIT_LIB_DIR)/$$(macro).lib) $$(foreach block,$($(1)_PARTITIONS),$(B)/$$(block)/views/$$(block)_BC.lib)' \
	  REPORT_SPEF=$(B)/$(1)/final/6_final.spef REPORT_OUT=$(B)/$(1)/final REPORT_DRC=$(B)/$(1)/route/5_route_drc.rpt \
	  REPORT_GRT_LOG=$(B)/$(1)/grt/flow.log REPORT_GRT_CONGESTION=$(B)/$(1)/grt/congestion_post_recover_power.rpt $$(call clock_settings,$(1)) \
	  PLATFORM_DIR=$$(KIT_DIR) $$(call layout_tcl,$$(FLOW_HOOKS)/route_report.tcl,$(B)/$(1)/final/report.log) \
	  || { tail -20 $(B)/$(1)/final/report.log; exit 1; }
	@grep "^FIGURE\|^CLOCK\|^CHECK" $(B)/$(1)/final/report.log
	@! grep "^CHECK .* FAIL" $(B)/$(1)/final/report.log
	touch $$@

# ---------------------------------------------------------------- ECO: repair in every mode on extracted wires

# The netlist kept is the final report's, without fillers, decaps and taps.

$(B)/$(1)/eco.inputs: $(B)/$(1)/final.done $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/eco.done) FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/6_final.odb $(B)/$(1)/final/6_final.spef \
	  $$(call eco_sdcs,$(1)) flow/$(1)/config.mk $$(FLOW_COMMON) $$(FLOW_HOOKS)/eco.tcl $$(FLOW_HOOKS)/final_rc.tcl \
	  $$(FLOW_HOOKS)/clock.tcl $$(FLOW_HOOKS)/route_report.tcl flow/gds_prefix.py $(call level_routed_views,$(1)) \
	  $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/eco/6_final.gds),$$(ECO_MARGINS) $$(call clock_settings,$(1)), \
	  $$(call eco_results,$(1))/6_final.gds $(B)/$(1)/eco/6_final.def)

$(B)/$(1)/eco.done: $(B)/$(1)/eco.inputs
	rm -rf $(B)/$(1)/eco $$(call eco_results,$(1)) $$(call eco_objects,$(1))
	mkdir -p $(B)/$(1)/eco $$(call eco_results,$(1))
	cp -r $$(call stage_objects,$(1)) $$(call eco_objects,$(1))
	$$(call eco_session,$(1),$$(call stage_results,$(1))/6_final.odb,$(B)/$(1)/final/6_final.spef,1,before)
	for sdc in 5_route 6_1_fill 6_final; do cp $$(call stage_results,$(1))/5_route.sdc $$(call eco_results,$(1))/$$$$sdc.sdc; done
	$$(call run_flow,$(1),$(call level_routed_flow,$(1)) FLOW_VARIANT=eco do-6_report do-gds,$(B)/$(1)/eco/flow.log)
	STAGE_ODB=$$(call eco_results,$(1))/6_final.odb STAGE_DEF=$(B)/$(1)/eco/6_final.def STAGE_NETLIST=$(B)/$(1)/eco/6_final.v \
	  $$(call layout_tcl,$$(FLOW_HOOKS)/save.tcl,$(B)/$(1)/eco/save.log)
	cp $$(call eco_results,$(1))/6_final.odb $$(call eco_results,$(1))/6_final.spef $$(call eco_results,$(1))/6_final.gds $(B)/$(1)/eco/
	cp $$(call eco_results,$(1))/6_final.v $(B)/$(1)/eco/6_final.v
	$(if $(filter $(1),$(mmc_top_PARTITIONS)),$$(GDS_TOOL) -b -r flow/gds_prefix.py -rd gds=$(B)/$(1)/eco/6_final.gds -rd prefix=$(1))
	$$(call eco_session,$(1),$(B)/$(1)/eco/6_final.odb,$(B)/$(1)/eco/6_final.spef,0,after)
	REPORT_ODB=$(B)/$(1)/eco/6_final.odb REPORT_SDC=constraints/$(1).flow.sdc \
	  REPORT_LIBS_WC='$$(KIT_LIBS_WC) $$(call level_routed_libs,$(1))' \
	  REPORT_LIBS_BC='$$(call level_routed_libs_bc,$(1))' \
	  REPORT_SPEF=$(B)/$(1)/eco/6_final.spef REPORT_OUT=$(B)/$(1)/eco REPORT_DRC=$(B)/$(1)/route/5_route_drc.rpt \
	  REPORT_GRT_LOG=$(B)/$(1)/grt/flow.log REPORT_GRT_CONGESTION=$(B)/$(1)/grt/congestion_post_recover_power.rpt $$(call clock_settings,$(1)) \
	  PLATFORM_DIR=$$(KIT_DIR) $$(call layout_tcl,$$(FLOW_HOOKS)/route_report.tcl,$(B)/$(1)/eco/report.log) \
	  || { tail -20 $(B)/$(1)/eco/report.log; exit 1; }
	@grep -h "^ECO" $(B)/$(1)/eco/before.log $(B)/$(1)/eco/after.log
	@grep "^FIGURE\|^CLOCK\|^CHECK" $(B)/$(1)/eco/report.log
	@! grep "^CHECK .* FAIL" $(B)/$(1)/eco/report.log
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1) equiv-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) eco-$(1)
synth-$(1): $(B)/$(1)/synth.done
floorplan-$(1): $(B)/$(1)/floorplan.done
place-$(1): $(B)/$(1)/place.done
check-$(1): $(B)/$(1)/check.done
equiv-$(1): $(B)/$(1)/equiv.done
cts-$(1): $(B)/$(1)/cts.done
grt-$(1): $(B)/$(1)/grt.done
route-$(1): $(B)/$(1)/route.done
final-$(1): $(B)/$(1)/eco.done
eco-$(1): $(B)/$(1)/eco.done

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Partition views for the top
# ============================================================================

# $(call abstract_corner,LEVEL,CORNER)
abstract_corner = ABSTRACT_CORNER=$(2) ABSTRACT_ODB=$(call stage_results,$(1))/3_place.odb \
  ABSTRACT_SDC=$(B)/$(1)/abstract/$(1).sdc ABSTRACT_OUT=$(B)/$(1)/abstract \
  ABSTRACT_LIBS='$(KIT_LIBS_$(2)) $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib)' \
  PLATFORM_DIR=$(KIT_DIR) $(call layout_tcl,$(FLOW_HOOKS)/abstract.tcl,$(B)/$(1)/abstract/$(2).log)

# $(call routed_corner,LEVEL,CORNER)
routed_corner = ABSTRACT_CORNER=$(2) ABSTRACT_ODB=$(B)/$(1)/eco/6_final.odb \
  ABSTRACT_SPEF=$(B)/$(1)/eco/6_final.spef \
  ABSTRACT_SDC=$(B)/$(1)/views/$(1).sdc ABSTRACT_OUT=$(B)/$(1)/views \
  ABSTRACT_LIBS='$(KIT_LIBS_$(2)) $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib)' \
  PLATFORM_DIR=$(KIT_DIR) $(call layout_tcl,$(FLOW_HOOKS)/abstract.tcl,$(B)/$(1)/views/$(2).log)

# One session a corner, from the SDC without its driving cells, so that the
# fast view does not take the slow clock-to-output and no arc carries the
# clock port's driver.
define abstract_rules

$(B)/$(1)/abstract.inputs: $(B)/$(1)/place.done FORCE
	@$$(call stage_inputs,$$(call stage_results,$(1))/3_place.odb constraints/$(1).flow.sdc \
	  $$(FLOW_HOOKS)/abstract.tcl tools/tools.mk,$$(KIT_LIBS_WC) $$(KIT_LIBS_TC) $$(KIT_LIBS_BC), \
	  $(B)/$(1)/abstract/$(1).lef $(B)/$(1)/abstract/$(1)_BC.lib)

$(B)/$(1)/abstract.done: $(B)/$(1)/abstract.inputs
	rm -rf $(B)/$(1)/abstract && mkdir -p $(B)/$(1)/abstract
	grep -v set_driving_cell constraints/$(1).flow.sdc > $(B)/$(1)/abstract/$(1).sdc
	$$(call abstract_corner,$(1),WC)
	$$(call abstract_corner,$(1),TC)
	$$(call abstract_corner,$(1),BC)
	touch $$@

# Routed views: the same, from the ECO stage's database with its extracted wires
# and its built tree, whose latency the top's tree allows for.
$(B)/$(1)/views.inputs: $(B)/$(1)/eco.done FORCE
	@$$(call stage_inputs,$(B)/$(1)/eco/6_final.odb $(B)/$(1)/eco/6_final.spef \
	  constraints/$(1).flow.sdc $$(FLOW_HOOKS)/abstract.tcl tools/tools.mk,$$(KIT_LIBS_WC) $$(KIT_LIBS_TC) $$(KIT_LIBS_BC), \
	  $(B)/$(1)/views/$(1).lef $(B)/$(1)/views/$(1)_BC.lib)

$(B)/$(1)/views.done: $(B)/$(1)/views.inputs
	rm -rf $(B)/$(1)/views && mkdir -p $(B)/$(1)/views
	grep -v set_driving_cell constraints/$(1).flow.sdc > $(B)/$(1)/views/$(1).sdc
	$$(call routed_corner,$(1),WC)
	$$(call routed_corner,$(1),TC)
	$$(call routed_corner,$(1),BC)
	touch $$@

.PHONY: abstract-$(1) views-$(1)
abstract-$(1): $(B)/$(1)/abstract.done
views-$(1): $(B)/$(1)/views.done

endef

$(foreach level,$(mmc_top_PARTITIONS),$(eval $(call abstract_rules,$(level))))

# ============================================================================
# Supply sources of the routed top
# ============================================================================

# Source points along the M9 straps under each bump pad, as the sign-off
# file's [power.sources] table
$(B)/mmc_top/eco/bumps/sources.toml: $(B)/mmc_top/eco.done flow/ir/bumps.py
	$(FLOW_PYTHON) flow/ir/bumps.py $(B)/mmc_top/eco/bumps \
	  --floorplan $(B)/mmc_top/floorplan/floorplan.json --def $(B)/mmc_top/eco/6_final.def

# The sign-off file includes them as signoff/mmc_top.sources.toml, which this
# target writes and which is committed with the routed top that it fits.
.PHONY: ir-sources
ir-sources: $(B)/mmc_top/eco/bumps/sources.toml
	{ echo "# Generated by flow/ir/bumps.py through 'make ir-sources' from the routed top's"; \
	  echo "# DEF and floorplan: the supply source points under each bump pad. Do not edit."; \
	  cat $<; } > signoff/mmc_top.sources.toml

# ============================================================================
# M4 via landings of the partitions' SRAM grids
# ============================================================================

# At the top, sign-off's DRC takes the SRAMs inside the partitions as empty
# cells, not as their LEF pins as the partitions' own runs do, and flags the
# grid's via landings on their M4 supply stripes (signoff/pending). This
# checks that every such landing lies inside one of those stripes.
.PHONY: check-sram-vias
check-sram-vias: $(foreach level,$(mmc_top_PARTITIONS),$(B)/$(level)/eco.done)
	$(foreach level,$(mmc_top_PARTITIONS),$(GDS_TOOL) -b -r flow/check_sram_vias.py \
	  -rd gds=$(B)/$(level)/eco/6_final.gds -rd placement=$(B)/$(level)/eco/6_final.def \
	  -rd lefs='$(foreach macro,$($(level)_MACROS),$(KIT_DIR)/lef/$(macro).lef)' -rd top=$(level) &&) true

# ============================================================================
# Floorplan and scan targets on the final layouts
# ============================================================================

.PHONY: check-final
check-final: $(foreach level,$(FLOW_LEVELS),$(B)/$(level)/eco.done)
	$(foreach level,$(FLOW_LEVELS),$(FLOW_PYTHON) flow/check_floorplan.py $(level) --build $(B) \
	  --def $(B)/$(level)/eco/6_final.def $(call spare_check,$(level)) &&) true

# ============================================================================
# Sign-off command on the placed layout
# ============================================================================

.PHONY: $(foreach level,$(FLOW_LEVELS),early-$(level))
$(foreach level,$(FLOW_LEVELS),early-$(level)): early-%: $(B)/%/place.done
	test -f signoff/$*$(GRADE_SUFFIX).toml
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(B)/$*/place/3_place.def $(if $($*_PARTITIONS),-D views=abstract)

# ============================================================================
# CI: the channel through placement, its checks and its proof
# ============================================================================

.PHONY: ci-flow flow-all early-inputs
ci-flow: check-mmc_chan equiv-mmc_chan early-mmc_chan

flow-all: $(foreach level,$(FLOW_LEVELS),check-$(level))

# $(B)/LEVEL/early_input names the placed DEF, or the netlist before that
early-inputs: $(foreach level,$(FLOW_LEVELS),place-$(level))
