# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT := $(PROJECT_ROOT)/tools/synth.tcl
EQUIV_TEMPLATE := $(PROJECT_ROOT)/tools/eqcheck/job.yaml.in

# Slow corner views that the reference and the proof read
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_VIEW_LIBS := $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeregfile_128x64.lib)
EQUIV_LIBS := $(SLOW_CELL_LIBS) $(MACRO_VIEW_LIBS)
EQUIV_LIB_LIST := $(shell echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

# Synthesize: $(1) top, $(2) output folder, $(3) SDC, $(4) sources
define synthesize
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042" $(2)/synth.log || true
endef

# Run a layout script: $(1) script, $(2) log
define layout_script
	$(LAYOUT_TOOL) -exit -no_splash $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# Prove a placed netlist against the RTL with scan held off and scan_out taken off both:
# $(1) top, $(2) real working folder, $(3) placed netlist, $(4) synthesis stages, $(5) sources,
# $(6) optional ECO log and table of the registers that its spare flops hold
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	python3 $(PROJECT_ROOT)/scripts/drop_port.py $(3) $(2)/in/netlist.v $(1) scan_out
	cp -r $(4) $(2)/in/stages
	$(if $(6),python3 $(PROJECT_ROOT)/tools/eqcheck/eco_ladder.py $(2)/in/stages/ladder.txt $(2)/in/netlist.v $(6))
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" $(EQUIV_TEMPLATE) > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" $(2)/run.log | cut -c1-300; exit $$status
endef

# Clock tree options of the router: $(1) skew bound in ps
layout_tree_args = -sink_clustering_enable -repair_clock_nets -max_skew $(1)

# Repair on routed wires, which is the router's own command
export ROUTED_REPAIR_HOOK := $(PROJECT_ROOT)/tools/hooks/routed_repair.tcl

# Simulator, in four states
SIM_TOOL := poppy
SIM_THREADS := 3

# Simulate a placed netlist on the kit's cell models with timing off: $(1) file list, $(2) bench, $(3) log
define simulate_netlist
	$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed 1 > $(3) 2>&1
endef

# Simulate RTL with every register unknown at the start: $(1) sources, $(2) bench, $(3) log
define simulate_rtl
	$(SIM_TOOL) sim $(1) --top $(2) --threads $(SIM_THREADS) --seed 1 > $(3) 2>&1
endef
