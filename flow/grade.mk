# ============================================================================
# grade.mk : build root and clock period of a speed grade
# ============================================================================

# A speed grade is the block built again at a shorter core period, as a
# layout of its own, and release 1.6 is the grade 1ghz_fix:
#
#   make GRADE=1ghz_fix TARGET  any target of the flow, the checks and the views
#
# Without a grade only the synthesis runs, at 900 MHz under build/, since the
# floorplans are computed from it; release 1.0 is laid out at commit d0166af.
#
# - Its levels build under build/grade_GRADE/.
# - Every SDC takes the core period from MMC_CLK_PERIOD_PS, and 1111 ps
#   without it, so the grade's constraints are the same files with a period
#   setting; the partitions' SDC also take the least delay of their scan
#   inputs from MMC_SCAN_IN_MIN_PS (0 without it). The grade's sign-off
#   configurations set the same variables in each mode.
# - Its sources are patched copies of the frozen RTL (GRADE_SRC below).
# - Its floorplans are computed from the 900 MHz synthesis under build/, so
#   that the outline, the tiles, the macros and the pins are those of 1.0.

GRADES                      := 1ghz 1ghz_spares 1ghz_lp 1ghz_fix
GRADE_PERIOD_PS_1ghz        := 1000
GRADE_PERIOD_PS_1ghz_spares := 1000
GRADE_PERIOD_PS_1ghz_lp     := 1000
GRADE_PERIOD_PS_1ghz_fix    := 1000

# Least delay of the partitions' scan inputs in the grade (specification,
# section 8.5): the top's shortest path from a scan_in port to a partition
# scan input at the fast corner was 36 ps on the 1.0 top (u_chan0), less a
# margin of 6 ps.
GRADE_SCAN_IN_MIN_PS_1ghz        := 30
GRADE_SCAN_IN_MIN_PS_1ghz_spares := 30
GRADE_SCAN_IN_MIN_PS_1ghz_lp     := 30
GRADE_SCAN_IN_MIN_PS_1ghz_fix    := 30

GRADE ?=
ifneq ($(GRADE),)
ifeq ($(GRADE_PERIOD_PS_$(GRADE)),)
$(error GRADE=$(GRADE) is not one of: $(GRADES))
endif
endif

ifeq ($(GRADE),)
B := build
unexport MMC_CLK_PERIOD_PS MMC_SCAN_IN_MIN_PS
else
B := build/grade_$(GRADE)
export MMC_CLK_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE))
export MMC_SCAN_IN_MIN_PS := $(GRADE_SCAN_IN_MIN_PS_$(GRADE))
endif

FLOORPLAN_BUILD := build

# Name of a level's sign-off configuration in the grade, and of its design
# description: release 1.3 has the RTL and bench of the 1 GHz grade.
GRADE_SUFFIX  := $(if $(GRADE),_$(GRADE))
GRADE_DESIGN_1ghz_spares := 1ghz
DESIGN_SUFFIX := $(if $(GRADE),_$(or $(GRADE_DESIGN_$(GRADE)),$(GRADE)))

# RTL of releases 1.0 and 1.1 (the latter patched in copies), and the sources
# of the build: the grade builds the patched copies.
RTL_SOURCES  := rtl/mmc_pkg.sv $(filter-out rtl/mmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Release 1.5 (GRADE=1ghz_lp) builds the release 1.4 function with its power
# change, from the copies that lowpower/lowpower.mk patches, and release 1.6
# (GRADE=1ghz_fix) those copies with the mends of fixes/fixes.mk.
PATCHED_SRC  := build/mmc_top_fail_count/src
LP_SRC       := build/mmc_lp/src
FIX_SRC      := build/mmc_fix/src
GRADE_SRC    := $(or $(if $(filter 1ghz_lp,$(GRADE)),$(LP_SRC)),$(if $(filter 1ghz_fix,$(GRADE)),$(FIX_SRC)),$(PATCHED_SRC))
FLOW_SOURCES := $(if $(GRADE),$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_SOURCES)),$(RTL_SOURCES))
FLOW_SOURCES_READY := $(if $(GRADE),$(GRADE_SRC:/src=/src.done))

# Area that the layout's timing repair may spend for speed, in percent of the
# area for 1% of the period, per level (tools/layout.tcl); empty leaves the
# repair's default. The grade's partitions keep their 1.0 outlines at 58 to
# 60% utilization, with about 3,400 um2 free in the channel, so the grade
# prices speed higher there.
GRADE_REPAIR_PRICE_mmc_chan  := $(if $(GRADE),10)
GRADE_REPAIR_PRICE_mmc_sched := $(if $(GRADE),10)
GRADE_REPAIR_PRICE_mmc_top   ?=

# Placement density of the grade's top, 0.30 at 900 MHz (flow/mmc_top/
# config.mk). At 0.30 the grade's global route overflowed by 160 tracks, 110
# after repair, against 128 and 100 on the 1.0 top, along the north strip;
# at 0.27 the strip's cells spread and it ended at 86 and 75. Release 1.5's
# first top at 0.27 overflowed by 526 and 347, most of it in the strip above
# the east half of u_chan1, so its top is placed at 0.25, as is that of
# release 1.6.
GRADE_PLACE_DENSITY_mmc_top  := $(if $(GRADE),$(if $(filter 1ghz_lp 1ghz_fix,$(GRADE)),0.25,0.27))
unexport MMC_REPAIR_AREA_PER_PERIOD

# Release 1.3 is the grade with spare cells (GRADE=1ghz_spares, specification
# section 8.6): clusters per level, about 1.5% of the level's standard cells
# in 13-cell clusters. GRADE=1ghz builds release 1.2 without them, and
# releases 1.5 (GRADE=1ghz_lp) and 1.6 (GRADE=1ghz_fix) have the same plan.
SPARE_GRADES            := 1ghz_spares 1ghz_lp 1ghz_fix
SPARES                  := $(filter $(GRADE),$(SPARE_GRADES))
SPARE_CLUSTERS_mmc_chan  := $(if $(SPARES),22)
SPARE_CLUSTERS_mmc_sched := $(if $(SPARES),25)
SPARE_CLUSTERS_mmc_top   := $(if $(SPARES),18)
