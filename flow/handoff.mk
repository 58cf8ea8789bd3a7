# ============================================================================
# handoff.mk : views of every level for chip integration
# ============================================================================

# Views are taken from the last stage's folder, $(B)/LEVEL/$(HANDOFF_STAGE)/
HANDOFF_STAGE   ?= eco
HANDOFF_OUT     := $(B)/handoff
HANDOFF_WORK    := $(B)
HANDOFF_MODES   := func bist shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPTS := $(wildcard flow/handoff/*.tcl flow/handoff/*.py)
HANDOFF_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# Kit corners by the flow's names
handoff_kit_SS := WC
handoff_kit_TT := TC
handoff_kit_FF := BC

handoff_input = $(if $(filter eco,$(HANDOFF_STAGE)),$(call final_dir,$(1)),$(B)/$(1)/$(HANDOFF_STAGE))/6_final.$(2)
handoff_view  = $(HANDOFF_OUT)/$(1)/$(1)$(2)
handoff_log   = $(HANDOFF_WORK)/$(1)/handoff/$(2).log

# $(call handoff_libs,LEVEL,CORNER): cells, SRAMs and the partitions' own views
handoff_libs = $(KIT_LIBS_$(handoff_kit_$(2))) $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_PARTITIONS),$(call handoff_view,$(block),_$(2).lib))

# Spare plan of a level that carries spares (specification, section 8.6)
handoff_spare_plan = $(B)/$(1)/spares/spares.json

# SRAMs of the level and of its partitions, which the kit gives no layout
handoff_macros = $(sort $($(1)_MACROS) $(foreach block,$($(1)_PARTITIONS),$($(block)_MACROS)))

# ============================================================================
# Writing sessions
# ============================================================================

# A session that fails leaves a view missing or a log unfinished, and the
# summary fails that view; the other views are still written and read.

# $(call handoff_liberty,LEVEL,CORNER): timing view, and the LEF with the first
define handoff_liberty
	@echo "$(1): Liberty at $(2)"
	@HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' HANDOFF_ODB=$(call handoff_input,$(1),odb) \
	  HANDOFF_SDC=$(B)/$(1)/handoff/func_liberty.sdc HANDOFF_SPEF=$(call handoff_view,$(1),_$(2).spef) \
	  HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(call handoff_view,$(1),_$(2).lib) \
	  $(if $(filter $(firstword $(HANDOFF_CORNERS)),$(2)),HANDOFF_LEF=$(call handoff_view,$(1),.lef)) \
	  PLATFORM_DIR=$(KIT_DIR) $(call layout_tcl,flow/handoff/liberty.tcl,$(call handoff_log,$(1),liberty_$(2))) \
	  || echo "$(1): Liberty at $(2) not written"

endef

# $(call handoff_sdc,LEVEL,MODE): the mode's SDC, then its port budgets
define handoff_sdc
	@echo "$(1): $(2) SDC"
	@$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner))' \
	  HANDOFF_SPEF_$(corner)=$(call handoff_view,$(1),_$(corner).spef)) \
	  HANDOFF_ODB=$(call handoff_input,$(1),odb) HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_SDC_OUT=$(call handoff_view,$(1),.$(2).sdc) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' PLATFORM_DIR=$(KIT_DIR) \
	  $(call layout_tcl,flow/handoff/sdc.tcl,$(call handoff_log,$(1),sdc_$(2))) \
	  || echo "$(1): $(2) SDC not written"
	@$(if $($(1)_PARTITIONS),,$(FLOW_PYTHON) flow/handoff/budgets.py --level $(1) --mode $(2) \
	  --config signoff/$(1)$(GRADE_SUFFIX).toml --netlist $(call handoff_view,$(1),.v) \
	  --sdc $(call handoff_view,$(1),.$(2).sdc) --out $(call handoff_view,$(1),.$(2).budget.sdc) \
	  > $(call handoff_log,$(1),budget_check_$(2)) 2>&1 || echo "$(1): $(2) budgets not written")

endef

# ============================================================================
# Read-back sessions
# ============================================================================

# $(call handoff_read_netlist,LEVEL,CORNER): netlist linked, SPEF annotated
define handoff_read_netlist
	@echo "$(1): netlist and SPEF read at $(2)"
	@HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' \
	  HANDOFF_NETLIST=$(call handoff_view,$(1),.v) HANDOFF_SPEF=$(call handoff_view,$(1),_$(2).spef) \
	  $(call layout_tcl,flow/handoff/read_netlist.tcl,$(call handoff_log,$(1),read_netlist_$(2))) || true

endef

# $(call handoff_read_sdc,LEVEL,VIEW,MODE,FILE): on the netlist linked at the fast corner
define handoff_read_sdc
	@echo "$(1): $(3) $(2) read"
	@HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) \
	  HANDOFF_LIBS='$(call handoff_libs,$(1),FF)' HANDOFF_NETLIST=$(call handoff_view,$(1),.v) \
	  $(call layout_tcl,flow/handoff/read_sdc.tcl,$(call handoff_log,$(1),read_$(2)_$(3))) || true

endef

# ============================================================================
# Views of each level
# ============================================================================

# The top's views are written from the partitions' own Liberty views, and
# its GDS already holds the partitions.
$(foreach level,$(FLOW_LEVELS),$(eval $(HANDOFF_WORK)/$(level)/handoff.inputs: $(B)/$(level)/$$(HANDOFF_STAGE).done \
  $(foreach block,$($(level)_PARTITIONS),$(HANDOFF_WORK)/$(block)/handoff.done)))

$(HANDOFF_WORK)/%/handoff.inputs: FORCE
	@$(call stage_inputs,$(foreach ext,odb v gds spef,$(call handoff_input,$*,$(ext))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) signoff/$*$(GRADE_SUFFIX).toml \
	  $(HANDOFF_SCRIPTS) flow/handoff.mk flow/timing/parasitics.tcl tools/tools.mk \
	  $(foreach block,$($*_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(block),_$(corner).lib))) \
	  $(if $(SPARE_CLUSTERS_$*),$(call handoff_input,$*,def) $(call handoff_spare_plan,$*)), \
	  $(HANDOFF_STAGE) $(KIT_LIBS_WC) $(KIT_LIBS_TC) $(KIT_LIBS_BC),$(call handoff_view,$*,.gds))

$(HANDOFF_WORK)/%/handoff.done: $(HANDOFF_WORK)/%/handoff.inputs
	rm -rf $@ $(HANDOFF_OUT)/$* $(HANDOFF_WORK)/$*/handoff && mkdir -p $(HANDOFF_OUT)/$* $(HANDOFF_WORK)/$*/handoff

# copies of the final layout, netlist and parasitics
	cp $(call handoff_input,$*,gds) $(call handoff_view,$*,.gds)
	cp $(call handoff_input,$*,v) $(call handoff_view,$*,.v)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_input,$*,spef) $(call handoff_view,$*,_$(corner).spef) &&) true

