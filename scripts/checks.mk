# Project checks of the routed levels

.PHONY: checks-seam_tile checks-weser_tsc failing-checks-seam_tile failing-checks-weser_tsc \
  check-clocks-seam_tile check-spares-seam_tile check-targets-seam_tile \
  check-flat-timing-weser_tsc check-clocks-weser_tsc check-spares-weser_tsc check-targets-weser_tsc \
  check-clocks-seam_tile-bad check-spares-seam_tile-bad check-targets-seam_tile-bad \
  check-flat-timing-weser_tsc-bad check-clocks-weser_tsc-bad check-spares-weser_tsc-bad check-targets-weser_tsc-bad \
  check-drop-weser_tsc check-drop-weser_tsc-bad xor-seam_tile xor-weser_tsc xor-seam_tile-bad xor-weser_tsc-bad \
  check-frozen-weser_tsc_a1 check-frozen-weser_tsc_a1-bad

CHECK_THREADS ?= 4
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
TILE_CHECKS := $(TILE)/checks
TOP_CHECKS := $(TOP)/checks
CHECK_SCRIPTS := $(PROJECT_ROOT)/scripts

checks-seam_tile: check-clocks-seam_tile check-spares-seam_tile check-targets-seam_tile xor-seam_tile
checks-weser_tsc: check-flat-timing-weser_tsc check-clocks-weser_tsc check-spares-weser_tsc check-targets-weser_tsc check-drop-weser_tsc \
  xor-weser_tsc check-frozen-weser_tsc_a1
failing-checks-seam_tile: check-clocks-seam_tile-bad check-spares-seam_tile-bad check-targets-seam_tile-bad xor-seam_tile-bad
failing-checks-weser_tsc: check-flat-timing-weser_tsc-bad check-clocks-weser_tsc-bad check-spares-weser_tsc-bad check-targets-weser_tsc-bad \
  check-drop-weser_tsc-bad xor-weser_tsc-bad check-frozen-weser_tsc_a1-bad

# Libraries for a DEF read without its database
CHECK_LEF_DIR := $(PLATFORM_DIR)/lef
CHECK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(CHECK_LEF_DIR)/$(macro).lef)

# Inputs of each level
TILE_CHECK_DB := $(TILE_FINAL)/seam_tile.odb
TOP_CHECK_DB := $(TOP_FINAL)/weser_tsc.odb
TILE_SPEF := $(TILE_CHECKS)/parasitics/seam_tile.spef
TOP_SPEF := $(TOP_CHECKS)/parasitics/weser_tsc.spef
TOP_SDC_func := $(TOP_SDC)
TOP_SDC_shift := $(PROJECT_ROOT)/constraints/weser_tsc_shift.sdc
CHECK_TILE_SETTINGS = CHECK_THREADS=$(CHECK_THREADS) CHECK_TILE_DB=$(TILE_CHECK_DB) CHECK_TILE_SPEF=$(TILE_SPEF)
CHECK_TOP_SETTINGS = CHECK_THREADS=$(CHECK_THREADS) CHECK_TOP_DB=$(TOP_CHECK_DB) CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_TILE_VIEWS=$(TILE_ROUTED_VIEWS)
CHECK_FLAT_SETTINGS = CHECK_THREADS=$(CHECK_THREADS) CHECK_TOP_NETLIST=$(TOP_FINAL)/weser_tsc.v CHECK_TILE_NETLIST=$(TILE_FINAL)/seam_tile.v \
  CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_TILE_SPEF=$(TILE_SPEF)

# Parasitics of each final database, extracted once for both corners
$(TILE_CHECKS)/parasitics.stamp: FORCE
	$(call stamp,$(TILE_CHECK_DB) $(CHECK_SCRIPTS)/extract_final.tcl,)

