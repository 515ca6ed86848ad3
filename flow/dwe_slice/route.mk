# corners
# The memories have a typical view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LEVEL_SDC      = $(PROJECT_DIR)/constraints/dwe_slice_func.sdc

# clock tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/clock_tree_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/common/global_route_post.tcl

# finishing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/pin_edges.tcl
