# corners
# The slices' views are written one corner a session, the reorder banks have a
# typical view only.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/dwe_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_VIEWS)/dwe_slice_FF.lib
export LEVEL_SDC      = $(PROJECT_DIR)/constraints/dwe_top_func.sdc

# clock tree
# The slices' Liberty views give their insertion delay, which the tree
# balances against the top's own flops. The hold margin is twice the
# slice's: with 10 ps the routed top still missed hold by 1.3 ps at FF (t20)
# and flat timing found 5.3 ps more on the top's scan paths (t19).
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/clock_tree_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_DIR)/flow/common/pin_edges.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/common/global_route_post.tcl
export HOLD_ROUND_MARGIN      = 15
export PRE_DETAIL_ROUTE_TCL    = $(LEVEL_DIR)/detail_route_pre.tcl

# finishing
# M8 and M9 have no resistance in the platform, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
export SKIP_REPORT_METRICS  = 1
export GDS_ALLOW_EMPTY      = fake.*
export ADDITIONAL_GDS       = $(SLICE_GDS)