$(TILE_SPEF): $(TILE_CHECKS)/parasitics.stamp
	@echo "check: seam_tile parasitics"
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(TILE_CHECK_DB) CHECK_SPEF=$@ \
	  $(call layout_script,$(CHECK_SCRIPTS)/extract_final.tcl,$(@D)/seam_tile.log)

$(TOP_CHECKS)/parasitics.stamp: FORCE
	$(call stamp,$(TOP_CHECK_DB) $(CHECK_SCRIPTS)/extract_final.tcl,)

$(TOP_SPEF): $(TOP_CHECKS)/parasitics.stamp
	@echo "check: weser_tsc parasitics"
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(TOP_CHECK_DB) CHECK_SPEF=$@ \
	  $(call layout_script,$(CHECK_SCRIPTS)/extract_final.tcl,$(@D)/weser_tsc.log)

# Flat timing of the top's final netlist with the partition's under all eight
# copies, in a session of its own for each mode and corner
check-flat-timing-weser_tsc: $(TOP_CHECKS)/flat_timing/passed

$(TOP_CHECKS)/flat_timing.stamp: FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.v $(TILE_FINAL)/seam_tile.v $(TOP_SDC_func) $(TOP_SDC_shift) \
	  $(addprefix $(CHECK_SCRIPTS)/,load_level.tcl kit_libs.tcl check_flat_timing.tcl),$(CHECK_MODES) $(CHECK_CORNERS))

$(TOP_CHECKS)/flat_timing/passed: $(TOP_CHECKS)/flat_timing.stamp $(TILE_SPEF) $(TOP_SPEF)
	@echo "check: flat timing of weser_tsc with eight seam_tile copies"
	rm -f $@
	mkdir -p $(@D)
	status=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(CHECK_FLAT_SETTINGS) CHECK_LEVEL=flat CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(TOP_SDC_$(mode)) CHECK_DIR=$(@D) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_flat_timing.tcl,$(@D)/$(mode)_$(corner).log) || status=1;)) \
	grep -h "^FAIL\|^flat .*: wns\|across a boundary:\|budgets count from\|held constant\|^flat timing" $(addprefix $(@D)/,$(foreach mode,$(CHECK_MODES),$(addprefix $(mode)_,$(addsuffix .log,$(CHECK_CORNERS))))); \
	exit $$status
	touch $@

# A slack bound of 1 ns, which no path of the layout meets
check-flat-timing-weser_tsc-bad: $(TILE_SPEF) $(TOP_SPEF)
	@echo "check: flat timing against a slack bound of 1 ns, which must fail"
	mkdir -p $(TOP_CHECKS)/flat_timing/bad
	! FLAT_LEAST_SLACK_PS=1000 $(CHECK_FLAT_SETTINGS) CHECK_LEVEL=flat CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=$(TOP_SDC_func) \
	  CHECK_DIR=$(TOP_CHECKS)/flat_timing/bad $(call layout_script,$(CHECK_SCRIPTS)/check_flat_timing.tcl,$(TOP_CHECKS)/flat_timing/bad/func_slow.log)
	grep -h "^FAIL: flat func slow setup slack" $(TOP_CHECKS)/flat_timing/bad/func_slow.log

# Clock insertion delay and skew of the partition alone, the top alone and both flat
check-clocks-seam_tile: $(TILE_CHECKS)/clocks/passed
check-clocks-weser_tsc: $(TOP_CHECKS)/clocks/passed

$(TILE_CHECKS)/clocks.stamp: FORCE
	$(call stamp,$(TILE_CHECK_DB) $(TILE_SDC) $(addprefix $(CHECK_SCRIPTS)/,load_level.tcl kit_libs.tcl check_clocks.tcl) $(PROJECT_ROOT)/tools/tools.mk,$(CHECK_CORNERS) $(TILE_CLOCK_SKEW_LIMIT_PS))

