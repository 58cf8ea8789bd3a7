# ============================================================================
# config.mk : top-level layout settings
# ============================================================================

export DESIGN_NAME     = mmc_top
export DESIGN_NICKNAME = mmc_top
export PLATFORM        = asap7

include $(PROJECT_DIR)/flow/common.mk

# ============================================================================
# Design
# ============================================================================

# The partitions come in as their placed views, and as their routed views
# from the clock tree on (PARTITION_VIEWS = views)
PARTITION_VIEWS       ?= abstract
PARTITION_BUILD        = $(abspath $(LEVEL_BUILD)/..)
export SDC_FILE        = $(PROJECT_DIR)/constraints/mmc_top.flow.sdc
export ADDITIONAL_LEFS = $(PARTITION_BUILD)/mmc_chan/$(PARTITION_VIEWS)/mmc_chan.lef \
                         $(PARTITION_BUILD)/mmc_sched/$(PARTITION_VIEWS)/mmc_sched.lef
export ADDITIONAL_LIBS = $(PARTITION_BUILD)/mmc_chan/$(PARTITION_VIEWS)/mmc_chan_WC.lib \
                         $(PARTITION_BUILD)/mmc_sched/$(PARTITION_VIEWS)/mmc_sched_WC.lib
export ADDITIONAL_LIBS_BC = $(PARTITION_BUILD)/mmc_chan/$(PARTITION_VIEWS)/mmc_chan_BC.lib \
                            $(PARTITION_BUILD)/mmc_sched/$(PARTITION_VIEWS)/mmc_sched_BC.lib
export ADDITIONAL_GDS  = $(PARTITION_BUILD)/mmc_chan/eco/6_final.gds \
                         $(PARTITION_BUILD)/mmc_sched/eco/6_final.gds

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY   = 0.30

# ============================================================================
# Routing layers
# ============================================================================

# Signals up to M7, over the partitions; M8 and M9 carry the supply
export MAX_ROUTING_LAYER = M7
