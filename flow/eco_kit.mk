# KIT-UPDATE ECO
# The closed database is taken as it stands. Make builds it only when it is missing, so that a newer flow
# script never reroutes the frozen design under the ECO. ECO_AFTER_FLOW=1 brings it up to date first, for the
# functional ECO's repaired base.
ECO_DIR ?= build/eco
ECO_RESULTS = $(ECO_DIR)/results
ECO_STEPS = $(ECO_DIR)/steps
ECO_REPORTS = $(ECO_DIR)/reports
ECO_KIT = $(KIT_UPDATE_DIR)
ECO_START_DB ?= $(ORFS_RESULTS)/6_final.odb
ECO_START_DEF ?= $(FINAL_DEF)
ECO_AFTER_FLOW ?=
ECO_SEED ?= $(FLOW_SEED)
ECO_ROUTE_ITERATIONS ?= 20
ECO_ROUTE_TRIES ?= 3
ECO_LEGAL_WINDOW ?= 10
ECO_OUTPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def upe.v upe.sdc)
ECO_GDS = $(ECO_RESULTS)/6_final.gds

# Margins and layers as the flow's own.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
ECO_ENV = ECO_KIT=$(ECO_KIT) ECO_START_DB=$(ECO_START_DB) ECO_STEPS=$(ECO_STEPS) ECO_RESULTS=$(ECO_RESULTS) \
  ECO_REPORTS=$(ECO_REPORTS) ECO_SRAM_LIBS="$(SRAM_LIBS)" ECO_SDC=$(FLOW_SDC) ECO_SEED=$(ECO_SEED) \
  ECO_THREADS=$(FLOW_THREADS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) ECO_LEGAL_WINDOW=$(ECO_LEGAL_WINDOW) \
  UPE_HOOKS=$(CURDIR)/flow/hooks \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
  FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))" FILL_CONFIG=$(FLOW_HOME)/platforms/sky130hd/fill.json

# ROUTED REPAIR
# The flow's own repair on extracted wires runs on the first clean route, in a results folder of its own, with
# the updated kit's views and its banned cells added to the flow's.
#
# The clock pins of registers may see at most 150 ps at tt in sign-off, which is 0.24 to 0.28 ns at ss on the
# ECO's gated leaf nets (runs/eco_kit_02.rst, run J). The repair therefore splits clock nets whose registers
# see more than ECO_CLOCK_SLEW at ss, where the closed flow takes 0.25 ns, and copies clock gates as well as
# buffers to do so.
ECO_CLOCK_SLEW ?= 0.22
# A clock net is split only from this many sinks. On the functional ECO's repaired base a clock gate copy with
# three registers stayed at 0.27 ns at ss, and sign-off read 159 ps at tt, so that level splits from two.
ECO_SPLIT_SINKS ?= 4
# The repair sizes drivers to its own wire estimate, and took the five-input AND-OR-invert cells that the swap
# puts in place of a211oi down to drive 0, a four-high pull-up stack that the extraction gave up to 1.6 ns at
# ss on nets of 10 to 30 um. The ECO's repair may not pick that drive (runs/eco_kit_02.rst, runs J and L).
ECO_REPAIR_DONT_USE = sky130_fd_sc_hd__a2111oi_0
ECO_REPAIR = $(abspath $(ECO_DIR))/repair
ECO_REPAIR_ENV = UPE_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) UPE_ECO_SPLIT_SINKS=$(ECO_SPLIT_SINKS) UPE_ECO_CLONE_GATES=1 WORK_HOME=$(ECO_REPAIR) RESULTS_DIR=$(ECO_REPAIR)/results LOG_DIR=$(ECO_REPAIR)/logs \
  REPORTS_DIR=$(ECO_REPAIR)/reports OBJECTS_DIR=$(ECO_REPAIR)/objects UPE_SDC=$(abspath $(FLOW_SDC)) \
  SLOW_LIB_FILES="$(abspath $(KIT_UPDATE_SLOW_LIB) $(SRAM_LIBS))" FAST_LIB_FILES="$(abspath $(KIT_UPDATE_FAST_LIB) $(SRAM_LIBS))" \
  LAYER_PARASITICS_FILE=$(abspath $(KIT_UPDATE_SET_RC)) RCX_RULES=$(abspath $(KIT_UPDATE_RC_RULES)).max.calibre

