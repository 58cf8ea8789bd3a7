# ============================================================================
# cells.mk : a routed level's cells by purpose, stage and path
# ============================================================================

# Reads what the flow's last run of the level left, as the timing reports
# do, and rebuilds nothing.
CELLS_LEVEL  ?= mmc_top
CELLS_OUT    := $(B)/$(CELLS_LEVEL)/cells
CELLS_STAGES := 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized \
                3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_final

# Names that the layout steps give their cells. Hold buffers and setup
# repeaters on no endpoint's worst path are traced through their own output.
CELLS_ADDED  := ^(hold|rebuffer|load_slew|wire|max_length|remap|split|clone|input|output|scan_out_|clk_pad|clk_align)[0-9_]
CELLS_HOLD   := ^hold[0-9]
CELLS_SETUP  := ^(rebuffer|remap|wire|split|clone)[0-9]

# The flow repairs hold to HOLD_SLACK_MARGIN of flow/common.mk
CELLS_HOLD_MARGIN := 10

cells_libs_WC = $(KIT_LIBS_WC) $(call level_routed_libs,$(1))
cells_libs_BC = $(KIT_LIBS_BC) $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_PARTITIONS),$(B)/$(block)/views/$(block)_BC.lib)

.PHONY: added-cells
added-cells:
	rm -rf $(CELLS_OUT) && mkdir -p $(CELLS_OUT)/stages
	for stage in $(CELLS_STAGES); do \
	  STAGE_ODB=$(call stage_results,$(CELLS_LEVEL))/$$stage.odb STAGE_OUT=$(CELLS_OUT)/stages/$$stage.tsv \
	    $(call layout_tcl,flow/stage_cells.tcl,$(CELLS_OUT)/stages/$$stage.log) \
	    || { tail -5 $(CELLS_OUT)/stages/$$stage.log; exit 1; }; \
	done
	ADDED_ODB=$(call stage_results,$(CELLS_LEVEL))/6_final.odb ADDED_SPEF=$(B)/$(CELLS_LEVEL)/final/6_final.spef \
	  ADDED_SDC=constraints/$(CELLS_LEVEL).flow.sdc ADDED_OUT=$(CELLS_OUT) \
	  ADDED_LIBS_WC='$(call cells_libs_WC,$(CELLS_LEVEL))' ADDED_LIBS_BC='$(call cells_libs_BC,$(CELLS_LEVEL))' \
	  ADDED_PATTERN='$(CELLS_ADDED)' ADDED_HOLD='$(CELLS_HOLD)' ADDED_SETUP='$(CELLS_SETUP)' PLATFORM_DIR=$(KIT_DIR) \
	  $(call layout_tcl,flow/added_paths.tcl,$(CELLS_OUT)/paths.log) || { tail -20 $(CELLS_OUT)/paths.log; exit 1; }
	@grep "^ADDED" $(CELLS_OUT)/paths.log
	@grep -q "^ADDED done" $(CELLS_OUT)/paths.log
	$(FLOW_PYTHON) flow/added_cells.py --synthesis $(B)/$(CELLS_LEVEL)/synth/synth.v \
	  --stages $(CELLS_OUT)/stages --paths $(CELLS_OUT) --hold-margin $(CELLS_HOLD_MARGIN) \
	  > $(CELLS_OUT)/report.txt || { tail -5 $(CELLS_OUT)/report.txt; exit 1; }
	@cat $(CELLS_OUT)/report.txt