$(TILE_CHECKS)/clocks/passed: $(TILE_CHECKS)/clocks.stamp $(TILE_SPEF)
	@echo "check: seam_tile clock insertion and skew"
	rm -f $@
	mkdir -p $(@D)
	status=0; $(foreach corner,$(CHECK_CORNERS),\
	  CLOCK_SKEW_LIMIT_PS=$(TILE_CLOCK_SKEW_LIMIT_PS) $(CHECK_TILE_SETTINGS) CHECK_LEVEL=tile CHECK_CORNER=$(corner) CHECK_SDC=$(TILE_SDC) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_clocks.tcl,$(@D)/$(corner).log) || status=1;) \
	grep -h "^FAIL\|^ok\|: .*registers, insertion\|memory clock pins" $(addprefix $(@D)/,$(addsuffix .log,$(CHECK_CORNERS))); \
	exit $$status
	touch $@

# Skew bound between the top's registers on a path (ps), from the sign-off
# port window, as the specification derives it
TOP_CLOCK_SKEW_LIMIT_PS := 50

$(TOP_CHECKS)/clocks.stamp: FORCE
	$(call stamp,$(TOP_CHECK_DB) $(TOP_FINAL)/weser_tsc.v $(TILE_FINAL)/seam_tile.v $(TILE_ROUTED_LIBS) $(TOP_SDC) \
	  $(addprefix $(CHECK_SCRIPTS)/,load_level.tcl kit_libs.tcl check_clocks.tcl) $(PROJECT_ROOT)/tools/tools.mk,$(CHECK_CORNERS) $(TOP_CLOCK_SKEW_LIMIT_PS))

$(TOP_CHECKS)/clocks/passed: $(TOP_CHECKS)/clocks.stamp $(TILE_SPEF) $(TOP_SPEF)
	@echo "check: weser_tsc clock insertion and skew, alone and flat"
	rm -f $@
	mkdir -p $(@D)
	status=0; $(foreach corner,$(CHECK_CORNERS),\
	  CLOCK_SKEW_LIMIT_PS=$(TOP_CLOCK_SKEW_LIMIT_PS) $(CHECK_TOP_SETTINGS) CHECK_LEVEL=top CHECK_CORNER=$(corner) CHECK_SDC=$(TOP_SDC) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_clocks.tcl,$(@D)/top_$(corner).log) || status=1; \
	  $(CHECK_FLAT_SETTINGS) CHECK_LEVEL=flat CHECK_CORNER=$(corner) CHECK_SDC=$(TOP_SDC) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_clocks.tcl,$(@D)/flat_$(corner).log) || status=1;) \
	grep -h "^FAIL\|^ok\|: .*registers, insertion\|memory clock pins\|left out" $(addprefix $(@D)/,$(foreach corner,$(CHECK_CORNERS),top_$(corner).log flat_$(corner).log)); \
	exit $$status
	touch $@

# A skew bound of 5 ps, which no tree meets
check-clocks-seam_tile-bad: $(TILE_SPEF)
	@echo "check: seam_tile clocks against a skew bound of 5 ps, which must fail"
	mkdir -p $(TILE_CHECKS)/clocks/bad
	! CLOCK_SKEW_LIMIT_PS=5 $(CHECK_TILE_SETTINGS) CHECK_LEVEL=tile CHECK_CORNER=slow CHECK_SDC=$(TILE_SDC) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_clocks.tcl,$(TILE_CHECKS)/clocks/bad/slow.log)
	grep -h "^FAIL: .*skew between registers" $(TILE_CHECKS)/clocks/bad/slow.log

check-clocks-weser_tsc-bad: $(TOP_SPEF)
	@echo "check: weser_tsc clocks against a skew bound of 5 ps, which must fail"
	mkdir -p $(TOP_CHECKS)/clocks/bad
	! CLOCK_SKEW_LIMIT_PS=5 $(CHECK_TOP_SETTINGS) CHECK_LEVEL=top CHECK_CORNER=slow CHECK_SDC=$(TOP_SDC) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_clocks.tcl,$(TOP_CHECKS)/clocks/bad/top_slow.log)
	grep -h "^FAIL: .*skew between registers" $(TOP_CHECKS)/clocks/bad/top_slow.log

