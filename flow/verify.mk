# ============================================================================
# verify.mk : scan shift and four-state reset checks
# ============================================================================

VERIFY_LEVELS  := mmc_chan mmc_sched mmc_top
VERIFY_PYTHON  ?= python3
VERIFY_OUT     := $(B)/verify
VERIFY_MODELS  := tests/models/fakeram_256x64.sv tests/models/fakeram7_64x28.sv

# $(call design_files,LEVEL): RTL files of the level's design description, in order
design_files = $(VERIFY_PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)$(DESIGN_SUFFIX).json

# ============================================================================
# Cell models
# ============================================================================

# The kit's Verilog names RVT cells only. LVT and SLVT cells share their
# functions, so each file is copied once per flavour under the flavour's
# names. dff.v repeats the flip-flops without their tables and stays out.
VERIFY_CELLS        := $(VERIFY_OUT)/cells
VERIFY_CELL_SOURCES := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v

$(VERIFY_CELLS)/done: $(VERIFY_CELL_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	for source in $(VERIFY_CELL_SOURCES); do \
	  for flavour in R L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$source > $(@D)/$$(basename $$source .v)_$$flavour.v || exit 1; \
	  done; \
	done
	touch $@

# ============================================================================
# Scan shift through every chain
# ============================================================================

# Folder of a level's final database. FINAL_DIR_LEVEL names another, such as
# that of a later ECO on the level.
final_dir = $(or $(FINAL_DIR_$(1)),$(B)/$(1)/eco)

# The ECO stage's netlist by default; SCAN_STAGE=place takes the placed one, and
# SCAN_NETLIST names any other netlist of a single level.
SCAN_STAGE        ?= eco
SCAN_FILE_place   := place/3_place.v
SCAN_FILE_cts     := cts/4_cts.v
SCAN_FILE_route   := route/5_route.v
SCAN_FILE_final   := final/6_final.v
SCAN_FILE_eco     := eco/6_final.v
scan_netlist       = $(or $(SCAN_NETLIST),$(B)/$(1)/$(SCAN_FILE_$(SCAN_STAGE)))

# Each simulation is stopped after SIM_WALL seconds, which fails the run.
SIM_WALL ?= 300
run_label = $(shell printf '%s' '$(1)' | tr a-z A-Z)

# $(call scan_shift_run,LEVEL,NETLIST,OUTDIR,LABEL): chains traced and shifted, one verdict line
define scan_shift_run
rm -rf $(3) && mkdir -p $(3)
$(VERIFY_PYTHON) flow/scan_shift.py $(1) $(2) $(3) --cells $(VERIFY_CELLS) \
  || { echo "SCAN $(call run_label,$(4)) FAIL $(1): chains not traced ($(2))"; exit 1; }
timeout $(SIM_WALL) $(call simulate_netlist,$(3)/files.f,mmc_scan_tb,$(3)/sim.log); echo $$? > $(3)/exit
$(VERIFY_PYTHON) flow/sim_verdict.py scan $(1) $(3) --label $(4) --wall $(SIM_WALL) --netlist $(2)
endef

.PHONY: scan-shift $(foreach level,$(VERIFY_LEVELS),scan-shift-$(level))
scan-shift: $(foreach level,$(VERIFY_LEVELS),scan-shift-$(level))

$(foreach level,$(VERIFY_LEVELS),scan-shift-$(level)): scan-shift-%: $(if $(SCAN_NETLIST),,$(B)/%/$(SCAN_STAGE).done) $(VERIFY_CELLS)/done
	$(call scan_shift_run,$*,$(call scan_netlist,$*),$(VERIFY_OUT)/scan_shift/$*,$(SCAN_STAGE))

# ============================================================================
# Scan shift on the netlists handed over
# ============================================================================

# The hand-off netlists come from the ECO stage; SIM_STAGE=final takes the
# routed ones before it, and any stage of SCAN_FILE_STAGE above can be named.
SIM_STAGE  ?= eco
sim_netlist = $(if $(filter eco,$(SIM_STAGE)),$(call final_dir,$(1))/6_final.v,$(B)/$(1)/$(SCAN_FILE_$(SIM_STAGE)))

.PHONY: scan-final $(foreach level,$(VERIFY_LEVELS),scan-final-$(level))
scan-final: $(foreach level,$(VERIFY_LEVELS),scan-final-$(level))

$(foreach level,$(VERIFY_LEVELS),scan-final-$(level)): scan-final-%: $(if $(SCAN_NETLIST),,$(B)/%/$(SIM_STAGE).done) $(VERIFY_CELLS)/done
	$(call scan_shift_run,$*,$(or $(SCAN_NETLIST),$(call sim_netlist,$*)),$(VERIFY_OUT)/scan_final/$*,$(SIM_STAGE))

# ============================================================================
# Control outputs after reset, from X
# ============================================================================

# The RTL run takes the level's design files. Its if statements take the
# else branch on an unknown condition, which can hide an X, so the same
# testbench also runs on the synthesized netlists, whose cells do not.
reset_x_bench = tests/reset_x/$(1)_reset_x_tb.sv
reset_x_dir   = $(VERIFY_OUT)/reset_x/$(1)

.PHONY: reset-x reset-x-synth reset-x-final \
        $(foreach level,$(VERIFY_LEVELS),reset-x-$(level) reset-x-synth-$(level) reset-x-final-$(level))
reset-x: $(foreach level,$(VERIFY_LEVELS),reset-x-$(level))
reset-x-synth: $(foreach level,$(VERIFY_LEVELS),reset-x-synth-$(level))
reset-x-final: $(foreach level,$(VERIFY_LEVELS),reset-x-final-$(level))

$(foreach level,$(VERIFY_LEVELS),reset-x-$(level)): reset-x-%:
	rm -rf $(call reset_x_dir,$*)/rtl && mkdir -p $(call reset_x_dir,$*)/rtl
	{ echo tests/models/ICGx1_ASAP7_75t_R.sv; for model in $(VERIFY_MODELS); do echo $$model; done; \
	  $(call design_files,$*) && echo $(call reset_x_bench,$*); } > $(call reset_x_dir,$*)/rtl/files.f
	$(call simulate_x,$(call reset_x_dir,$*)/rtl/files.f,$*_reset_x_tb,$(call reset_x_dir,$*)/rtl/sim.log) \
	  || { tail -25 $(call reset_x_dir,$*)/rtl/sim.log; exit 1; }
	grep "^RESET X" $(call reset_x_dir,$*)/rtl/sim.log
	grep -q "^RESET X PASS" $(call reset_x_dir,$*)/rtl/sim.log

# The top takes its partitions' synthesized netlists in place of the views.
reset_x_netlists = $(foreach block,$($(1)_PARTITIONS) $(1),$(B)/$(block)/synth/synth.v)

$(foreach level,$(VERIFY_LEVELS),reset-x-synth-$(level)): reset-x-synth-%: $(B)/%/synth.done $(VERIFY_CELLS)/done
	rm -rf $(call reset_x_dir,$*)/synth && mkdir -p $(call reset_x_dir,$*)/synth
	{ ls $(VERIFY_CELLS)/*.v && printf '%s\n' $(VERIFY_MODELS) rtl/mmc_pkg.sv \
	  $(call reset_x_netlists,$*) $(call reset_x_bench,$*); } > $(call reset_x_dir,$*)/synth/files.f
	$(call simulate_netlist,$(call reset_x_dir,$*)/synth/files.f,$*_reset_x_tb,$(call reset_x_dir,$*)/synth/sim.log) \
	  || { tail -25 $(call reset_x_dir,$*)/synth/sim.log; exit 1; }
	grep "^RESET X" $(call reset_x_dir,$*)/synth/sim.log
	grep -q "^RESET X PASS" $(call reset_x_dir,$*)/synth/sim.log

# The same on the final netlists, with the scan chains, clock trees and
# repair buffers of every level; the top takes its partitions' final netlists.
reset_x_final_netlists = $(foreach block,$($(1)_PARTITIONS) $(1),$(call final_dir,$(block))/6_final.v)

$(foreach level,$(VERIFY_LEVELS),reset-x-final-$(level)): reset-x-final-%: $(B)/%/eco.done $(VERIFY_CELLS)/done
	rm -rf $(call reset_x_dir,$*)/final && mkdir -p $(call reset_x_dir,$*)/final
	{ ls $(VERIFY_CELLS)/*.v && printf '%s\n' $(VERIFY_MODELS) rtl/mmc_pkg.sv \
	  $(call reset_x_final_netlists,$*) $(call reset_x_bench,$*); } > $(call reset_x_dir,$*)/final/files.f
	$(call simulate_netlist,$(call reset_x_dir,$*)/final/files.f,$*_reset_x_tb,$(call reset_x_dir,$*)/final/sim.log) \
	  || { tail -25 $(call reset_x_dir,$*)/final/sim.log; exit 1; }
	grep "^RESET X" $(call reset_x_dir,$*)/final/sim.log
	grep -q "^RESET X PASS" $(call reset_x_dir,$*)/final/sim.log
