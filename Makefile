# Weser-TSC build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT_ROOT)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PROJECT_ROOT PLATFORM_DIR

include $(PROJECT_ROOT)/tools/tools.mk

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/$(1).json"))["files"]))')
SEAM_TILE_FILES ?= $(call design_files,seam_tile)
WESER_TSC_FILES ?= $(call design_files,weser_tsc)

.PHONY: all ci function-seam_tile function-weser_tsc synth-seam_tile place-seam_tile check-seam_tile equiv-seam_tile early-seam_tile image-seam_tile \
  synth-weser_tsc early-weser_tsc place-weser_tsc check-weser_tsc early-weser_tsc-placed image-weser_tsc FORCE

all: ci

ci: function-seam_tile function-weser_tsc place-seam_tile check-seam_tile equiv-seam_tile early-seam_tile \
  synth-weser_tsc early-weser_tsc

# Lock, design, testbench, mutants and coverage of each level, each in a folder of its own
SIGNOFF_CORES ?= 7

function-seam_tile function-weser_tsc: function-%: FORCE
	@echo "sign-off: $* lock, design, bench, mutants and coverage"
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$*.function -j $(SIGNOFF_CORES)

# Renew a stamp only when the content of its inputs or the given settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# Seam tile synthesis
TILE := $(BUILD)/seam_tile
TILE_NETLIST := $(TILE)/synth/seam_tile.v
TILE_SDC := $(PROJECT_ROOT)/constraints/seam_tile.sdc
SEAM_TILE_KEEP_MODULES := gap_final_adder
SEAM_TILE_KEEP_NETS := *fraction* *integer_carry* *update_enable_horizontal *update_enable_vertical \
  *full_scale_horizontal *full_scale_vertical *step_horizontal *step_vertical \
  *band_first_horizontal *band_first_vertical

synth-seam_tile: $(TILE_NETLIST)

$(TILE)/synth.stamp: FORCE
	$(call stamp,$(SEAM_TILE_FILES) $(SYNTH_SCRIPT) $(TILE_SDC) tools/tools.mk,$(SEAM_TILE_KEEP_MODULES) $(SEAM_TILE_KEEP_NETS))

$(TILE_NETLIST): export SYNTH_KEEP_MODULES = $(SEAM_TILE_KEEP_MODULES)
$(TILE_NETLIST): export SYNTH_KEEP_NETS = $(SEAM_TILE_KEEP_NETS)
$(TILE_NETLIST): $(TILE)/synth.stamp
	@echo "synthesis: seam_tile"
	$(call synthesize,seam_tile,$(TILE)/synth,$(TILE_SDC),$(SEAM_TILE_FILES))

# Seam tile layout through global placement
TILE_FLOW := $(TILE)/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/seam_tile/base
TILE_PLACED := $(TILE)/place/placed.def
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQN* DFFHQx4* DFFL* DFFASR* DHL* DLL*
# The stock flow's own stages are not safe to run in parallel, so its make runs one job at a time
ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/seam_tile/config.mk WORK_HOME=$(TILE_FLOW) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SEAM_TILE_NETLIST=$(TILE_NETLIST) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

place-seam_tile: $(TILE_PLACED)