# Spare clusters, their area and spread, and their flops on chains and clock leaves
check-spares-seam_tile: $(TILE_CHECKS)/spares/passed
check-spares-weser_tsc: $(TOP_CHECKS)/spares/passed

$(TILE_CHECKS)/spares.stamp: FORCE
	$(call stamp,$(TILE_CHECK_DB) $(CHECK_SCRIPTS)/check_spares.tcl,)

$(TILE_CHECKS)/spares/passed: $(TILE_CHECKS)/spares.stamp
	@echo "check: seam_tile spare cells"
	rm -f $@
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=seam_tile CHECK_DB=$(TILE_CHECK_DB) $(call layout_script,$(CHECK_SCRIPTS)/check_spares.tcl,$(@D)/spares.log)
	grep -h "^FAIL\|^ok\|^rule\|clusters," $(@D)/spares.log
	touch $@

$(TOP_CHECKS)/spares.stamp: FORCE
	$(call stamp,$(TOP_CHECK_DB) $(CHECK_SCRIPTS)/check_spares.tcl,)

$(TOP_CHECKS)/spares/passed: $(TOP_CHECKS)/spares.stamp
	@echo "check: weser_tsc spare cells"
	rm -f $@
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=weser_tsc CHECK_DB=$(TOP_CHECK_DB) $(call layout_script,$(CHECK_SCRIPTS)/check_spares.tcl,$(@D)/spares.log)
	grep -h "^FAIL\|^ok\|^rule\|clusters," $(@D)/spares.log
	touch $@

# A copy of the final DEF whose northern clusters are renamed and one spare flop's scan enable opened
check-spares-seam_tile-bad:
	@echo "check: seam_tile spares with the northern clusters gone, which must fail"
	mkdir -p $(TILE_CHECKS)/spares/bad
	python3 $(CHECK_SCRIPTS)/edit_def.py $(TILE_FINAL)/seam_tile.def $(TILE_CHECKS)/spares/bad/seam_tile.def --retire-spares
	! CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=seam_tile CHECK_DEF=$(TILE_CHECKS)/spares/bad/seam_tile.def CHECK_LEFS="$(CHECK_LEFS)" \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_spares.tcl,$(TILE_CHECKS)/spares/bad/spares.log)
	grep -h "^FAIL: seam_tile spread" $(TILE_CHECKS)/spares/bad/spares.log
	grep -h "^FAIL: .*spare flops astray" $(TILE_CHECKS)/spares/bad/spares.log

check-spares-weser_tsc-bad:
	@echo "check: weser_tsc spares with the northern clusters gone, which must fail"
	mkdir -p $(TOP_CHECKS)/spares/bad
	python3 $(CHECK_SCRIPTS)/edit_def.py $(TOP_FINAL)/weser_tsc.def $(TOP_CHECKS)/spares/bad/weser_tsc.def --retire-spares
	! CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=weser_tsc CHECK_DEF=$(TOP_CHECKS)/spares/bad/weser_tsc.def CHECK_LEFS="$(CHECK_LEFS) $(TILE_ROUTED_VIEWS)/seam_tile.lef" \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_spares.tcl,$(TOP_CHECKS)/spares/bad/spares.log)
	grep -h "^FAIL: weser_tsc spread" $(TOP_CHECKS)/spares/bad/spares.log
	grep -h "^FAIL: .*spare flops astray" $(TOP_CHECKS)/spares/bad/spares.log

# SLVT share, the partition's utilization and aspect, and the top's L outline
# and channels, which sign-off leaves out
check-targets-seam_tile: $(TILE_CHECKS)/targets/passed
check-targets-weser_tsc: $(TOP_CHECKS)/targets/passed