$(ECO_OUTPUTS) &: flow/eco_kit.tcl flow/eco_kit_finish.tcl flow/eco_kit_views.tcl flow/eco.tcl $(PNR_TOOL_SCRIPTS) \
    $(KIT_UPDATE_VIEWS) $(SRAM_LIBS) $(FLOW_SDC_FILES) \
    $(if $(or $(ECO_AFTER_FLOW),$(if $(wildcard $(ECO_START_DB)),,missing)),$(FINAL_DEF))
	rm -rf $(ECO_RESULTS) $(ECO_STEPS) $(ECO_REPAIR)
	mkdir -p $(ECO_REPORTS) $(ECO_REPAIR)/results
	start=$$(date +%s); \
	$(ECO_ENV) $(LAYOUT_TCL) flow/eco_kit.tcl >$(ECO_DIR)/eco_kit.log 2>&1 || { tail -40 $(ECO_DIR)/eco_kit.log; exit 1; }; \
	echo "swap and first route: $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/runtime.txt; \
	cp $(ECO_STEPS)/4_route.odb $(ECO_REPAIR)/results/5_3_fillcell.odb; \
	cp $(ECO_STEPS)/4_route.sdc $(ECO_REPAIR)/results/5_1_grt.sdc; \
	$(ORFS) $(ECO_REPAIR_ENV) UPE_ECO_DONT_USE="$(FLOW_DONT_USE) $(ECO_REPAIR_DONT_USE) $$(sed 's/#.*//' $(KIT_UPDATE_DONT_USE) | xargs)" \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run >$(ECO_DIR)/eco_repair.log 2>&1; \
	test -f $(ECO_REPAIR)/results/5_route.odb || { tail -40 $(ECO_DIR)/eco_repair.log; exit 1; }; \
	echo "routed repair: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtime.txt; \
	$(ECO_ENV) ECO_REPAIRED_DB=$(ECO_REPAIR)/results/5_route.odb $(LAYOUT_TCL) flow/eco_kit_finish.tcl \
	  >$(ECO_DIR)/eco_kit_finish.log 2>&1 || { tail -40 $(ECO_DIR)/eco_kit_finish.log; exit 1; }; \
	echo "kit-update ECO: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtime.txt
	grep -E "^(banned instances|legalize|nets touched|detailed route|outline)" $(ECO_DIR)/eco_kit.log $(ECO_DIR)/eco_kit_finish.log
	grep -E "^(clock nets split|nets rerouted|nets over the slew limit|worst slack)" $(ECO_DIR)/eco_repair.log

# GDS, merged and mended as the flow does for the closed block.
$(ECO_GDS): $(ECO_RESULTS)/6_final.def $(FLOW_LYT) flow/gds_pins.py flow/gds_holes.py
	mkdir -p $(ECO_DIR)/merge/logs
	$(ORFS) WORK_HOME=$(abspath $(ECO_DIR))/merge RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	  LOG_DIR=$(abspath $(ECO_DIR))/merge/logs KLAYOUT_TECH_FILE=$(abspath $(FLOW_LYT)) do-gds
	klayout -zz -r flow/gds_pins.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }
	klayout -zz -r flow/gds_holes.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }

# REFERENCE NETLIST AT THE UPDATED KIT
# The closed design's synthesized netlist holds banned cells, which the updated Liberty no longer describes, so
# the ECO's sign-off compares against the same RTL synthesized with those cells left out.
ECO_SYNTH_NETLIST = $(ECO_DIR)/reference.v