# The A0 layout's own scripts, without the respin's ECO
TILE_FLOW_FILES = $(filter-out flow/seam_tile/eco_a1.tcl,$(wildcard flow/seam_tile/* flow/common/*))

$(TILE)/place.stamp: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW_FILES) scripts/check_placed.tcl scripts/kit_libs.tcl,$(LAYOUT_DONT_USE))

$(TILE_PLACED): $(TILE)/place.stamp
	@echo "layout: seam_tile through global placement"
	rm -rf $(TILE_FLOW) $(TILE)/place
	mkdir -p $(TILE_FLOW) $(TILE)/place
	$(ORFS) $(TILE_RESULTS)/3_3_place_gp.odb
	PLACED_DB=$(TILE_RESULTS)/3_3_place_gp.odb PLACED_DIR=$(TILE)/place SDC_FILE=$(TILE_SDC) \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/check_placed.tcl,$(TILE)/place/check.log)
	grep -h "^FAIL\|^worst slack\|^tns\|^cells\|^placed design" $(TILE)/place/check.log

# Seam tile floorplan and scan check
check-seam_tile: $(TILE)/check/passed

$(TILE)/check.stamp: $(TILE_PLACED) FORCE
	$(call stamp,$(TILE_PLACED) scripts/check_floorplan.tcl flow/seam_tile/config.mk,)

$(TILE)/check/passed: $(TILE)/check.stamp
	@echo "check: seam_tile floorplan and scan chains"
	mkdir -p $(@D)
	PLACED_DEF=$(TILE_PLACED) FLOW_CONFIG=$(PROJECT_ROOT)/flow/seam_tile/config.mk \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(TILE)/check/floorplan.log)
	grep -h "^ok:\|^FAIL:" $(TILE)/check/floorplan.log
	touch $@

# Seam tile equivalence of the placed netlist
TILE_EQUIV = $(realpath $(BUILD))/seam_tile/equiv

equiv-seam_tile: $(TILE)/equiv.passed

$(TILE)/equiv.stamp: $(TILE_PLACED) FORCE
	$(call stamp,$(TILE)/place/placed.v $(SEAM_TILE_FILES) $(EQUIV_TEMPLATE) tools/tools.mk scripts/drop_port.py,)

$(TILE)/equiv.passed: $(TILE)/equiv.stamp
	@echo "equivalence: placed seam_tile against the RTL"
	$(call equivalence,seam_tile,$(TILE_EQUIV),$(TILE)/place/placed.v,$(TILE)/synth/stages,$(SEAM_TILE_FILES))
	touch $@

# Seam tile layout from the placement to the routed database, a folder a stage
.PHONY: route-seam_tile views-seam_tile

TILE_FINAL := $(TILE)/final

# The partition's registers are held to 30 ps of skew on a path. The tree is
# built to 25 ps and its clock routed on the estimate's layers, because
# routing on any layer added up to 15 ps to a built tree's skew.
TILE_CLOCK_SKEW_LIMIT_PS := 30
TILE_TREE_SKEW_PS := 25
ROUTE_ORFS = $(ORFS) CTS_ARGS="$(call layout_tree_args,$(TILE_TREE_SKEW_PS))"

# Start detailed routing only from global routes that nearly meet timing (ps)
GLOBAL_ROUTE_LEAST_SETUP := -10
GLOBAL_ROUTE_LEAST_HOLD := -2

# Report a stage at both corners: $(1) stage, $(2) database, $(3) SDC, $(4) wires, $(5) least slacks
define stage_report
	STAGE_NAME=$(1) STAGE_DIR=$(TILE)/$(1) STAGE_DB=$(TILE_RESULTS)/$(2) STAGE_SDC=$(TILE_RESULTS)/$(3) STAGE_WIRES=$(4) STAGE_LEAST_SLACK="$(5)" \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/report_stage.tcl,$(TILE)/$(1)/report.log)
	grep -h "^Design area\|^slow \|^fast \|^FAIL" $(TILE)/$(1)/report.log
endef

route-seam_tile: $(TILE_FINAL)/seam_tile.def $(TILE_FINAL)/routed.png

$(TILE)/route.stamp: $(TILE_PLACED) FORCE
	$(call stamp,$(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) $(TILE_FLOW_FILES) scripts/report_stage.tcl scripts/kit_libs.tcl tools/tools.mk,$(TILE_TREE_SKEW_PS) $(GLOBAL_ROUTE_LEAST_SETUP) $(GLOBAL_ROUTE_LEAST_HOLD))

$(TILE)/detail/report.log: $(TILE)/route.stamp
	@echo "layout: seam_tile repair and detailed placement"
	rm -rf $(TILE)/detail $(TILE)/cts $(TILE)/groute $(TILE)/route $(TILE_FINAL)
	mkdir -p $(@D)
	$(ROUTE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_report,detail,3_place.odb,3_place.sdc,placement)

$(TILE)/cts/report.log: $(TILE)/detail/report.log
	@echo "layout: seam_tile clock tree and repair"
	mkdir -p $(@D)
	$(ROUTE_ORFS) do-4_1_cts do-4_cts
	$(call stage_report,cts,4_cts.odb,4_cts.sdc,placement)

$(TILE)/groute/report.log: $(TILE)/cts/report.log
	@echo "layout: seam_tile global route"
	mkdir -p $(@D)
	$(ROUTE_ORFS) do-5_1_grt
	$(call stage_report,groute,5_1_grt.odb,5_1_grt.sdc,global,$(GLOBAL_ROUTE_LEAST_SETUP) $(GLOBAL_ROUTE_LEAST_HOLD))

$(TILE)/route/report.log: $(TILE)/groute/report.log
	@echo "layout: seam_tile detailed route and fill"
	mkdir -p $(@D)
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_report,route,5_route.odb,5_route.sdc,extracted)

$(TILE_FINAL)/seam_tile.def: $(TILE)/route/report.log
	@echo "layout: seam_tile final database, DEF, GDS and netlist"
	mkdir -p $(@D)
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(ROUTE_ORFS) elapsed | tee $(@D)/elapsed.txt
	cp $(TILE_RESULTS)/6_final.odb $(@D)/seam_tile.odb
	cp $(TILE_RESULTS)/6_final.gds $(@D)/seam_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(@D)/seam_tile.v
	cp $(TILE_RESULTS)/6_final.sdc $(@D)/seam_tile.sdc
	cp $(TILE_RESULTS)/6_final.def $@

# Routed partition views, one corner a session
TILE_ROUTED_VIEWS := $(TILE)/views

TILE_ROUTED_LIBS := $(foreach corner,slow fast typical,$(TILE_ROUTED_VIEWS)/seam_tile_$(corner).lib)

views-seam_tile: $(TILE_ROUTED_VIEWS)/seam_tile.lef $(TILE_ROUTED_LIBS)

# The top's M7 straps (flow/weser_tsc/pdn.tcl), on which the partition's
# supply pins are cut into pieces
TOP_STRAP_PITCH_UM := 10.8
TOP_STRAP_WIDTH_UM := 0.544

# Views of a routed partition: $(1) its build folder, $(2) its final folder,
# $(3) its name in the log. A0 and A1 share the rule, so that both cut their
# supply pins for the top's straps.
define partition_views
$(1)/views.stamp: $(2)/seam_tile.def FORCE
	$$(call stamp,$(2)/seam_tile.odb $$(TILE_SDC) scripts/write_abstract.tcl scripts/kit_libs.tcl flow/weser_tsc/outline.tcl,$$(TOP_STRAP_PITCH_UM) $$(TOP_STRAP_WIDTH_UM))

$(1)/views/seam_tile.sdc: $(1)/views.stamp
	mkdir -p $$(@D)
	grep -v "^set_driving_cell" $$(TILE_SDC) > $$@

$(1)/views/seam_tile_%.lib: $(1)/views/seam_tile.sdc
	@echo "layout: routed $(3) views at the $$* corner"
	CORNER_NAME=$$* PLACED_DB=$(2)/seam_tile.odb ROUTED=1 SDC_FILE=$$< ABSTRACT_DIR=$$(@D) \
	  TOP_STRAP_PITCH_UM=$$(TOP_STRAP_PITCH_UM) TOP_STRAP_WIDTH_UM=$$(TOP_STRAP_WIDTH_UM) \
	  $$(call layout_script,$$(PROJECT_ROOT)/scripts/write_abstract.tcl,$$(@D)/$$*.log)

$(1)/views/seam_tile.lef: $(1)/views/seam_tile_slow.lib
	@test -f $$@ || (echo "the slow corner's session wrote no $$@"; exit 1)
endef

$(eval $(call partition_views,$(TILE),$(TILE_FINAL),seam_tile))

# Picture of the routed partition
$(TILE_FINAL)/routed.png: $(TILE_FINAL)/seam_tile.def $(PROJECT_ROOT)/scripts/routed_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@ \
	  openroad -exit -no_splash $(PROJECT_ROOT)/scripts/routed_image.tcl > $(@D)/image.log 2>&1

# Respin A1: the A1 patches on a copy of rtl, tb and model, so that the checkout
# stays A0, and the metal-only ECO on the routed A0 partition
.PHONY: sources-seam_tile_a1 synth-seam_tile_a1 eco-seam_tile views-seam_tile_a1 equiv-seam_tile_a1 signoff-seam_tile_a1

A1 := $(BUILD)/seam_tile_a1
A1_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
SEAM_TILE_A1_FILES = $(patsubst rtl/%,$(A1)/rtl/%,$(SEAM_TILE_FILES))
ECO_THREADS ?= 3

sources-seam_tile_a1: $(A1)/rtl/seam_tile.sv

$(A1)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv model/*.sv) $(A1_PATCHES),)

$(A1)/rtl/seam_tile.sv: $(A1)/sources.stamp
	@echo "respin A1: copy of rtl, tb and model with $(notdir $(A1_PATCHES))"
	rm -rf $(A1)/rtl $(A1)/tb $(A1)/model
	cp -r rtl tb model $(A1)/
	for patch in $(A1_PATCHES); do patch -p1 -s -d $(A1) < $$patch || exit 1; done
	touch $@

# Synthesis of the A1 RTL, for the sign-off's synth netlist and the proof's hints
A1_NETLIST := $(A1)/synth/seam_tile.v

synth-seam_tile_a1: $(A1_NETLIST)

$(A1)/synth.stamp: $(A1)/rtl/seam_tile.sv FORCE
	$(call stamp,$(SEAM_TILE_A1_FILES) $(SYNTH_SCRIPT) $(TILE_SDC) tools/tools.mk,)

$(A1_NETLIST): $(A1)/synth.stamp
	@echo "synthesis: seam_tile A1"
	$(call synthesize,seam_tile,$(A1)/synth,$(TILE_SDC),$(SEAM_TILE_A1_FILES))

# ECO on the routed A0 database, then the stock final report and GDS of its
# own flow variant. A1 must meet setup and hold at both corners.
A1_FLOW := $(A1)/flow
A1_RESULTS := $(A1_FLOW)/results/asap7/seam_tile/a1
A1_FINAL := $(A1)/final
A1_ORFS = $(MAKE) -j1 --no-print-directory -C $(A1_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/seam_tile/config.mk WORK_HOME=$(A1_FLOW) FLOW_VARIANT=a1 NUM_CORES=$(ECO_THREADS) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SEAM_TILE_NETLIST=$(TILE_NETLIST) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

eco-seam_tile: $(A1_FINAL)/seam_tile.def

$(A1)/eco.stamp: $(TILE_FINAL)/seam_tile.def FORCE
	$(call stamp,$(TILE_FINAL)/seam_tile.odb $(TILE_FINAL)/seam_tile.sdc flow/seam_tile/eco_a1.tcl flow/seam_tile/config.mk scripts/report_stage.tcl scripts/kit_libs.tcl,)

$(A1_FINAL)/seam_tile.def: $(A1)/eco.stamp
	@echo "layout: seam_tile A1 from spare cells on the routed A0 database"
	rm -rf $(A1_FLOW) $(A1)/eco $(A1)/route $(A1_FINAL)
	mkdir -p $(A1_RESULTS) $(A1)/eco $(A1)/route $(A1_FINAL)
	A0_DB=$(TILE_FINAL)/seam_tile.odb ECO_DB=$(A1_RESULTS)/6_1_fill.odb ECO_DIR=$(A1)/eco ECO_THREADS=$(ECO_THREADS) \
	  $(call layout_script,$(PROJECT_ROOT)/flow/seam_tile/eco_a1.tcl,$(A1)/eco/eco.log)
	grep -h "^eco: \(lane\|rounding\|tracker\|spares\)" $(A1)/eco/eco.log
	cp $(TILE_FINAL)/seam_tile.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(TILE_FINAL)/seam_tile.sdc $(A1_RESULTS)/6_final.sdc
	$(A1_ORFS) do-6_report do-gds
	STAGE_NAME=route STAGE_DIR=$(A1)/route STAGE_DB=$(A1_RESULTS)/6_final.odb STAGE_SDC=$(A1_RESULTS)/6_final.sdc STAGE_WIRES=extracted STAGE_LEAST_SLACK="0 0" \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/report_stage.tcl,$(A1)/route/report.log)
	grep -h "^Design area\|^slow \|^fast \|^FAIL" $(A1)/route/report.log
	cp $(A1_RESULTS)/6_final.odb $(@D)/seam_tile.odb
	cp $(A1_RESULTS)/6_final.gds $(@D)/seam_tile.gds
	cp $(A1_RESULTS)/6_final.v $(@D)/seam_tile.v
	cp $(A1_RESULTS)/6_final.sdc $(@D)/seam_tile.sdc
	cp $(A1_RESULTS)/6_final.def $@

# Routed A1 views, one corner a session
A1_VIEWS := $(A1)/views
A1_VIEW_LIBS := $(foreach corner,slow fast typical,$(A1_VIEWS)/seam_tile_$(corner).lib)

views-seam_tile_a1: $(A1_VIEWS)/seam_tile.lef $(A1_VIEW_LIBS)

$(eval $(call partition_views,$(A1),$(A1_FINAL),seam_tile A1))

# Equivalence of the A1 netlist with the patched RTL. The hints pair the new
# registers with the spare flops that the ECO log names.
A1_EQUIV = $(realpath $(BUILD))/seam_tile_a1/equiv
A1_SPARE_REGISTERS := $(PROJECT_ROOT)/flow/seam_tile/eco_a1_registers.tsv

equiv-seam_tile_a1: $(A1)/equiv.passed

$(A1)/equiv.passed: $(A1_FINAL)/seam_tile.def $(A1_NETLIST) $(A1_SPARE_REGISTERS)
	@echo "equivalence: seam_tile A1 netlist against the patched RTL"
	rm -f $@
	$(call equivalence,seam_tile,$(A1_EQUIV),$(A1_FINAL)/seam_tile.v,$(A1)/synth/stages,$(SEAM_TILE_A1_FILES),$(A1)/eco/eco.log $(A1_SPARE_REGISTERS))
	touch $@

signoff-seam_tile_a1: eco-seam_tile views-seam_tile_a1 synth-seam_tile_a1
	@echo "sign-off: seam_tile A1, every check"
	signoff run signoff/seam_tile_a1.toml --out $(BUILD)/signoff/seam_tile_a1 -j $(SIGNOFF_CORES)

# Top synthesis with the partitions as black boxes
TOP := $(BUILD)/weser_tsc
TOP_NETLIST := $(TOP)/synth/weser_tsc.v
TOP_SDC := $(PROJECT_ROOT)/constraints/weser_tsc.sdc

synth-weser_tsc: $(TOP_NETLIST)

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(WESER_TSC_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) tools/tools.mk,seam_tile)

$(TOP_NETLIST): export SYNTH_BLACKBOXES = seam_tile
$(TOP_NETLIST): $(TOP)/synth.stamp
	@echo "synthesis: weser_tsc with seam_tile boxed"
	$(call synthesize,weser_tsc,$(TOP)/synth,$(TOP_SDC),$(WESER_TSC_FILES))

# Top layout through global placement on the routed partition's views
TOP_FLOW := $(TOP)/flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/weser_tsc/base
TOP_PLACED := $(TOP)/place/placed.def
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(TOP_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/weser_tsc/config.mk WORK_HOME=$(TOP_FLOW) \
  OPENROAD_EXE=$(LAYOUT_TOOL) TOP_NETLIST=$(TOP_NETLIST) TILE_ABSTRACT=$(TILE_ROUTED_VIEWS) TILE_GDS=$(TILE_FINAL)/seam_tile.gds DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

place-weser_tsc: $(TOP_PLACED)

$(TOP)/place.stamp: $(TOP_NETLIST) views-seam_tile FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TILE_ROUTED_VIEWS)/seam_tile.lef $(TILE_ROUTED_LIBS) $(TILE_FINAL)/seam_tile.gds $(wildcard flow/weser_tsc/* flow/common/*) scripts/check_placed.tcl scripts/check_top_placed.tcl scripts/kit_libs.tcl,$(LAYOUT_DONT_USE))

$(TOP_PLACED): $(TOP)/place.stamp
	@echo "layout: weser_tsc through global placement"
	rm -rf $(TOP_FLOW) $(TOP)/place
	mkdir -p $(TOP_FLOW) $(TOP)/place
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	TILE_LIB=$(TILE_ROUTED_VIEWS)/seam_tile_slow.lib PLACED_DB=$(TOP_RESULTS)/3_3_place_gp.odb PLACED_DIR=$(TOP)/place SDC_FILE=$(TOP_SDC) \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/check_top_placed.tcl,$(TOP)/place/check.log)
	grep -h "^FAIL\|^worst slack\|^tns\|^cells\|^placed design\|^functional" $(TOP)/place/check.log

# Top outline, slots, pins and link stages
check-weser_tsc: $(TOP)/check/passed

$(TOP)/check.stamp: $(TOP_PLACED) FORCE
	$(call stamp,$(TOP_PLACED) $(TILE_ROUTED_VIEWS)/seam_tile.lef scripts/check_top_outline.sh scripts/check_top_outline.tcl flow/weser_tsc/outline.tcl flow/weser_tsc/links.tcl,)

$(TOP)/check/passed: $(TOP)/check.stamp
	@echo "check: weser_tsc outline"
	mkdir -p $(@D)
	sh scripts/check_top_outline.sh $(TOP_PLACED) $(TILE_ROUTED_VIEWS)/seam_tile.lef > $(TOP)/check/outline.log 2>&1 || (grep "^FAIL" $(TOP)/check/outline.log; tail -3 $(TOP)/check/outline.log; exit 1)
	grep -h "^FAIL\| passed, " $(TOP)/check/outline.log
	touch $@

# Top layout from the placement to the routed database, a folder a stage
.PHONY: route-weser_tsc views-weser_tsc

TOP_FINAL := $(TOP)/final
# The top's leaves below each tap get 20 ps of the 50 ps that its registers on
# a path may differ, and the balance's stages and the trunk the rest
TOP_TREE_SKEW_PS := 20
TOP_ROUTE_ORFS = $(TOP_ORFS) CTS_ARGS="$(call layout_tree_args,$(TOP_TREE_SKEW_PS))"

# Report a top stage at both corners: $(1) stage, $(2) database, $(3) SDC, $(4) wires, $(5) least slacks
define top_stage_report
	STAGE_NAME=$(1) STAGE_DIR=$(TOP)/$(1) STAGE_DB=$(TOP_RESULTS)/$(2) STAGE_SDC=$(TOP_RESULTS)/$(3) STAGE_WIRES=$(4) STAGE_LEAST_SLACK="$(5)" \
	  TILE_VIEWS=$(TILE_ROUTED_VIEWS) STAGE_SCAN_HELD=1 $(call layout_script,$(PROJECT_ROOT)/scripts/report_stage.tcl,$(TOP)/$(1)/report.log)
	grep -h "^Design area\|^slow \|^fast \|^FAIL" $(TOP)/$(1)/report.log
endef

route-weser_tsc: $(TOP_FINAL)/weser_tsc.def

$(TOP)/route.stamp: $(TOP_PLACED) FORCE
	$(call stamp,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SDC) $(wildcard flow/weser_tsc/* flow/common/* tools/hooks/*) scripts/report_stage.tcl scripts/kit_libs.tcl tools/tools.mk,$(TOP_TREE_SKEW_PS) $(GLOBAL_ROUTE_LEAST_SETUP) $(GLOBAL_ROUTE_LEAST_HOLD))

$(TOP)/detail/report.log: $(TOP)/route.stamp
	@echo "layout: weser_tsc repair and detailed placement"
	rm -rf $(TOP)/detail $(TOP)/cts $(TOP)/groute $(TOP)/route $(TOP_FINAL)
	mkdir -p $(@D)
	$(TOP_ROUTE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call top_stage_report,detail,3_place.odb,3_place.sdc,placement)

$(TOP)/cts/report.log: $(TOP)/detail/report.log
	@echo "layout: weser_tsc clock trees and repair"
	mkdir -p $(@D)
	$(TOP_ROUTE_ORFS) do-4_1_cts do-4_cts
	$(call top_stage_report,cts,4_cts.odb,4_cts.sdc,placement)

$(TOP)/groute/report.log: $(TOP)/cts/report.log
	@echo "layout: weser_tsc global route"
	mkdir -p $(@D)
	$(TOP_ROUTE_ORFS) do-5_1_grt
	$(call top_stage_report,groute,5_1_grt.odb,5_1_grt.sdc,global,$(GLOBAL_ROUTE_LEAST_SETUP) $(GLOBAL_ROUTE_LEAST_HOLD))

$(TOP)/route/report.log: $(TOP)/groute/report.log
	@echo "layout: weser_tsc detailed route and fill"
	mkdir -p $(@D)
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_stage_report,route,5_route.odb,5_route.sdc,extracted)

$(TOP_FINAL)/weser_tsc.def: $(TOP)/route/report.log
	@echo "layout: weser_tsc final database, DEF, merged GDS and netlist"
	mkdir -p $(@D)
	$(TOP_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(TOP_ROUTE_ORFS) elapsed | tee $(@D)/elapsed.txt
	cp $(TOP_RESULTS)/6_final.odb $(@D)/weser_tsc.odb
	cp $(TOP_RESULTS)/6_final.gds $(@D)/weser_tsc.gds
	cp $(TOP_RESULTS)/6_final.v $(@D)/weser_tsc.v
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/weser_tsc.sdc
	cp $(TOP_RESULTS)/6_final.def $@

# Routed top views, one corner a session, on the partition's view of that corner
TOP_VIEWS := $(TOP)/views
TOP_VIEW_LIBS := $(foreach corner,slow fast typical,$(TOP_VIEWS)/weser_tsc_$(corner).lib)

views-weser_tsc: $(TOP_VIEWS)/weser_tsc.lef $(TOP_VIEW_LIBS)

$(TOP)/views.stamp: $(TOP_FINAL)/weser_tsc.def FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.odb $(TOP_SDC) $(TILE_ROUTED_LIBS) scripts/write_abstract.tcl scripts/kit_libs.tcl flow/weser_tsc/outline.tcl,)

$(TOP_VIEWS)/weser_tsc.sdc: $(TOP)/views.stamp
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $(TOP_SDC) > $@

$(TOP_VIEWS)/weser_tsc_%.lib: $(TOP_VIEWS)/weser_tsc.sdc
	@echo "layout: routed weser_tsc views at the $* corner"
	CORNER_NAME=$* PLACED_DB=$(TOP_FINAL)/weser_tsc.odb ROUTED=1 SDC_FILE=$< ABSTRACT_DIR=$(@D) TILE_VIEWS=$(TILE_ROUTED_VIEWS) \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/write_abstract.tcl,$(@D)/$*.log)

$(TOP_VIEWS)/weser_tsc.lef: $(TOP_VIEWS)/weser_tsc_slow.lib
	@test -f $@ || (echo "the slow corner's session wrote no $@"; exit 1)

# Early sign-off of constraints and taps
early-seam_tile: $(TILE_PLACED)
	signoff run signoff/seam_tile.toml --early $(TILE_PLACED)

early-weser_tsc: $(TOP_NETLIST)
	signoff run signoff/weser_tsc.toml --early $(TOP_NETLIST)

early-weser_tsc-placed: $(TOP_PLACED)
	signoff run signoff/weser_tsc.toml --early $(TOP_PLACED) --out $(BUILD)/signoff/weser_tsc.early_placed

# Picture of the placed partition
image-seam_tile: $(PROJECT_ROOT)/doc/images/seam_tile_placed.png

$(PROJECT_ROOT)/doc/images/seam_tile_placed.png: $(TILE_PLACED) $(PROJECT_ROOT)/scripts/placed_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(TILE_PLACED) IMAGE_FILE=$(TILE)/place/image.png \
	  openroad -exit -no_splash $(PROJECT_ROOT)/scripts/placed_image.tcl > $(TILE)/place/image.log 2>&1
	convert $(TILE)/place/image.png -resize 480x -colors 64 $@

# Picture of the placed top
image-weser_tsc: $(PROJECT_ROOT)/doc/images/weser_tsc_placed.png

$(PROJECT_ROOT)/doc/images/weser_tsc_placed.png: $(TOP_PLACED) $(PROJECT_ROOT)/scripts/placed_top_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(TOP_PLACED) TILE_LEF=$(TILE_ROUTED_VIEWS)/seam_tile.lef IMAGE_FILE=$(TOP)/place/image.png \
	  openroad -exit -no_splash $(PROJECT_ROOT)/scripts/placed_top_image.tcl > $(TOP)/place/image.log 2>&1
	convert $(TOP)/place/image.png -resize 900x -colors 64 $@

# Pictures of both routed levels for the README
.PHONY: images-routed

images-routed: $(PROJECT_ROOT)/doc/images/seam_tile_routed.png $(PROJECT_ROOT)/doc/images/weser_tsc_routed.png

$(PROJECT_ROOT)/doc/images/seam_tile_routed.png: $(TILE_FINAL)/routed.png
	convert $< -resize 480x -colors 64 $@

$(PROJECT_ROOT)/doc/images/weser_tsc_routed.png: $(TOP_FINAL)/weser_tsc.def $(PROJECT_ROOT)/scripts/routed_top_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< TILE_LEF=$(TILE_ROUTED_VIEWS)/seam_tile.lef IMAGE_FILE=$(TOP_FINAL)/routed.png \
	  openroad -exit -no_splash $(PROJECT_ROOT)/scripts/routed_top_image.tcl > $(TOP_FINAL)/image.log 2>&1
	convert $(TOP_FINAL)/routed.png -resize 900x -colors 64 $@

# Scan shift through every chain of the routed netlists
.PHONY: scan-seam_tile scan-weser_tsc xcheck-weser_tsc

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
SCAN_CHECKER := tests/scan/scan_shift_checker.sv
SCAN_CUT_CHAIN := 3

# Shift the netlist, then a copy with one chain cut, which must fail:
# $(1) level, $(2) folder, $(3) scan_chains.py arguments
define scan_shift
	@echo "scan: $(1) chains in shift at 100 MHz"
	rm -rf $(2)
	python3 scripts/scan_chains.py $(3) --kit $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --bench $(SCAN_CHECKER) tests/scan/$(1)_scan_tb.sv --cut $(SCAN_CUT_CHAIN) --out $(2)
	$(call simulate_netlist,$(2)/files.f,$(1)_scan_tb,$(2)/shift.log) || (grep -v warning $(2)/shift.log | tail -20; exit 1)
	grep -h "^chain\|^scan shift" $(2)/shift.log
	@echo "scan: $(1) with chain $(SCAN_CUT_CHAIN) cut, which must fail"
	! $(call simulate_netlist,$(2)/cut/files.f,$(1)_scan_tb,$(2)/cut/shift.log) || (echo "FAIL: the cut chain passed"; exit 1)
	grep -h "chains failed" $(2)/cut/shift.log
	touch $(2)/passed
endef

scan-seam_tile: $(TILE)/scan/passed

$(TILE)/scan.stamp: $(TILE_FINAL)/seam_tile.def FORCE
	$(call stamp,$(TILE_FINAL)/seam_tile.v $(MACRO_MODELS) $(SCAN_CHECKER) tests/scan/seam_tile_scan_tb.sv scripts/scan_chains.py tools/tools.mk,$(SCAN_CUT_CHAIN))

$(TILE)/scan/passed: $(TILE)/scan.stamp
	$(call scan_shift,seam_tile,$(@D),--netlist $(TILE_FINAL)/seam_tile.v --top seam_tile --chains 8)

scan-weser_tsc: $(TOP)/scan/passed

$(TOP)/scan.stamp: $(TOP_FINAL)/weser_tsc.def $(TILE_FINAL)/seam_tile.def FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.v $(TILE_FINAL)/seam_tile.v $(MACRO_MODELS) $(SCAN_CHECKER) tests/scan/weser_tsc_scan_tb.sv scripts/scan_chains.py tools/tools.mk,$(SCAN_CUT_CHAIN))

$(TOP)/scan/passed: $(TOP)/scan.stamp
	$(call scan_shift,weser_tsc,$(@D),--netlist $(TOP_FINAL)/weser_tsc.v --top weser_tsc --chains 9 --block seam_tile=$(TILE_FINAL)/seam_tile.v:8)

# Top control outputs after reset from an unknown start, and a copy with one
# register's reset removed, which must fail
XCHECK_SOURCES = $(WESER_TSC_FILES) $(wildcard sim/*.sv) tests/xcheck/weser_tsc_xcheck_tb.sv
XCHECK_MUTANT_FILE := rtl/top_merge.sv
XCHECK_MUTANT_REGISTER := out_last

xcheck-weser_tsc: $(TOP)/xcheck/passed

$(TOP)/xcheck.stamp: FORCE
	$(call stamp,$(XCHECK_SOURCES) scripts/drop_reset.py tools/tools.mk,$(XCHECK_MUTANT_FILE) $(XCHECK_MUTANT_REGISTER))

$(TOP)/xcheck/passed: $(TOP)/xcheck.stamp
	@echo "reset: weser_tsc control outputs from an unknown start"
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call simulate_rtl,$(XCHECK_SOURCES),weser_tsc_xcheck_tb,$(@D)/reset.log) || (grep -v warning $(@D)/reset.log | tail -20; exit 1)
	grep -h "^reset check" $(@D)/reset.log
	@echo "reset: weser_tsc without the reset of $(XCHECK_MUTANT_REGISTER), which must fail"
	python3 scripts/drop_reset.py $(XCHECK_MUTANT_FILE) $(XCHECK_MUTANT_REGISTER) $(@D)/mutant/$(notdir $(XCHECK_MUTANT_FILE))
	! $(call simulate_rtl,$(patsubst $(XCHECK_MUTANT_FILE),$(@D)/mutant/$(notdir $(XCHECK_MUTANT_FILE)),$(XCHECK_SOURCES)),weser_tsc_xcheck_tb,$(@D)/mutant/reset.log) || (echo "FAIL: the copy passed"; exit 1)
	grep -h "unknown in\|outputs unknown" $(@D)/mutant/reset.log
	touch $@

# Top supply feed points for the drop analysis, from the routed top's M7 straps
.PHONY: power-sources-weser_tsc
POWER_SOURCES := signoff/weser_tsc.sources.toml

power-sources-weser_tsc: $(TOP_FINAL)/weser_tsc.def
	@echo "layout: weser_tsc supply feed points"
	FINAL_DB=$(TOP_FINAL)/weser_tsc.odb SOURCES_FILE=$(TOP)/sources.toml \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/power_sources.tcl,$(TOP)/sources.log)
	grep -h "^feed points" $(TOP)/sources.log
	cmp -s $(TOP)/sources.toml $(POWER_SOURCES) || (cp $(TOP)/sources.toml $(POWER_SOURCES); echo "changed: $(POWER_SOURCES)")

# Metal-only respin A1 of the partition, and the routed A0 top on its views and GDS
TILE_A1 := $(A1)
TOP_A1 := $(BUILD)/weser_tsc_a1
TILE_A1_GDS ?= $(TILE_A1)/final/seam_tile.gds
TOP_A1_GDS ?= $(TOP_A1)/final/weser_tsc.gds

$(A1_FINAL)/seam_tile.gds $(A1_FINAL)/seam_tile.v $(A1_FINAL)/seam_tile.odb: $(A1_FINAL)/seam_tile.def

# The A1 top is the routed A0 top unchanged, its GDS merged again with the A1
# partition's, and its views written on the A1 partition's views
.PHONY: route-weser_tsc_a1 views-weser_tsc_a1 signoff-weser_tsc_a1

TOP_A1_FLOW := $(TOP_A1)/flow
TOP_A1_RESULTS := $(TOP_A1_FLOW)/results/asap7/weser_tsc/a1
TOP_A1_FINAL := $(TOP_A1)/final
TOP_A1_ORFS = $(MAKE) -j1 --no-print-directory -C $(TOP_A1_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/weser_tsc/config.mk WORK_HOME=$(TOP_A1_FLOW) FLOW_VARIANT=a1 \
  OPENROAD_EXE=$(LAYOUT_TOOL) TOP_NETLIST=$(TOP_NETLIST) TILE_ABSTRACT=$(A1_VIEWS) TILE_GDS=$(TILE_A1_GDS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

route-weser_tsc_a1: $(TOP_A1_FINAL)/weser_tsc.def

$(TOP_A1)/final.stamp: $(TOP_FINAL)/weser_tsc.def $(A1_FINAL)/seam_tile.def $(A1_VIEWS)/seam_tile.lef FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.odb $(TOP_FINAL)/weser_tsc.def $(TILE_A1_GDS),)

$(TOP_A1_FINAL)/weser_tsc.def: $(TOP_A1)/final.stamp
	@echo "layout: weser_tsc A1, the A0 top's GDS merged with the A1 partition's"
	rm -rf $(TOP_A1_FLOW) $(TOP_A1_FINAL)
	mkdir -p $(TOP_A1_RESULTS) $(TOP_A1_FLOW)/logs/asap7/weser_tsc/a1 $(TOP_A1_FINAL)
	cp $(TOP_FINAL)/weser_tsc.def $(TOP_A1_RESULTS)/6_final.def
	$(TOP_A1_ORFS) do-gds
	cp $(TOP_A1_RESULTS)/6_final.gds $(TOP_A1_FINAL)/weser_tsc.gds
	cp $(TOP_FINAL)/weser_tsc.odb $(TOP_FINAL)/weser_tsc.v $(TOP_FINAL)/weser_tsc.sdc $(TOP_A1_FINAL)/
	cp $(TOP_FINAL)/weser_tsc.def $@

$(TOP_A1_FINAL)/weser_tsc.gds $(TOP_A1_FINAL)/weser_tsc.v $(TOP_A1_FINAL)/weser_tsc.odb: $(TOP_A1_FINAL)/weser_tsc.def

TOP_A1_VIEWS := $(TOP_A1)/views
TOP_A1_VIEW_LIBS := $(foreach corner,slow fast typical,$(TOP_A1_VIEWS)/weser_tsc_$(corner).lib)

views-weser_tsc_a1: $(TOP_A1_VIEWS)/weser_tsc.lef $(TOP_A1_VIEW_LIBS)

$(TOP_A1_VIEWS)/weser_tsc.sdc: $(TOP_A1_FINAL)/weser_tsc.def $(A1_VIEW_LIBS)
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $(TOP_SDC) > $@

$(TOP_A1_VIEWS)/weser_tsc_%.lib: $(TOP_A1_VIEWS)/weser_tsc.sdc
	@echo "layout: routed weser_tsc A1 views at the $* corner"
	CORNER_NAME=$* PLACED_DB=$(TOP_A1_FINAL)/weser_tsc.odb ROUTED=1 SDC_FILE=$< ABSTRACT_DIR=$(@D) TILE_VIEWS=$(A1_VIEWS) \
	  $(call layout_script,$(PROJECT_ROOT)/scripts/write_abstract.tcl,$(@D)/$*.log)

$(TOP_A1_VIEWS)/weser_tsc.lef: $(TOP_A1_VIEWS)/weser_tsc_slow.lib
	@test -f $@ || (echo "the slow corner's session wrote no $@"; exit 1)

signoff-weser_tsc_a1: route-weser_tsc_a1 views-seam_tile_a1 signoff-seam_tile_a1 power-sources-weser_tsc
	@echo "sign-off: weser_tsc A1, every check"
	signoff run signoff/weser_tsc_a1.toml --out $(BUILD)/signoff/weser_tsc_a1 -j $(SIGNOFF_CORES)

# Hand-off views, a folder for each revision and level with its checksums
.PHONY: handoff handoff-a0 handoff-a1

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 2

handoff: handoff-a0 handoff-a1

$(TILE_FINAL)/seam_tile.gds $(TILE_FINAL)/seam_tile.v $(TILE_FINAL)/seam_tile.odb: $(TILE_FINAL)/seam_tile.def
$(TOP_FINAL)/weser_tsc.gds $(TOP_FINAL)/weser_tsc.v $(TOP_FINAL)/weser_tsc.odb: $(TOP_FINAL)/weser_tsc.def

# Replace a copy only when its content changed
define copy_view
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; echo "changed: $(@:$(HANDOFF)/%=%)"; fi
endef

# Gather one level: $(1) revision, $(2) level, $(3) its build folder
define handoff_level
HANDOFF_FILES_$(1)_$(2) := $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .lef _slow.lib _typical.lib _fast.lib .spef .sdc _shift.sdc)

handoff-$(1): $(HANDOFF)/$(1)/$(2)/SHA256SUMS

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final/$(2).gds
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final/$(2).v
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/views/$(2).lef
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/views/$(2)_%.lib
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	$$(copy_view)

$(HANDOFF)/$(1)/$(2).spef.stamp: $(3)/final/$(2).odb FORCE
	$$(call stamp,$(3)/final/$(2).odb scripts/extract_final.tcl,)

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(HANDOFF)/$(1)/$(2).spef.stamp
	@echo "layout: $(1) $(2) parasitics from the final database"
	mkdir -p $$(@D)
	CHECK_THREADS=$(HANDOFF_THREADS) CHECK_DB=$(3)/final/$(2).odb CHECK_SPEF=$$@ \
	  $$(call layout_script,$(PROJECT_ROOT)/scripts/extract_final.tcl,$(HANDOFF)/$(1)/$(2).spef.log)

$(HANDOFF)/$(1)/$(2)/SHA256SUMS: $$(HANDOFF_FILES_$(1)_$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $(1)/$(2)/SHA256SUMS"; fi
endef

$(eval $(call handoff_level,a0,seam_tile,$(TILE)))
$(eval $(call handoff_level,a0,weser_tsc,$(TOP)))
$(eval $(call handoff_level,a1,seam_tile,$(TILE_A1)))
$(eval $(call handoff_level,a1,weser_tsc,$(TOP_A1)))

# Whole sign-off of both levels from a clean checkout, partition first, with
# the project's own checks
.PHONY: signoff signoff-seam_tile signoff-weser_tsc

signoff-seam_tile: route-seam_tile views-seam_tile
	@echo "sign-off: seam_tile, every check"
	signoff run signoff/seam_tile.toml -j $(SIGNOFF_CORES)

signoff-weser_tsc: route-weser_tsc power-sources-weser_tsc signoff-seam_tile
	@echo "sign-off: weser_tsc, every check"
	signoff run signoff/weser_tsc.toml -j $(SIGNOFF_CORES)

signoff: signoff-seam_tile signoff-weser_tsc views-weser_tsc scan-seam_tile scan-weser_tsc xcheck-weser_tsc \
  checks-seam_tile checks-weser_tsc failing-checks-seam_tile failing-checks-weser_tsc \
  signoff-seam_tile_a1 equiv-seam_tile_a1 signoff-weser_tsc_a1 handoff

# Project checks of the routed levels, which sign-off does not make
include $(PROJECT_ROOT)/scripts/checks.mk

$(addprefix $(TILE_CHECKS)/,parasitics.stamp clocks.stamp spares.stamp targets.stamp xor.stamp) failing-checks-seam_tile \
  check-clocks-seam_tile-bad check-spares-seam_tile-bad check-targets-seam_tile-bad xor-seam_tile-bad: $(TILE_FINAL)/seam_tile.def
$(addprefix $(TOP_CHECKS)/,parasitics.stamp clocks.stamp spares.stamp targets.stamp flat_timing.stamp drop.stamp xor.stamp) failing-checks-weser_tsc \
  check-flat-timing-weser_tsc-bad check-clocks-weser_tsc-bad check-spares-weser_tsc-bad check-targets-weser_tsc-bad check-drop-weser_tsc-bad \
  xor-weser_tsc-bad: \
  $(TOP_FINAL)/weser_tsc.def $(TILE_FINAL)/seam_tile.def views-seam_tile
