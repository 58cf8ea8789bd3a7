# ============================================================================
# bist.mk : memory BIST on the RTL and the final netlists
# ============================================================================

BIST_OUT   := $(VERIFY_OUT)/bist
BIST_LIMIT := 50000

# BIST_FAULT=TEXT sticks a cell in every macro whose instance name holds TEXT
# during the clean pass, which must then fail.
BIST_FAULT ?=

BIST_MACROS_mmc_chan  := 4
BIST_MACROS_mmc_sched := 8
BIST_MACROS_mmc_top   := 24

# ============================================================================
# Testbenches
# ============================================================================

# The top runs its own testbench; the partitions take a March C- driver on
# their BIST ports. The partition benches ignore +test.
bist_bench_top_mmc_chan  := mmc_chan_bist_tb
bist_bench_top_mmc_sched := mmc_sched_bist_tb
bist_bench_top_mmc_top   := mmc_top_tb

bist_bench_mmc_chan  := tests/bist/mmc_bist_driver.sv tests/bist/mmc_chan_bist_tb.sv
bist_bench_mmc_sched := tests/bist/mmc_bist_driver.sv tests/bist/mmc_sched_bist_tb.sv
bist_bench_mmc_top    = $(filter-out %tests/models/%,$(shell $(VERIFY_PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/mmc_top$(DESIGN_SUFFIX).json))

# $(call bist_runs,LEVEL,OUTDIR,SIMULATE): the clean pass, then a pass with a
# stuck cell in every macro, which passes only if every collar reports it
define bist_runs
mkdir -p $(2)/pass $(2)/every
{ cat $(2)/files.f && printf '%s\n' +test=bist $(if $(BIST_FAULT),'+macro_fault=$(BIST_FAULT)'); } > $(2)/pass/files.f
{ cat $(2)/files.f && printf '%s\n' +test=bist_fault +macro_fault=u_macro \
  && printf '+bist_expect=%x\n' $$(( (1 << $(BIST_MACROS_$(1))) - 1 )); } > $(2)/every/files.f
timeout $(SIM_WALL) $(call $(3),$(2)/pass/files.f,$(bist_bench_top_$(1)),$(2)/pass/sim.log); echo $$? > $(2)/pass/exit
timeout $(SIM_WALL) $(call $(3),$(2)/every/files.f,$(bist_bench_top_$(1)),$(2)/every/sim.log); echo $$? > $(2)/every/exit
endef

# ============================================================================
# RTL
# ============================================================================

.PHONY: bist-rtl $(foreach level,$(VERIFY_LEVELS),bist-rtl-$(level))
bist-rtl: bist-rtl-mmc_top

$(foreach level,$(VERIFY_LEVELS),bist-rtl-$(level)): bist-rtl-%:
	rm -rf $(BIST_OUT)/rtl/$* && mkdir -p $(BIST_OUT)/rtl/$*
	{ printf '%s\n' tests/models/ICGx1_ASAP7_75t_R.sv $(VERIFY_MODELS) && $(call design_files,$*) \
	  && printf '%s\n' $(bist_bench_$*); } > $(BIST_OUT)/rtl/$*/files.f
	$(call bist_runs,$*,$(BIST_OUT)/rtl/$*,simulate_x)
	$(VERIFY_PYTHON) flow/sim_verdict.py bist $* $(BIST_OUT)/rtl/$* --label rtl --wall $(SIM_WALL) \
	  --macros $(BIST_MACROS_$*) --limit $(BIST_LIMIT)

# ============================================================================
# Netlists
# ============================================================================

# The top takes its partitions' netlists of the same stage.
bist_netlists = $(foreach block,$($(1)_PARTITIONS) $(1),$(call sim_netlist,$(block)))

.PHONY: bist-final $(foreach level,$(VERIFY_LEVELS),bist-final-$(level))
bist-final: $(foreach level,$(VERIFY_LEVELS),bist-final-$(level))

bist-final-mmc_top: $(foreach block,$(mmc_top_PARTITIONS),$(B)/$(block)/$(SIM_STAGE).done)

$(foreach level,$(VERIFY_LEVELS),bist-final-$(level)): bist-final-%: $(B)/%/$(SIM_STAGE).done $(VERIFY_CELLS)/done
	rm -rf $(BIST_OUT)/$(SIM_STAGE)/$* && mkdir -p $(BIST_OUT)/$(SIM_STAGE)/$*
	{ ls $(VERIFY_CELLS)/*.v && printf '%s\n' $(VERIFY_MODELS) rtl/mmc_pkg.sv \
	  $(call bist_netlists,$*) $(bist_bench_$*); } > $(BIST_OUT)/$(SIM_STAGE)/$*/files.f
	$(call bist_runs,$*,$(BIST_OUT)/$(SIM_STAGE)/$*,simulate_netlist)
	$(VERIFY_PYTHON) flow/sim_verdict.py bist $* $(BIST_OUT)/$(SIM_STAGE)/$* --label $(SIM_STAGE) --wall $(SIM_WALL) \
	  --macros $(BIST_MACROS_$*) --limit $(BIST_LIMIT) --netlist $(call sim_netlist,$*)
