# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Runs a Tcl script of OpenROAD commands in the layout tool.
LAYOUT_TCL = $(LAYPNR) -exit

# Variables that the layout tool reads beside the stock flow's.
PNR_TOOL_VARIABLES = OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr PNR_SEED=$(FLOW_SEED) UPE_ECO_TOOL_TCL=$(abspath tools/eco.tcl)

# Scripts of the layout tool that the flow sources, for make to follow.
PNR_TOOL_SCRIPTS = tools/eco.tcl

# SYNTHESIS
SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/upe.v
SYNTH_STAGES = $(SYNTH_DIR)/stages

$(SYNTH_NETLIST): $(FLOW_RTL) $(FLOW_SDC_FILES) tools/synth.tcl $(FLOW_VIEWS)
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	UPE_VIEWS=$(PLATFORM_COPY) UPE_TECH_LEF=$(KIT_TECH_LEF) UPE_CELL_LEF=$(KIT_CELL_LEF) \
	UPE_DONT_USE="$(FLOW_DONT_USE)" UPE_THREADS=$(FLOW_THREADS) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $@.tmp $(SYNTH_STAGES) $(FLOW_SDC) $(FLOW_RTL) \
	  >$(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "^(Cells|Registers|Area|WNS|TNS)" $(SYNTH_DIR)/synth.log || true

# SYNTHESIS OF A PATCH
# A small module of changed logic, mapped with the block's cells and register rules, for a join into a netlist.
# Called as $(SYNTH_PATCH) NETLIST TOP SOURCES, with the banned cells in PATCH_DONT_USE.
SYNTH_PATCH_SCRIPTS = tools/synth_patch.tcl
SYNTH_PATCH = UPE_TECH_LEF=$(KIT_TECH_LEF) UPE_CELL_LEF=$(KIT_CELL_LEF) UPE_DONT_USE="$(PATCH_DONT_USE)" \
  UPE_THREADS=$(FLOW_THREADS) $(GATESYN) tools/synth_patch.tcl

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
EQUIV_DIR = $(FLOW_DIR)/eqcheck
EQUIV_NETLIST ?= $(FLOW_DIR)/placed/upe.v

# A bad case counts only where the checker found a difference, never where it gave no answer.
EQUIV_REFUTED = refuted() { grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$1/eqcheck.log; }; refuted

.PHONY: flow-equiv
flow-equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -rL $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/eqcheck_inputs.py --netlist $(EQUIV_NETLIST) --out $(EQUIV_DIR)/in/net.v --drop-port scan_out \
	  --merge-parallel
	$(GATESYN) ref --top upe --lib $(KIT_SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(FLOW_RTL) \
	  >$(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e 's|@LIBS@|$(foreach lib,$(KIT_SLOW_LIB) $(SRAM_LIBS),"$(abspath $(lib))",)|; s|,\]|]|' \
	  tools/eqcheck.yaml >$(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml >eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
