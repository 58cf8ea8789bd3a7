# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
NUM_CORES   ?= 4

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

SYNTH_EXE      := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl

# LVT and RVT only: the 900 MHz paths close without SLVT, which stays at 0%
# of the cells against the 32% limit.
SYNTH_VT       := LVT RVT
# The kit also ships a later SIMPLE RVT FF library (250407) beside the one
# that the flow reads; a session holding both takes its delays from the later,
# so only the flow's releases are listed.
KIT_RELEASES    = 211120 220122 220123
kit_libs        = $(foreach vt,$(SYNTH_VT),$(sort $(foreach release,$(KIT_RELEASES), \
                    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_$(release).lib*))))
KIT_LIBS_WC     = $(call kit_libs,SS)
KIT_LIBS_BC     = $(call kit_libs,FF)
KIT_LIBS_TC     = $(call kit_libs,TT)
SYNTH_LIBS      = $(KIT_LIBS_WC)

# DFFHQx4 has no scan twin and maps every flop if allowed; scan flops come in
# after the floorplan; negative-edge flops and latches are never wanted.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# $(call synth_summary,OUTDIR): the line with cells, area and the clock estimate
synth_summary = grep -h "FLOW-040" $(1)/synth.log

# $(call synthesize,TOP,OUTDIR,SDC,SOURCES,MACRO_LIBS,BLACKBOXES)
synthesize = DESIGN_NAME='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
  SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_LIBS='$(SYNTH_LIBS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' NUM_CORES=$(NUM_CORES) \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# ============================================================================
# Layout (laypnr, as the flow's OpenROAD)
# ============================================================================

LAYOUT_EXE      := /usr/local/bin/laypnr
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# $(call layout_flow,LEVEL,TARGETS): steps of the flow's own Makefile, one
# after another even when levels build side by side (-j 1: under a parallel
# make its targets started together, and the floorplan ran before the
# netlist's database existed). The platform sets DONT_USE_CELLS itself, so
# ours goes on the command line. B is the build root (flow/grade.mk).
layout_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
  LEVEL_BUILD=$(CURDIR)/$(B)/$(1) WORK_HOME=$(CURDIR)/$(B)/$(1)/orfs \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) LAYOUT_SETTINGS=$(CURDIR)/tools/layout.tcl \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(2)

# $(call layout_tcl,SCRIPT,LOG): one session on a script of OpenROAD commands
layout_tcl = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1

# ============================================================================
# Simulation (Poppy)
# ============================================================================

SIM_EXE := poppy

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# ============================================================================
# Equivalence (eqcheck)
# ============================================================================

EQUIV_EXE  := eqcheck
EQUIV_JOB  := tools/eqcheck.job
EQUIV_WALL := 1200

# $(call equiv_reference,TOP,OUT,SOURCES,MACRO_LIBS,REMOVED_PORTS,BLACKBOXES)
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(4),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) $(foreach box,$(6),--blackbox $(box)) -o $(2) $(3)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(1))))

# Two clocks need the pulse rule off; crossings are then left to sign-off.
equiv_more   = $(if $(word 2,$(1)),control_rule: off)

# $(call equiv_job,TOP,REF,NETLIST,STAGES,MACRO_LIBS,CONSTANTS,CLOCKS,RESETS) > job
equiv_job = { sed -e 's|@TOP@|$(1)|g' -e 's|@REF@|$(2)|g' -e 's|@NETLIST@|$(3)|g' \
  -e 's|@STAGES@|$(4)|g' -e "s|@LIBS@|$(call equiv_list,$(SYNTH_LIBS) $(5))|" \
  -e 's|@CONSTANTS@|$(6)|g' -e "s|@CLOCKS@|$(call equiv_list,$(7))|" -e 's|@RESETS@|$(8)|g' \
  -e 's|@WALL@|$(EQUIV_WALL)|g' -e 's|@THREADS@|$(NUM_CORES)|g' $(EQUIV_JOB); echo '$(call equiv_more,$(7))'; }

# Only exit 0 is a proof; 2 is no answer and fails like 1
equiv_run = $(EQUIV_EXE) --config $(1)

# ============================================================================
# Scan shift and four-state reset runs (Poppy)
# ============================================================================

# Every register and memory starts at X unless told otherwise, and the kit's
# cell models run without their timing, since no delays are annotated.

# $(call simulate_x,FILELIST,TOP,LOG): RTL from X
simulate_x       = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) > $(3) 2>&1

# $(call simulate_netlist,FILELIST,TOP,LOG): netlist from X with the kit's cells
simulate_netlist = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) -nospecify > $(3) 2>&1