$(TILE_CHECKS)/targets.stamp: FORCE
	$(call stamp,$(TILE_CHECK_DB) $(CHECK_SCRIPTS)/check_targets.tcl,)

$(TILE_CHECKS)/targets/passed: $(TILE_CHECKS)/targets.stamp
	@echo "check: seam_tile SLVT share, utilization and aspect"
	rm -f $@
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=seam_tile CHECK_DB=$(TILE_CHECK_DB) $(call layout_script,$(CHECK_SCRIPTS)/check_targets.tcl,$(@D)/targets.log)
	grep -h "^FAIL\|^ok" $(@D)/targets.log
	touch $@

$(TOP_CHECKS)/targets.stamp: FORCE
	$(call stamp,$(TOP_CHECK_DB) $(TOP_FINAL)/weser_tsc.def $(TILE_ROUTED_VIEWS)/seam_tile.lef $(CHECK_SCRIPTS)/check_targets.tcl \
	  $(CHECK_SCRIPTS)/check_top_outline.sh $(CHECK_SCRIPTS)/check_top_outline.tcl $(PROJECT_ROOT)/flow/weser_tsc/outline.tcl $(PROJECT_ROOT)/flow/weser_tsc/links.tcl,)

$(TOP_CHECKS)/targets/passed: $(TOP_CHECKS)/targets.stamp
	@echo "check: weser_tsc SLVT share and the final outline"
	rm -f $@
	mkdir -p $(@D)
	status=0; \
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=weser_tsc CHECK_DB=$(TOP_CHECK_DB) $(call layout_script,$(CHECK_SCRIPTS)/check_targets.tcl,$(@D)/targets.log) || status=1; \
	sh $(CHECK_SCRIPTS)/check_top_outline.sh $(TOP_FINAL)/weser_tsc.def $(TILE_ROUTED_VIEWS)/seam_tile.lef > $(@D)/outline.log 2>&1 || status=1; \
	grep -h "^FAIL\|^ok\|^PASS outline\|^PASS notch:\|^PASS channels\| passed, " $(@D)/targets.log $(@D)/outline.log; \
	exit $$status
	touch $@

# Tightened bounds for the partition, and a top DEF with tile 1 moved 6 um east
check-targets-seam_tile-bad:
	@echo "check: seam_tile targets against tightened bounds, which must fail"
	mkdir -p $(TILE_CHECKS)/targets/bad
	! SLVT_LIMIT_PCT=1 UTILIZATION_BAND_PCT="50 55" ASPECT_RANGE="1 1.35" CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=seam_tile CHECK_DB=$(TILE_CHECK_DB) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_targets.tcl,$(TILE_CHECKS)/targets/bad/targets.log)
	grep -h "^FAIL" $(TILE_CHECKS)/targets/bad/targets.log

check-targets-weser_tsc-bad:
	@echo "check: weser_tsc targets with a 0.1% SLVT bound and tile 1 moved east, which must fail"
	mkdir -p $(TOP_CHECKS)/targets/bad
	! SLVT_LIMIT_PCT=0.1 CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=weser_tsc CHECK_DB=$(TOP_CHECK_DB) \
	  $(call layout_script,$(CHECK_SCRIPTS)/check_targets.tcl,$(TOP_CHECKS)/targets/bad/targets.log)
	grep -h "^FAIL" $(TOP_CHECKS)/targets/bad/targets.log
	python3 $(CHECK_SCRIPTS)/edit_def.py $(TOP_FINAL)/weser_tsc.def $(TOP_CHECKS)/targets/bad/weser_tsc.def --move u_tile1 6
	! sh $(CHECK_SCRIPTS)/check_top_outline.sh $(TOP_CHECKS)/targets/bad/weser_tsc.def $(TILE_ROUTED_VIEWS)/seam_tile.lef > $(TOP_CHECKS)/targets/bad/outline.log 2>&1
	grep -h "^FAIL channels" $(TOP_CHECKS)/targets/bad/outline.log

