# ============================================================================
# common.mk : layout settings shared by all levels
# ============================================================================

# Included by each level's config.mk, which the flow reads with PROJECT_DIR
# and LEVEL_BUILD set on its command line.

export VERILOG_FILES   = $(LEVEL_BUILD)/synth/synth.v
export ASAP7_USE_VT    = LVT RVT

# Slow corner for setup, fast for hold; the macros' single view joins both
export CORNER          = WC
export CORNERS         = WC BC
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS_BC)

# ============================================================================
# Floorplan
# ============================================================================

include $(LEVEL_BUILD)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/hooks/dont_use.tcl
export FLOORPLAN_TCL       = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/hooks/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/hooks/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/hooks/pdn.tcl
export REMOVE_ABC_BUFFERS  = 0

# ============================================================================
# Scan
# ============================================================================

# Flip-flops named stage1 are the first stages of data synchronizers
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/post_global_place.tcl
export SCAN_EXCLUDE_REGEX    = \.stage1(\[|\$$|$$)
export SCAN_MAX_LENGTH       = 400
export SCAN_LIMIT_LENGTH     = 450
export SCAN_OUT_GATE         = AND2x2_ASAP7_75t_L
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/hooks/port_buffers.tcl
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/hooks/dont_use.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/hooks/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================

# One BUFx12 tree of LVT cells per clock, padded at its root up to the
# level's latency target (CLOCK_TARGET_PS, set by flow.mk). The padding takes
# RVT or LVT sizes, for steps finer than one buffer (RVT alone left a
# partition clock pin 10 ps over its target), and the trim after routing
# swaps any trunk or padding buffer to its other flavour.
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -max_skew 30
export CLOCK_PAD_CELLS        = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                                BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/hooks/cts_setup.tcl

# Hold is repaired at the fast corner with margin for flat timing, which read
# hold inside a block a few ps worse than the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/hooks/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================

export SKIP_REPORT_METRICS    = 1
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/hooks/dont_use.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Filler cells only: the platform has no metal fill rules
export USE_FILL               = 0
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/hooks/final_rc.tcl

# ============================================================================
# Routing layers
# ============================================================================

export MIN_ROUTING_LAYER = M2
