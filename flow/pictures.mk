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
$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: build/%/place.done
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$*/place/3_place.def \
	  PICTURE_LEFS='$(foreach block,$($*_PARTITIONS),$(CURDIR)/build/$(block)/abstract/$(block).lef)' \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE_PNG=$(CURDIR)/runs/pictures/$*_place.png \
	  openroad -exit -no_init flow/picture.tcl > build/$*/picture.log 2>&1 || { tail build/$*/picture.log; exit 1; }

pictures: $(foreach level,$(FLOW_LEVELS),picture-$(level))

# Routed pictures from the ECO stage's DEFs, the top's tiles by their routed views
.PHONY: $(foreach level,$(FLOW_LEVELS),picture-final-$(level)) pictures-final
$(foreach level,$(FLOW_LEVELS),picture-final-$(level)): picture-final-%: build/%/eco.done
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$*/eco/6_final.def \
	  PICTURE_LEFS='$(foreach block,$($*_PARTITIONS),$(CURDIR)/build/$(block)/views/$(block).lef)' \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE_PNG=$(CURDIR)/runs/pictures/$*_final.png \
	  openroad -exit -no_init flow/picture.tcl > build/$*/picture_final.log 2>&1 \
	  || { tail build/$*/picture_final.log; exit 1; }

pictures-final: $(foreach level,$(FLOW_LEVELS),picture-final-$(level))


# ============================================================================
# README picture
# ============================================================================

# The routed top with its tiles, cells, macros, strips and port groups, from
# the final DEFs of every level; wires and the supply grid are left out.
# The text needs Qt's fonts, which the layout viewer loads only outside its
# batch mode.
PICTURE_README       := runs/pictures/mmc_top_readme.png
PICTURE_README_WIDTH := 1100
PICTURE_README_LEFS   = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                        $(foreach macro,$(sort $(foreach block,$(mmc_top_PARTITIONS),$($(block)_MACROS))),$(KIT_DIR)/lef/$(macro).lef)

.PHONY: picture-readme
picture-readme: build/mmc_top/eco.done $(foreach block,$(mmc_top_PARTITIONS),build/$(block)/eco.done)
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen $(GDS_TOOL) -z -nc -rx -r flow/picture_top.py \
	  -rd top_def=build/mmc_top/eco/6_final.def \
	  -rd blocks='$(foreach block,$(mmc_top_PARTITIONS),$(block)=build/$(block)/eco/6_final.def)' \
	  -rd lefs='$(PICTURE_README_LEFS)' -rd floorplan=build/mmc_top/floorplan/floorplan.json \
	  -rd png=$(PICTURE_README) -rd width=$(PICTURE_README_WIDTH)

pictures-final: picture-readme