# Static drop of the top with each partition's current entering along its
# supply pins in pieces of about one top strap pitch, whatever pieces the
# partition's abstract gives. The partition's power is that of its own
# recorded sign-off run, at the typical corner's 0.7 V.
check-drop-weser_tsc: $(TOP_CHECKS)/drop/passed

DROP_TILE_MW = $(shell awk -F, '$$1 == "seam_tile" && $$2 == "power_mw" {print $$3}' $(PROJECT_ROOT)/runs/signoff.csv)
DROP_LIMIT_PCT = $(shell awk '$$1 == "ir_drop_pct" {print $$3}' $(PROJECT_ROOT)/signoff/weser_tsc.limits.toml)
DROP_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) DROP_VOLTS=0.7 DROP_PIECE_UM=10.8 DROP_LIMIT_PCT=$(DROP_LIMIT_PCT) \
  DROP_DEF=$(TOP_FINAL)/weser_tsc.def DROP_TILE_LEF=$(TILE_ROUTED_VIEWS)/seam_tile.lef \
  DROP_SOURCES=$(PROJECT_ROOT)/signoff/weser_tsc.sources.toml

$(TOP_CHECKS)/drop.stamp: FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.def $(TILE_ROUTED_VIEWS)/seam_tile.lef $(PROJECT_ROOT)/signoff/weser_tsc.sources.toml \
	  $(PROJECT_ROOT)/signoff/weser_tsc.limits.toml $(PROJECT_ROOT)/runs/signoff.csv $(CHECK_SCRIPTS)/check_drop.tcl,)

$(TOP_CHECKS)/drop/passed: $(TOP_CHECKS)/drop.stamp
	@echo "check: weser_tsc static drop with partition current along the pins"
	rm -f $@
	mkdir -p $(@D)
	test -n "$(DROP_TILE_MW)" -a -n "$(DROP_LIMIT_PCT)"
	$(DROP_SETTINGS) DROP_TILE_MW=$(DROP_TILE_MW) DROP_DIR=$(@D) \
	  openroad -exit -no_splash -threads 1 $(CHECK_SCRIPTS)/check_drop.tcl > $(@D)/drop.log 2>&1 || (grep -h "^FAIL\|^ok" $(@D)/drop.log; exit 1)
	grep -h "^FAIL\|^ok\|^drop" $(@D)/drop.log
	touch $@

# Four times the partition's power, which the grid can't carry within the limit
check-drop-weser_tsc-bad:
	@echo "check: weser_tsc static drop at four times the partition's power, which must fail"
	mkdir -p $(TOP_CHECKS)/drop/bad
	! $(DROP_SETTINGS) DROP_TILE_MW=$$(awk 'BEGIN {print 4 * $(DROP_TILE_MW)}') DROP_DIR=$(TOP_CHECKS)/drop/bad \
	  openroad -exit -no_splash -threads 1 $(CHECK_SCRIPTS)/check_drop.tcl > $(TOP_CHECKS)/drop/bad/drop.log 2>&1
	grep -h "^FAIL: drop" $(TOP_CHECKS)/drop/bad/drop.log

# Layers below M1 of the respin A1 against A0, which a metal-only respin
# leaves as they are. The comparison fails while A1 is not built.
XOR_THREADS ?= 2
PYTHON_EXE ?= python3
LAYER_XOR = $(PYTHON_EXE) $(CHECK_SCRIPTS)/layer_xor.py --platform $(PLATFORM_DIR) --threads $(XOR_THREADS)

xor-seam_tile: $(TILE_CHECKS)/xor/passed
xor-weser_tsc: $(TOP_CHECKS)/xor/passed

$(TILE_CHECKS)/xor.stamp: $(TILE_A1_GDS) FORCE
	$(call stamp,$(TILE_FINAL)/seam_tile.gds $(TILE_A1_GDS) $(CHECK_SCRIPTS)/layer_xor.py,$(TILE_A1_GDS))

