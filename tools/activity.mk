# ============================================================================
# activity.mk : switching activity of a netlist simulation (Poppy)
# ============================================================================

# $(call simulate_activity,FILELIST,TOP,LOG,SAIF,SCOPE): netlist from X with
# the kit's cells, and the SAIF of the instance SCOPE over the whole run
simulate_activity = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) -nospecify \
  --activity $(4) --activity-scope $(5) > $(3) 2>&1
