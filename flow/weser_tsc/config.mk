# Weser-TSC top layout settings

export DESIGN_NAME = weser_tsc
export PLATFORM = asap7

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs from synthesis and from the hardened partition
TOP_NETLIST ?= $(TOP_ROOT)/build/weser_tsc/synth/weser_tsc.v
TOP_SDC ?= $(TOP_ROOT)/constraints/weser_tsc.sdc
TILE_ABSTRACT ?= $(TOP_ROOT)/build/seam_tile/abstract
TILE_LEF ?= $(TILE_ABSTRACT)/seam_tile.lef
TILE_LIB_SLOW ?= $(TILE_ABSTRACT)/seam_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_ABSTRACT)/seam_tile_fast.lib
TILE_GDS ?= $(TILE_ABSTRACT)/seam_tile.gds

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export SCAN_FREE = 1
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))

# Libraries: LVT with SLVT for repair, slow and fast corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# Floorplan
# The die is an L: a 660 x 440 um box less the serializer's corner east of
# x = 396 um and south of y = 264 um. The core keeps 1.08 um off every edge.
export DIE_AREA = 0 0 396 0 396 264 660 264 660 440 0 440
export CORE_AREA = 1.08 1.08 394.92 1.08 394.92 265.08 658.92 265.08 658.92 438.92 1.08 438.92
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_ROOT)/flow/common/tapcell.tcl

# Partitions
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export PLACE_DENSITY = 0.55

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repeatable runs
export SKIP_REPORT_METRICS = 1
