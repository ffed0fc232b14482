# Weser-TSC top layout settings

export DESIGN_NAME = weser_tsc
export PLATFORM = asap7

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs from synthesis and from the hardened partition
TOP_NETLIST ?= $(TOP_ROOT)/build/weser_tsc/synth/weser_tsc.v
TOP_SDC ?= $(TOP_ROOT)/constraints/weser_tsc.sdc
TILE_ABSTRACT ?= $(TOP_ROOT)/build/seam_tile/views
TILE_LEF ?= $(TILE_ABSTRACT)/seam_tile.lef
TILE_LIB_SLOW ?= $(TILE_ABSTRACT)/seam_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_ABSTRACT)/seam_tile_fast.lib
TILE_GDS ?= $(TOP_ROOT)/build/seam_tile/final/seam_tile.gds

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export SCAN_FREE = 1
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT with SLVT for repair, slow and fast corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# Floorplan. The L is sized from the partition's outline in the first hook,
# and its core keeps 1.08 um off every edge.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_ROOT)/flow/common/tapcell.tcl

# Scan flops in place of plain ones, but for the synchronizer stages
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *.stage_0* *.stage_1*

# Partitions
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placement_repair.tcl
export PLACE_DENSITY = 0.55
# The spread check wants a cluster within one 40.8 um square of every square
# with logic, which a 44 um pitch still gives. A 40 um pitch took 3.03% of
# the cell area, over the 3% limit.
export SPARE_PITCH_UM = 44
export SPARE_FOCUS = u_sequencer.* u_registers.*

# Wire estimates, with the clock on M5
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/wire_rc.tcl

# Clock tree. The first hook lays a trunk from each clock port to taps at
# the partitions' clock pins and at the top's registers and clock gates, and
# leaves the tree builder the nets below the taps. The second delays the
# early taps until every tap reaches its registers, or the partition's
# registers through the mean insertion written beside its view, within a
# stage of the others.
# Repair runs in the hook, with scan held off for setup, because scan_en
# reaches the partitions' own scan enable trees with no path that repair
# could mend.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CLOCK_TRUNK_PORTS = clk reg_clk
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_FANOUT = 6
export CLOCK_REPEATER_UM = 150
export CLOCK_TAP_CELL_UM = 80
export CLOCK_GATE_SPAN_UM = 50
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Balance a weighted sum of both corners' arrivals, because the partitions'
# trees and the top's delay chains scale differently between them: balanced
# at the slow corner alone, the upper merge's output registers were clocked
# 74 ps ahead of the partition register that the output ports' reference
# takes at the fast corner, in flat timing. With equal weights the top's
# registers lay 52.2 ps apart on a path at the slow corner and 40.1 ps at the
# fast one, so the fast corner counts half. A delay stage is a BUFx4, about
# 25 ps at the slow corner and 15 ps at the fast one.
export CLOCK_BALANCE_CORNERS = slow fast
export CLOCK_BALANCE_VIEWS = $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
export CLOCK_BALANCE_WEIGHTS = 1 0.5
export CLOCK_DELAY_STAGE_PS = 32
export CLOCK_DELAY_STAGE_SLOW_PS = 25
export CLOCK_BALANCE_ROUNDS = 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_tree.tcl
export TIMING_SDC = $(TOP_SDC)

# Hold margin of the repairs on estimated wires, after the tree and on the
# global routes. It lies just under zero because any margin from zero up
# also pads every end that already meets hold by a few ps, about 2,600 ends
# and 3,500 buffers at global route. The ECO on the extracted wires keeps
# its margin.
export HOLD_SLACK_MARGIN = -1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route, with repair in the hook for the reason above
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl

# Timing ECO after detailed routing, in both modes. It pads only the ends
# that miss its hold margin, so the margin has to cover sign-off's own
# extraction, which puts about 10% more coupling on the trunk and timed a
# west to east shift path 18 ps worse than the flow's extraction. Setup keeps
# 5 ps, because the flow's extraction read an input path of the upper merge
# 3 ps better than sign-off's.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_eco.tcl
export ECO_HOLD_MARGIN = 15
export ECO_SETUP_MARGIN = 5

# Last pass of the ECO, on parasitics from OpenROAD's extraction, which
# matched sign-off's where the router's own read the trunk lighter. Port
# register branches are kept within the window of their clock's mean at the
# slow corner, 10 ps inside the sign-off bound. Hold ends under the margin
# at the fast corner get one buffer each where setup can take it. Ends on
# paths from input ports get 8 ps, since their reference register differs
# from sign-off's, which timed tile6_tdata[27] at +0.2 ps where this pass
# had it over 3 ps.
export CLOCK_PORT_WINDOW_PS = 40
export HOLD_PAD_MARGIN = 3
export HOLD_PAD_PORT_MARGIN = 8
# Paths to output ports get 40 ps. This pass read upper_tdata[93] at over
# 30 ps, the top alone at +9.2 ps and flat timing at -3.5 ps. This pass takes
# one reference register over both corners, which comes early at the fast
# one, and flat timing's lies in a partition, 12.5 ps after the top's
# registers' mean at the fast corner.
export HOLD_PAD_OUTPUT_MARGIN = 40
export HOLD_PAD_CELL = BUFx2_ASAP7_75t_L
export HOLD_PAD_SETUP_PS = 60
export FINAL_TIMING_ROUNDS = 3

# Repeatable runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
