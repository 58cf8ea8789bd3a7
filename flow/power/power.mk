# ============================================================================
# power.mk : partition power on a stage's netlist before routing
# ============================================================================

# make GRADE=1ghz_lp POWER_STAGE=place|cts power-estimate-mmc_chan weighs a
# level's power before routing: the stage's netlist runs the sign-off
# workload of the level's configuration, and the layout tool reads the
# activity with placement parasitics at TT.

POWER_OUT    := $(B)/power
POWER_STAGE  ?= cts
POWER_LEVELS := mmc_chan mmc_sched

power_odb_place := 3_place.odb
power_odb_cts   := 4_cts.odb

# workloads of the [power] tables in signoff/
power_workload_mmc_chan  := +test=random +seed=2 +phy_ready=always +phy_rx_latency=7 +period_ns=1.0
power_workload_mmc_sched := +test=random +seed=1 +period_ns=1.0
power_bench_top_mmc_chan  := mmc_chan_tb
power_bench_top_mmc_sched := mmc_sched_tb
power_bench = $(filter-out tests/models/%,$(shell $(VERIFY_PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1)$(DESIGN_SUFFIX).json))

.PHONY: $(foreach level,$(POWER_LEVELS),power-estimate-$(level))

$(foreach level,$(POWER_LEVELS),power-estimate-$(level)): power-estimate-%: $(B)/%/$(POWER_STAGE).done $(VERIFY_CELLS)/done
	rm -rf $(POWER_OUT)/$(POWER_STAGE)/$* && mkdir -p $(POWER_OUT)/$(POWER_STAGE)/$*
	{ ls $(VERIFY_CELLS)/*.v && printf '%s\n' $(VERIFY_MODELS) rtl/mmc_pkg.sv \
	  $(B)/$*/$(SCAN_FILE_$(POWER_STAGE)) $(call power_bench,$*) $(power_workload_$*); } > $(POWER_OUT)/$(POWER_STAGE)/$*/files.f
	timeout $(SIM_WALL) $(call simulate_activity,$(POWER_OUT)/$(POWER_STAGE)/$*/files.f,$(power_bench_top_$*), \
	  $(POWER_OUT)/$(POWER_STAGE)/$*/sim.log,$(POWER_OUT)/$(POWER_STAGE)/$*/activity.saif,$(power_bench_top_$*).dut); \
	  echo $$? > $(POWER_OUT)/$(POWER_STAGE)/$*/exit
	$(VERIFY_PYTHON) flow/sim_verdict.py workload $* $(POWER_OUT)/$(POWER_STAGE)/$* --label $(POWER_STAGE) --wall $(SIM_WALL)
	$(VERIFY_PYTHON) flow/power/saif_activity.py $(POWER_OUT)/$(POWER_STAGE)/$*/activity.saif \
	  $(power_bench_top_$*)/dut $(MMC_CLK_PERIOD_PS) $(POWER_OUT)/$(POWER_STAGE)/$*/nets.txt
	POWER_ODB=$(call stage_results,$*)/$(power_odb_$(POWER_STAGE)) POWER_STAGE=$(POWER_STAGE) \
	  POWER_NETS=$(POWER_OUT)/$(POWER_STAGE)/$*/nets.txt \
	  POWER_SAIF=$(POWER_OUT)/$(POWER_STAGE)/$*/activity.saif POWER_SCOPE=$(power_bench_top_$*)/dut \
	  POWER_LIBS='$(KIT_LIBS_TC) $(call level_macro_libs,$*)' POWER_SDC=constraints/$*.flow.sdc \
	  PLATFORM_DIR=$(KIT_DIR) \
	  $(call layout_tcl,flow/power/estimate.tcl,$(POWER_OUT)/$(POWER_STAGE)/$*/power.log) \
	  || { tail -20 $(POWER_OUT)/$(POWER_STAGE)/$*/power.log; exit 1; }
	$(VERIFY_PYTHON) flow/power/estimate_summary.py $* $(POWER_STAGE) $(POWER_OUT)/$(POWER_STAGE)/$*/power.log