$(TILE_CHECKS)/xor/passed: $(TILE_CHECKS)/xor.stamp
	@echo "check: seam_tile A1 against A0 below M1"
	rm -f $@
	mkdir -p $(@D)
	$(LAYER_XOR) $(TILE_FINAL)/seam_tile.gds $(TILE_A1_GDS) > $(@D)/xor.log 2>&1 || (grep -h "^FAIL" $(@D)/xor.log; exit 1)
	grep -h "^xor: .* compared" $(@D)/xor.log
	touch $@

$(TOP_CHECKS)/xor.stamp: $(TOP_A1_GDS) FORCE
	$(call stamp,$(TOP_FINAL)/weser_tsc.gds $(TOP_A1_GDS) $(CHECK_SCRIPTS)/layer_xor.py,$(TOP_A1_GDS))

$(TOP_CHECKS)/xor/passed: $(TOP_CHECKS)/xor.stamp
	@echo "check: weser_tsc A1 against A0 below M1"
	rm -f $@
	mkdir -p $(@D)
	$(LAYER_XOR) $(TOP_FINAL)/weser_tsc.gds $(TOP_A1_GDS) > $(@D)/xor.log 2>&1 || (grep -h "^FAIL" $(@D)/xor.log; exit 1)
	grep -h "^xor: .* compared" $(@D)/xor.log
	touch $@

# A copy of A0 with one standard cell moved three sites east
xor-seam_tile-bad:
	@echo "check: seam_tile A0 against a copy with one cell moved, which must fail"
	mkdir -p $(TILE_CHECKS)/xor/bad
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/move_gds_cell.py --platform $(PLATFORM_DIR) --sites 3 $(TILE_FINAL)/seam_tile.gds $(TILE_CHECKS)/xor/bad/seam_tile.gds
	! $(LAYER_XOR) $(TILE_FINAL)/seam_tile.gds $(TILE_CHECKS)/xor/bad/seam_tile.gds > $(TILE_CHECKS)/xor/bad/xor.log 2>&1
	grep -h "^FAIL" $(TILE_CHECKS)/xor/bad/xor.log

xor-weser_tsc-bad:
	@echo "check: weser_tsc A0 against a copy with one cell moved, which must fail"
	mkdir -p $(TOP_CHECKS)/xor/bad
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/move_gds_cell.py --platform $(PLATFORM_DIR) --sites 3 $(TOP_FINAL)/weser_tsc.gds $(TOP_CHECKS)/xor/bad/weser_tsc.gds
	! $(LAYER_XOR) $(TOP_FINAL)/weser_tsc.gds $(TOP_CHECKS)/xor/bad/weser_tsc.gds > $(TOP_CHECKS)/xor/bad/xor.log 2>&1
	grep -h "^FAIL" $(TOP_CHECKS)/xor/bad/xor.log

# The A1 top's own layout against A0's. Sign-off's frozen check refuses a
# start that equals the final layout, and the A1 top's DEF is A0's.
check-frozen-weser_tsc_a1: $(TOP_A1_FINAL)/weser_tsc.def
	@echo "check: weser_tsc A1's DEF against A0's"
	cmp $(TOP_FINAL)/weser_tsc.def $(TOP_A1_FINAL)/weser_tsc.def
	@echo "ok: the A1 top's DEF is the A0 top's, byte for byte"

check-frozen-weser_tsc_a1-bad: $(TOP_FINAL)/weser_tsc.def
	@echo "check: weser_tsc A0's DEF against a copy with one cell moved, which must fail"
	mkdir -p $(TOP_CHECKS)/frozen/bad
	sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $(TOP_FINAL)/weser_tsc.def > $(TOP_CHECKS)/frozen/bad/weser_tsc.def
	! cmp $(TOP_FINAL)/weser_tsc.def $(TOP_CHECKS)/frozen/bad/weser_tsc.def
