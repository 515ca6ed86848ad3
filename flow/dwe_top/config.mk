LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/dwe_slice/views

export DESIGN_NAME     = dwe_top
export DESIGN_NICKNAME = dwe_top
export PLATFORM        = asap7

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT_DIR)/constraints/dwe_top_func.sdc
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

# reorder banks and the hardened slice, placed four times
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/dwe_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_VIEWS)/dwe_slice_$(SLICE_VIEW_CORNER).lib
SLICE_VIEW_CORNER = $(if $(filter BC,$(CORNER)),FF,$(if $(filter TC,$(CORNER)),TT,SS))
export GDS_ALLOW_EMPTY = fake.* dwe_slice

# floorplan
export TOP_WIDTH  ?= 610.2
export TOP_HEIGHT ?= 406.89
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 2.16 2.16 $(shell echo "$(TOP_WIDTH) - 2.16" | bc) $(shell echo "$(TOP_HEIGHT) - 2.16" | bc)
export SOUTH_STRIP     = 20.52
include $(LEVEL_DIR)/../supply.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
# Sign-off's derates and extraction put 98 scan enable pins of t22 up to 5%
# over the slew limit that repair had met, so repair keeps a margin.
export SLEW_MARGIN   = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:32:4 fab_clk:36:2
export SCAN_SKIP   = _sync\.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL        = $(LEVEL_DIR)/crossing_nets.tcl

# clock tree, routing and finishing, read from the clock tree on
ifdef ROUTE_STAGES
include $(LEVEL_DIR)/route.mk
endif
