LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME     = dwe_slice
export DESIGN_NICKNAME = dwe_slice
export PLATFORM        = asap7

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT_DIR)/constraints/dwe_slice_func.sdc
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export SLICE_WIDTH  ?= 297.0
export SLICE_HEIGHT ?= 137.43
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(SLICE_WIDTH) - 1.08" | bc) $(shell echo "$(SLICE_HEIGHT) - 1.08" | bc)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_post.tcl
include $(LEVEL_DIR)/../supply.mk

# pins
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0:8

# clock tree, routing and finishing, read from the clock tree on
ifdef ROUTE_STAGES
include $(LEVEL_DIR)/route.mk
endif
