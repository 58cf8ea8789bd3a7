# ============================================================================
# pictures.mk : layout pictures of each level for runs/
# ============================================================================

# um per pixel; the top is five tiles wide
PICTURE_RESOLUTION_mmc_chan  := 0.15
PICTURE_RESOLUTION_mmc_sched := 0.15
PICTURE_RESOLUTION_mmc_top   := 0.3

# The picture tool takes absolute paths only, and the top's tiles need the
# partitions' views.
.PHONY: $(foreach level,$(FLOW_LEVELS),picture-$(level)) pictures
$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: $(B)/%/place.done
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/$*/place/3_place.def \
	  PICTURE_LEFS='$(foreach block,$($*_PARTITIONS),$(CURDIR)/$(B)/$(block)/abstract/$(block).lef)' \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE_PNG=$(CURDIR)/runs/pictures/$*$(GRADE_SUFFIX)_place.png \
	  openroad -exit -no_init flow/picture.tcl > $(B)/$*/picture.log 2>&1 || { tail $(B)/$*/picture.log; exit 1; }

pictures: $(foreach level,$(FLOW_LEVELS),picture-$(level))

# Routed pictures from the ECO stage's DEFs, the top's tiles by their routed views
.PHONY: $(foreach level,$(FLOW_LEVELS),picture-final-$(level)) pictures-final
$(foreach level,$(FLOW_LEVELS),picture-final-$(level)): picture-final-%: $(B)/%/eco.done
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/$*/eco/6_final.def \
	  PICTURE_LEFS='$(foreach block,$($*_PARTITIONS),$(CURDIR)/$(B)/$(block)/views/$(block).lef)' \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE_PNG=$(CURDIR)/runs/pictures/$*$(GRADE_SUFFIX)_final.png \
	  openroad -exit -no_init flow/picture.tcl > $(B)/$*/picture_final.log 2>&1 \
	  || { tail $(B)/$*/picture_final.log; exit 1; }

pictures-final: $(foreach level,$(FLOW_LEVELS),picture-final-$(level))


# ============================================================================
# README picture
# ============================================================================

# The routed top with its tiles, cells, macros, strips and port groups, from
# the final DEFs of every level; wires and the supply grid are left out.
# The text needs Qt's fonts, which the layout viewer loads only outside its
# batch mode.
PICTURE_README       := runs/pictures/mmc_top$(GRADE_SUFFIX)_readme.png
PICTURE_README_WIDTH := 1100
PICTURE_README_LEFS   = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                        $(foreach macro,$(sort $(foreach block,$(mmc_top_PARTITIONS),$($(block)_MACROS))),$(KIT_DIR)/lef/$(macro).lef)

.PHONY: picture-readme
picture-readme: $(B)/mmc_top/eco.done $(foreach block,$(mmc_top_PARTITIONS),$(B)/$(block)/eco.done)
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen $(GDS_TOOL) -z -nc -rx -r flow/picture_top.py \
	  -rd top_def=$(B)/mmc_top/eco/6_final.def \
	  -rd blocks='$(foreach block,$(mmc_top_PARTITIONS),$(block)=$(B)/$(block)/eco/6_final.def)' \
	  -rd lefs='$(PICTURE_README_LEFS)' -rd floorplan=$(B)/mmc_top/floorplan/floorplan.json \
	  -rd png=$(PICTURE_README) -rd width=$(PICTURE_README_WIDTH)

pictures-final: picture-readme
