# Seam tile layout settings

export DESIGN_NAME = seam_tile
export DESIGN_NICKNAME = seam_tile
export PLATFORM = asap7

# Inputs from synthesis
export SYNTH_NETLIST_FILES = $(SEAM_TILE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/seam_tile.sdc
export SCAN_FREE = 1

# Libraries: LVT with SLVT for repair, slow and fast corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan. Of the outlines that hold this area, an aspect of 1.35 needs the
# least growth of the top's 3:2 box, which holds five tiles side by side.
export CORE_TARGET_UTILIZATION = 0.54
export CORE_ASPECT_TARGET = 1.35
export CORE_MARGIN_UM = 0.54
# Keep the metal-option ties, and the low sum's registers of bits 7:0, which
# A0 does not read and the floorplan would drop, so that the respin's rounding
# can take the low sum's zero flag from their D nets. The patterns also take
# bits 9:8, which A0 reads.
export KEEP_CELLS = *u_round_option.u_tie *.sum_low?0????$$_DFFE_PP_ *.sum_low?1????$$_DFFE_PP_
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/seam_tile/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/seam_tile/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
# A row between each profile memory and the bank below it. Abutted, the
# router can't reach the profile memory's lowest pin (rd_out[0], 48 nm above
# its edge) without an M4 spacing fault against the bank.
export MACRO_STACK_GAP_UM = 0.27
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn_partition.tcl

# Routing layers, the clock's on the estimate's layer and the one above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CLOCK_ROUTING_LAYERS = M5-M6
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/seam_tile/routing_layers.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/first_placement.tcl
export SCAN_CHAINS = 8
export SPARE_PITCH_UM = 20
export SPARE_FOCUS = *u_final_adder/* u_seam_tracker.*

# Detailed placement
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/seam_tile/release_strips.tcl

# Wire estimates, with the clock on M5
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/wire_rc.tcl

# Clock tree. The memories are taken off the clock for the tree, and each gets
# a buffer of its own afterwards, fed two stages above the nearest leaf buffer
# so that it is clocked one stage ahead of its registers. The constraints are
# read again after the tree, so that the port budgets count from its mean arrival.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/detach_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_tree.tcl
export TIMING_SDC = $(PROJECT_ROOT)/constraints/seam_tile.sdc
export MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export MACRO_CLOCK_AHEAD = 2

# Repair at both corners. Hold keeps 10 ps in hand, because hold in the
# partition reads up to 6 ps worse in the top's flat timing.
export HOLD_SLACK_MARGIN = 10

# Repeatable runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