# written views
	grep -v set_driving_cell constraints/$*.func.sdc > $(HANDOFF_WORK)/$*/handoff/func_liberty.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$*,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode)))
	$(if $(SPARE_CLUSTERS_$*),$(FLOW_PYTHON) flow/handoff/spares.py write --def $(call handoff_input,$*,def) \
	  --plan $(call handoff_spare_plan,$*) --out $(call handoff_view,$*,_spares.csv) \
	  > $(call handoff_log,$*,write_spares) 2>&1 || echo "$*: spare list not written")

# read back
	@echo "$*: GDS, LEF and Liberty read"
	@$(GDS_TOOL) -b -r flow/handoff/read_gds.py -rd gds=$(call handoff_view,$*,.gds) -rd top=$* \
	  -rd lef=$(call handoff_view,$*,.lef) -rd blocks='$($*_PARTITIONS)' -rd macros='$(call handoff_macros,$*)' \
	  > $(call handoff_log,$*,read_gds) 2>&1 || true
	@HANDOFF_LEVEL=$* HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(call handoff_view,$*,.lef) \
	  $(call layout_tcl,flow/handoff/read_lef.tcl,$(call handoff_log,$*,read_lef)) || true
	@HANDOFF_LEVEL=$* HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_VIEWS=$(HANDOFF_OUT)/$* \
	  $(call layout_tcl,flow/handoff/read_liberty.tcl,$(call handoff_log,$*,read_liberty)) || true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_netlist,$*,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_read_sdc,$*,sdc,$(mode),$(call handoff_view,$*,.$(mode).sdc)))
	$(if $($*_PARTITIONS),,$(foreach mode,$(HANDOFF_MODES),$(call handoff_read_sdc,$*,budgets,$(mode),$(call handoff_view,$*,.$(mode).budget.sdc))))
	$(if $(SPARE_CLUSTERS_$*),$(FLOW_PYTHON) flow/handoff/spares.py read --list $(call handoff_view,$*,_spares.csv) \
	  --plan $(call handoff_spare_plan,$*) --netlist $(call handoff_view,$*,.v) \
	  > $(call handoff_log,$*,read_spares) 2>&1 || true)

# one verdict a view
	@$(FLOW_PYTHON) flow/handoff/summary.py --level $* --views $(HANDOFF_OUT)/$* --logs $(HANDOFF_WORK)/$*/handoff \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) $(if $($*_PARTITIONS),,--budgets) $(if $(SPARE_CLUSTERS_$*),--spares) \
	  > $(HANDOFF_WORK)/$*/handoff/summary.txt; status=$$?; cat $(HANDOFF_WORK)/$*/handoff/summary.txt; exit $$status
	touch $@

.PHONY: handoff $(foreach level,$(FLOW_LEVELS),handoff-$(level))
$(foreach level,$(FLOW_LEVELS),handoff-$(level)): handoff-%: $(HANDOFF_WORK)/%/handoff.done

# Without a grade, make handoff takes the release's (Makefile).
ifneq ($(GRADE),)
handoff: $(foreach level,$(FLOW_LEVELS),$(HANDOFF_WORK)/$(level)/handoff.done)
	@cat $(foreach level,$(FLOW_LEVELS),$(HANDOFF_WORK)/$(level)/handoff/summary.txt)
endif