$(ECO_SYNTH_NETLIST): $(KIT_UPDATE_DONT_USE) $(FLOW_RTL) $(FLOW_SDC_FILES) $(FLOW_VIEWS)
	$(MAKE) --no-print-directory flow-synth SYNTH_DIR=$(ECO_DIR)/reference \
	  FLOW_DONT_USE="$(FLOW_DONT_USE) $$(tr '\n' ' ' <$(KIT_UPDATE_DONT_USE))"
	cp $(ECO_DIR)/reference/upe.v $@

.PHONY: eco eco-gds eco-synth eco-check-banned eco-check-banned-bad eco-equiv eco-timing eco-timing-start
eco-synth: $(ECO_SYNTH_NETLIST)
eco: $(ECO_OUTPUTS)
eco-gds: $(ECO_GDS)

# BANNED CELLS
eco-check-banned: $(ECO_RESULTS)/upe.v $(KIT_UPDATE_DONT_USE)
	$(PYTHON) scripts/check_banned.py --netlist $< --dont-use $(KIT_UPDATE_DONT_USE) --rule

# The closed database holds banned cells, so the check must fail on it by its own verdict.
eco-check-banned-bad: $(KIT_UPDATE_DONT_USE)
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/check_banned.py --def $(ECO_START_DEF) --dont-use $(KIT_UPDATE_DONT_USE) --rule \
	  >$(ECO_DIR)/check_banned_bad.log; test $$? -eq 1
	grep -q "^FAIL [0-9]* banned instances" $(ECO_DIR)/check_banned_bad.log
	@echo "banned cell check rejects the closed database"

# EQUIVALENCE
# The synthesized netlist of the closed design serves only as hints, and is not rebuilt.
eco-equiv: $(ECO_RESULTS)/upe.v
	$(MAKE) --no-print-directory flow-equiv EQUIV_NETLIST=$(ECO_RESULTS)/upe.v EQUIV_DIR=$(ECO_DIR)/equiv \
	  -o $(SYNTH_NETLIST) -o $(ECO_RESULTS)/upe.v

# TIMING WITH EXTRACTED PARASITICS
# The ECO result at the updated kit, and the closed database with its own cells at the old and the new
# capacitance.
KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_TIMING = ECO_SRAM_LIBS="$(SRAM_LIBS)" ECO_SDC=$(FLOW_SDC) ECO_THREADS=$(FLOW_THREADS) $(LAYOUT_TCL) \
  flow/eco_kit_timing.tcl

eco-timing: $(ECO_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	ECO_TIMING_DB=$< ECO_TIMING_OUT=$(ECO_REPORTS)/timing_eco \
	  ECO_SLOW_LIB=$(KIT_UPDATE_SLOW_LIB) ECO_FAST_LIB=$(KIT_UPDATE_FAST_LIB) \
	  ECO_RULES_MAX=$(KIT_UPDATE_RC_RULES).max.calibre ECO_RULES_MIN=$(KIT_UPDATE_RC_RULES).min.calibre \
	  $(ECO_TIMING) >$(ECO_REPORTS)/timing_eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/timing_eco.log; exit 1; }
	grep -E "worst setup|^tns|misses" $(ECO_REPORTS)/timing_eco/timing.rpt

eco-timing-start: $(KIT_UPDATE_VIEWS)
	for rc in old new; do \
	  rules=$(KIT_RULES); [ $$rc = new ] && rules=$(KIT_UPDATE_RC_RULES); \
	  ECO_TIMING_DB=$(ECO_START_DB) ECO_TIMING_OUT=$(ECO_REPORTS)/timing_start_$$rc \
	    ECO_SLOW_LIB=$(KIT_SLOW_LIB) ECO_FAST_LIB=$(KIT_FAST_LIB) \
	    ECO_RULES_MAX=$$rules.max.calibre ECO_RULES_MIN=$$rules.min.calibre \
	    $(ECO_TIMING) >$(ECO_REPORTS)/timing_start_$$rc.log 2>&1 || { tail -20 $(ECO_REPORTS)/timing_start_$$rc.log; exit 1; }; \
	  echo "closed database, $$rc capacitance:"; grep -E "worst setup|^tns|misses" $(ECO_REPORTS)/timing_start_$$rc/timing.rpt; \
	done
