# FUNCTIONAL ECO: DESIGN REPAIRS AND SRAM SELECTS HELD FROM POWER-UP
# The locked RTL is copied and patched under ECO2_DIR. The repaired copy, without the SRAM hold, runs the closed
# block's flow and the kit-update ECO in folders of their own, and the hold ECO starts from that routed database.
ECO2_DIR ?= build/eco2
ECO2_RESULTS = $(ECO2_DIR)/results
ECO2_STEPS = $(ECO2_DIR)/steps
ECO2_REPORTS = $(ECO2_DIR)/reports
ECO2_PATCHES = $(sort $(wildcard eco/*.patch))
ECO2_REPAIR_PATCH = eco/repair.patch
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_KIT_DIR = $(ECO2_DIR)/kit
ECO2_START_DB = $(ECO2_KIT_DIR)/results/6_final.odb
ECO2_BASE_SYNTH = $(ECO2_KIT_DIR)/reference.v
ECO2_OUTPUTS = $(addprefix $(ECO2_RESULTS)/,6_final.odb 6_final.def upe.v upe.sdc scan_chains.txt)
ECO2_GDS = $(ECO2_RESULTS)/6_final.gds

# PATCHED COPY
# The copy holds every locked RTL file and the four-state bench, patched, and the files that the patches add.
# Its design description is design.json with the copy's files in place of the locked ones.
ECO2_RTL_DIR = $(ECO2_DIR)/rtl
ECO2_RTL_STAMP = $(ECO2_DIR)/rtl.stamp
ECO2_DESIGN = $(ECO2_DIR)/design.json
ECO2_FOUR_STATE_TB = $(ECO2_DIR)/scripts/four_state_tb.sv

# REPAIRED BASE
# The locked RTL with the design repairs alone. Its layout is that of the closed block and the kit-update ECO,
# each run again by make in the level's folders whenever the copy or a flow script changes. The pins are those
# of the closed block, and the packet buffers' capture registers are placed free.
ECO2_BASE_DIR = $(ECO2_DIR)/base
ECO2_BASE_RTL_DIR = $(ECO2_BASE_DIR)/rtl
ECO2_BASE_STAMP = $(ECO2_BASE_DIR)/rtl.stamp
ECO2_PIN_PLACES = $(ORFS_RESULTS)/3_2_place_iop.tcl
ECO2_CHAIN = FLOW_DIR=$(ECO2_FLOW_DIR) ECO_DIR=$(ECO2_KIT_DIR) FLOW_RTL="$$(cat $(ECO2_BASE_STAMP))" FLOW_PACKET_CAPTURE=free \
  FLOW_PIN_PLACES=$(ECO2_PIN_PLACES) ECO_SPLIT_SINKS=2

$(ECO2_BASE_STAMP): $(FLOW_RTL) $(ECO2_REPAIR_PATCH)
	rm -rf $(ECO2_BASE_RTL_DIR)
	mkdir -p $(ECO2_BASE_RTL_DIR)
	cp $(FLOW_RTL) $(ECO2_BASE_RTL_DIR)
	patch -p1 -d $(ECO2_BASE_DIR) --no-backup-if-mismatch <$(ECO2_REPAIR_PATCH)
	echo $(addprefix $(ECO2_BASE_RTL_DIR)/,$(notdir $(FLOW_RTL))) >$@

# The stamp is touched only when the chain rebuilt its database or reference, so the hold ECO runs again only
# then.
ECO2_BASE_DONE = $(ECO2_DIR)/base.done

.PHONY: eco2-base eco2-base-force
eco2-base: $(ECO2_BASE_DONE)

$(ECO2_BASE_DONE): $(ECO2_BASE_STAMP) $(FLOW_DIR)/placed/upe.def eco2-base-force
	$(MAKE) --no-print-directory $(ECO2_CHAIN) ECO_AFTER_FLOW=1 eco eco-synth
	if [ ! -f $@ ] || [ $(ECO2_START_DB) -nt $@ ] || [ $(ECO2_BASE_SYNTH) -nt $@ ]; then touch $@; fi

eco2-base-force:

$(ECO2_RTL_STAMP): $(FLOW_RTL) scripts/four_state_tb.sv $(ECO2_PATCHES) design.json scripts/eco_design.py
	rm -rf $(ECO2_RTL_DIR) $(ECO2_DIR)/scripts
	mkdir -p $(ECO2_RTL_DIR) $(ECO2_DIR)/scripts
	cp $(FLOW_RTL) $(ECO2_RTL_DIR)
	cp scripts/four_state_tb.sv $(ECO2_DIR)/scripts
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_DIR) --no-backup-if-mismatch <$$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design design.json --rtl $(ECO2_RTL_DIR) --out $(ECO2_DESIGN) >$@.tmp
	mv $@.tmp $@

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_RTL_STAMP)

# UNREPAIRED COPY
# Every patch but the design repairs, for the bad cases of the repairs' benches.
ECO2_UNREPAIRED_DIR = $(ECO2_DIR)/unrepaired
ECO2_UNREPAIRED_PATCHES = $(filter-out $(ECO2_REPAIR_PATCH),$(ECO2_PATCHES))
ECO2_UNREPAIRED_STAMP = $(ECO2_UNREPAIRED_DIR)/rtl.stamp

$(ECO2_UNREPAIRED_STAMP): $(FLOW_RTL) scripts/four_state_tb.sv $(ECO2_UNREPAIRED_PATCHES) design.json scripts/eco_design.py
	rm -rf $(ECO2_UNREPAIRED_DIR)
	mkdir -p $(ECO2_UNREPAIRED_DIR)/rtl $(ECO2_UNREPAIRED_DIR)/scripts
	cp $(FLOW_RTL) $(ECO2_UNREPAIRED_DIR)/rtl
	cp scripts/four_state_tb.sv $(ECO2_UNREPAIRED_DIR)/scripts
	for patch in $(ECO2_UNREPAIRED_PATCHES); do \
	  patch -p1 -d $(ECO2_UNREPAIRED_DIR) --no-backup-if-mismatch <$$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design design.json --rtl $(ECO2_UNREPAIRED_DIR)/rtl \
	  --out $(ECO2_UNREPAIRED_DIR)/design.json >$@.tmp
	mv $@.tmp $@

# FULL RESYNTHESIS
# The patched RTL synthesized as the kit-update ECO's reference is, with the updated kit's banned cells left out.
# Its stages guide the equivalence checks of the level. As a reference it left 22 registers undecided.
ECO2_RESYNTH_DIR = $(ECO2_DIR)/resynth
ECO2_RESYNTH_NETLIST = $(ECO2_DIR)/resynth.v

$(ECO2_RESYNTH_NETLIST): $(ECO2_RTL_STAMP) $(KIT_UPDATE_DONT_USE) $(FLOW_SDC_FILES) $(FLOW_VIEWS)
	$(MAKE) --no-print-directory flow-synth SYNTH_DIR=$(ECO2_RESYNTH_DIR) FLOW_RTL="$$(cat $(ECO2_RTL_STAMP))" \
	  FLOW_DONT_USE="$(FLOW_DONT_USE) $$(tr '\n' ' ' <$(KIT_UPDATE_DONT_USE))"
	cp $(ECO2_RESYNTH_DIR)/upe.v $@

.PHONY: eco2-resynth
eco2-resynth: $(ECO2_RESYNTH_NETLIST)

# REFERENCE NETLIST
# Only the logic that the patch changes is synthesized anew. A generated module holds the patched copy's hold
# unit and, for every macro pin whose patched expression is its old one ORed with the hold, that OR. It is
# synthesized alone with the updated kit's banned cells left out and joined to the kit-update ECO's reference
# netlist at the macro pins, so the rest of the reference is the netlist that upe_eco's sign-off proved.
ECO2_PATCH_DIR = $(ECO2_DIR)/patch
ECO2_PATCH_RTL = $(ECO2_PATCH_DIR)/upe_eco2_patch.sv
ECO2_PATCH_MAP = $(ECO2_PATCH_DIR)/gates.json
ECO2_PATCH_NETLIST = $(ECO2_PATCH_DIR)/patch.v
ECO2_SYNTH_NETLIST = $(ECO2_DIR)/reference.v

$(ECO2_PATCH_RTL) $(ECO2_PATCH_MAP) &: $(ECO2_RTL_STAMP) $(ECO2_BASE_STAMP) scripts/eco2_patch_rtl.py
	mkdir -p $(ECO2_PATCH_DIR)
	$(PYTHON) scripts/eco2_patch_rtl.py --locked $(ECO2_BASE_RTL_DIR) --patched $(ECO2_RTL_DIR) --out $(ECO2_PATCH_RTL) \
	  --map $(ECO2_PATCH_MAP)

$(ECO2_PATCH_NETLIST): PATCH_DONT_USE = $(FLOW_DONT_USE) $$(tr '\n' ' ' <$(KIT_UPDATE_DONT_USE))
$(ECO2_PATCH_NETLIST): $(ECO2_PATCH_RTL) $(KIT_UPDATE_DONT_USE) $(SYNTH_PATCH_SCRIPTS)
	$(SYNTH_PATCH) $@.tmp upe_eco2_patch $(ECO2_RTL_DIR)/upe_sram_hold.sv $(ECO2_PATCH_RTL) \
	  >$(ECO2_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_PATCH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "^(cells|registers)" $(ECO2_PATCH_DIR)/synth.log

$(ECO2_SYNTH_NETLIST): $(ECO2_BASE_DONE) $(ECO2_PATCH_NETLIST) $(ECO2_PATCH_MAP) scripts/eco2_reference.py
	$(PYTHON) scripts/eco2_reference.py --base $(ECO2_BASE_SYNTH) --patch $(ECO2_PATCH_NETLIST) \
	  --map $(ECO2_PATCH_MAP) --out $@.tmp
	mv $@.tmp $@

# The bad copy's first gate reads another macro pin's old value.
ECO2_SYNTH_BAD = $(ECO2_PATCH_DIR)/reference_bad.v

$(ECO2_SYNTH_BAD): $(ECO2_BASE_DONE) $(ECO2_PATCH_NETLIST) $(ECO2_PATCH_MAP) scripts/eco2_reference.py
	$(PYTHON) scripts/eco2_reference.py --base $(ECO2_BASE_SYNTH) --patch $(ECO2_PATCH_NETLIST) \
	  --map $(ECO2_PATCH_MAP) --out $@ --bad

# Both scripts must stop where the text does not have the form they take: a wrapper pin whose patched
# expression is not its old one ORed with the hold, and a gated macro that the base netlist lacks.
ECO2_PATCH_BAD = $(ECO2_PATCH_DIR)/bad

.PHONY: eco2-patch-bad eco2-join-bad
eco2-patch-bad: $(ECO2_RTL_STAMP) $(ECO2_BASE_STAMP) scripts/eco2_patch_rtl.py
	rm -rf $(ECO2_PATCH_BAD)
	mkdir -p $(ECO2_PATCH_BAD)/rtl
	cp $(ECO2_RTL_DIR)/*.sv $(ECO2_PATCH_BAD)/rtl
	sed -i 's/(~port1_select | hold)/(~port1_select \& hold)/' $(ECO2_PATCH_BAD)/rtl/upe_sram_context.sv
	$(PYTHON) scripts/eco2_patch_rtl.py --locked $(ECO2_BASE_RTL_DIR) --patched $(ECO2_PATCH_BAD)/rtl --out $(ECO2_PATCH_BAD)/patch.sv \
	  --map $(ECO2_PATCH_BAD)/gates.json >$(ECO2_PATCH_BAD)/patch.log; test $$? -eq 1
	grep -q "^FAIL upe_sram_context.u_macro.csb1: '~port1_select & hold' is not '~port1_select | hold'" \
	  $(ECO2_PATCH_BAD)/patch.log
	@echo "patch generator rejects a select gated by AND"

eco2-join-bad: $(ECO2_BASE_DONE) $(ECO2_PATCH_NETLIST) $(ECO2_PATCH_MAP) scripts/eco2_reference.py
	mkdir -p $(ECO2_PATCH_BAD)
	sed 's/u_lookup\.u_context_3\.u_macro/u_lookup.u_context_9.u_macro/' $(ECO2_PATCH_MAP) >$(ECO2_PATCH_BAD)/gates.json
	$(PYTHON) scripts/eco2_reference.py --base $(ECO2_BASE_SYNTH) --patch $(ECO2_PATCH_NETLIST) \
	  --map $(ECO2_PATCH_BAD)/gates.json --out $(ECO2_PATCH_BAD)/reference.v >$(ECO2_PATCH_BAD)/join.log; test $$? -eq 1
	grep -q "^FAIL macro u_lookup.u_context_9.u_macro found 0 times in the base netlist" $(ECO2_PATCH_BAD)/join.log
	@echo "join rejects a gated macro that the base netlist lacks"

.PHONY: eco2-patch eco2-synth eco2-reference-equiv eco2-reference-equiv-bad
eco2-patch: $(ECO2_PATCH_NETLIST)
eco2-synth: $(ECO2_SYNTH_NETLIST)

# The reference against the patched RTL, with the full resynthesis's stages as hints.
eco2-reference-equiv: $(ECO2_SYNTH_NETLIST) $(ECO2_RESYNTH_NETLIST)
	$(MAKE) --no-print-directory flow-equiv EQUIV_NETLIST=$(ECO2_SYNTH_NETLIST) EQUIV_DIR=$(ECO2_DIR)/reference_equiv \
	  FLOW_RTL="$$(cat $(ECO2_RTL_STAMP))" SYNTH_DIR=$(ECO2_RESYNTH_DIR) -o $(ECO2_RESYNTH_DIR)/upe.v \
	  -o $(ECO2_SYNTH_NETLIST)

eco2-reference-equiv-bad: $(ECO2_SYNTH_BAD) $(ECO2_RESYNTH_NETLIST)
	-$(MAKE) --no-print-directory flow-equiv EQUIV_NETLIST=$(ECO2_SYNTH_BAD) EQUIV_DIR=$(ECO2_DIR)/reference_equiv_bad \
	  FLOW_RTL="$$(cat $(ECO2_RTL_STAMP))" SYNTH_DIR=$(ECO2_RESYNTH_DIR) -o $(ECO2_RESYNTH_DIR)/upe.v \
	  -o $(ECO2_SYNTH_BAD) >$(ECO2_DIR)/reference_equiv_bad.log 2>&1
	$(EQUIV_REFUTED) $(ECO2_DIR)/reference_equiv_bad
	@echo "equivalence check rejects a reference whose select gate reads another pin"

# LAYOUT
# The hold flops take the names that synthesis gives the patched registers.
ECO2_HOLD_FIRST = u_sram_hold.meta_q$$_DFF_PN1_
ECO2_HOLD_LAST = u_sram_hold.hold_q$$_DFF_PN1_
ECO2_HOLD_WIRE ?= 600
ECO2_ENV = ECO_KIT=$(ECO_KIT) ECO_START_DB=$(ECO2_START_DB) ECO_STEPS=$(ECO2_STEPS) ECO_RESULTS=$(ECO2_RESULTS) \
  ECO_REPORTS=$(ECO2_REPORTS) ECO_SRAM_LIBS="$(SRAM_LIBS)" ECO_SDC=$(FLOW_SDC) ECO_SEED=$(ECO_SEED) \
  ECO_THREADS=$(FLOW_THREADS) ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) UPE_HOOKS=$(CURDIR)/flow/hooks \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
  ECO_PIN_BOXES=$(ECO2_PIN_BOXES) ECO_CHAINS=$(ECO2_FLOW_DIR)/placed/scan_chains.txt ECO_HOLD_FIRST='$(ECO2_HOLD_FIRST)' ECO_HOLD_LAST='$(ECO2_HOLD_LAST)' \
  ECO_HOLD_WIRE=$(ECO2_HOLD_WIRE) FILL_CELLS="$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))" \
  FILL_CONFIG=$(FLOW_HOME)/platforms/sky130hd/fill.json

# The closed block's pin shapes, which the layout of the level takes back.
ECO2_PIN_BOXES = $(ECO2_DIR)/pin_boxes.txt

$(ECO2_PIN_BOXES): $(FINAL_DEF) scripts/pin_boxes.py
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/pin_boxes.py --def $(FINAL_DEF) --out $@

$(ECO2_OUTPUTS) &: flow/eco_hold.tcl flow/eco_kit_views.tcl $(ECO2_PIN_BOXES) $(KIT_UPDATE_VIEWS) $(SRAM_LIBS) $(FLOW_SDC_FILES) \
    $(ECO2_BASE_DONE)
	rm -rf $(ECO2_RESULTS) $(ECO2_STEPS)
	mkdir -p $(ECO2_REPORTS)
	start=$$(date +%s); \
	$(ECO2_ENV) $(LAYOUT_TCL) flow/eco_hold.tcl >$(ECO2_DIR)/eco_hold.log 2>&1 || { tail -40 $(ECO2_DIR)/eco_hold.log; exit 1; }; \
	echo "functional ECO: $$(( $$(date +%s) - start )) s" | tee $(ECO2_DIR)/runtime.txt
	grep -E "^(start:|select gates|nets with changed pins|detailed route|outline|cells added)" $(ECO2_DIR)/eco_hold.log

$(ECO2_GDS): $(ECO2_RESULTS)/6_final.def $(FLOW_LYT) flow/gds_pins.py flow/gds_holes.py
	mkdir -p $(ECO2_DIR)/merge/logs
	$(ORFS) WORK_HOME=$(abspath $(ECO2_DIR))/merge RESULTS_DIR=$(abspath $(ECO2_RESULTS)) \
	  LOG_DIR=$(abspath $(ECO2_DIR))/merge/logs KLAYOUT_TECH_FILE=$(abspath $(FLOW_LYT)) do-gds
	klayout -zz -r flow/gds_pins.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }
	klayout -zz -r flow/gds_holes.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }

.PHONY: eco2 eco2-gds eco2-timing eco2-capture-report eco2-check-banned eco2-equiv eco2-scan-shift eco2-clock-report views-eco2
eco2: $(ECO2_OUTPUTS)
eco2-gds: $(ECO2_GDS)

eco2-timing: $(ECO2_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	ECO_TIMING_DB=$< ECO_TIMING_OUT=$(ECO2_REPORTS)/timing \
	  ECO_SLOW_LIB=$(KIT_UPDATE_SLOW_LIB) ECO_FAST_LIB=$(KIT_UPDATE_FAST_LIB) \
	  ECO_RULES_MAX=$(KIT_UPDATE_RC_RULES).max.calibre ECO_RULES_MIN=$(KIT_UPDATE_RC_RULES).min.calibre \
	  $(ECO_TIMING) >$(ECO2_REPORTS)/timing.log 2>&1 || { tail -20 $(ECO2_REPORTS)/timing.log; exit 1; }
	grep -E "worst setup|^tns|misses" $(ECO2_REPORTS)/timing/timing.rpt

# OWN CHECKS
eco2-check-banned: $(ECO2_RESULTS)/upe.v $(KIT_UPDATE_DONT_USE)
	$(PYTHON) scripts/check_banned.py --netlist $< --dont-use $(KIT_UPDATE_DONT_USE) --rule

# The floorplan and scan check and the cut count of the closed block, on the repaired base's placement and global
# route, from which the level's layout follows. The bad cases write their logs in the base's folder.
.PHONY: eco2-base-check eco2-base-check-bad eco2-base-cuts eco2-base-cuts-bad
eco2-base-check: $(ECO2_BASE_DONE)
	$(MAKE) --no-print-directory $(ECO2_CHAIN) flow-check

eco2-base-check-bad: $(ECO2_BASE_STAMP)
	$(MAKE) --no-print-directory $(ECO2_CHAIN) flow-check-bad

eco2-base-cuts: $(ECO2_BASE_DONE)
	$(MAKE) --no-print-directory $(ECO2_CHAIN) flow-cuts

eco2-base-cuts-bad: $(ECO2_BASE_STAMP)
	$(MAKE) --no-print-directory $(ECO2_CHAIN) flow-cuts-bad

# The synthesis stages of the patched RTL serve as hints.
eco2-equiv: $(ECO2_RESULTS)/upe.v $(ECO2_RESYNTH_NETLIST)
	$(MAKE) --no-print-directory flow-equiv EQUIV_NETLIST=$(ECO2_RESULTS)/upe.v EQUIV_DIR=$(ECO2_DIR)/equiv \
	  FLOW_RTL="$$(cat $(ECO2_RTL_STAMP))" SYNTH_DIR=$(ECO2_RESYNTH_DIR) -o $(ECO2_RESYNTH_DIR)/upe.v -o $(ECO2_RESULTS)/upe.v

eco2-scan-shift: $(ECO2_RESULTS)/upe.v
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO2_RESULTS)/upe.v --chains $(ECO2_RESULTS)/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(ECO2_DIR)/scan_shift --threads $(FLOW_THREADS)

eco2-clock-report: $(ECO2_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	$(MAKE) --no-print-directory flow-clock-report CLOCK_DB=$(ECO2_RESULTS)/6_final.odb CLOCK_WORK=$(ECO2_DIR)/clock_report \
	  KIT_SLOW_LIB=$(abspath $(KIT_UPDATE_SLOW_LIB)) KIT_TYPICAL_LIB=$(abspath $(KIT_UPDATE_TYPICAL_LIB)) \
	  KIT_FAST_LIB=$(abspath $(KIT_UPDATE_FAST_LIB)) RC_RULES=$(abspath $(KIT_UPDATE_RC_RULES))

# The level's layout picture, committed as doc/upe_eco2.png.
.PHONY: eco2-picture
eco2-picture: $(ECO2_GDS)
	klayout -zz -r scripts/layout_picture.py -rd layout=$< -rd layers=$(FLOW_LYP) -rd width=1600 \
	  -rd out=$(ECO2_DIR)/upe_eco2.png

# The packet buffers' capture registers at the updated kit.
eco2-capture-report: $(ECO2_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	mkdir -p $(ECO2_DIR)/capture
	$(CAPTURE_ENV) CAPTURE_DB=$(ECO2_RESULTS)/6_final.odb CAPTURE_WORK=$(ECO2_DIR)/capture \
	  CAPTURE_SLOW_LIB=$(KIT_UPDATE_SLOW_LIB) CAPTURE_RULES=$(KIT_UPDATE_RC_RULES).max.calibre $(LAYOUT_TCL) \
	  scripts/capture_report.tcl >$(ECO2_DIR)/capture/capture.log 2>&1; status=$$?; \
	  grep -E "^(u_inp|FAIL)" $(ECO2_DIR)/capture/capture.log | tee $(ECO2_DIR)/capture.txt; exit $$status

views-eco2:
	$(MAKE) --no-print-directory views-eco VIEWS_ECO_DIR=build/views-eco2 VIEWS_ECO_DB=$(ECO2_RESULTS)/6_final.odb \
	  VIEWS_ECO_GDS=$(ECO2_GDS)

# FOUR-STATE SIMULATION OF THE PATCH
ECO2_FOUR_STATE = sim-four-state-eco2-rtl sim-four-state-eco2-rtl-bad sim-four-state-eco2 sim-four-state-eco2-bad
$(ECO2_FOUR_STATE): FOUR_STATE_BENCH = $(abspath $(wildcard macros/*.v) $(ECO2_FOUR_STATE_TB))

.PHONY: sim-four-state-eco2-rtl sim-four-state-eco2-rtl-bad sim-four-state-eco2 sim-four-state-eco2-bad
sim-four-state-eco2-rtl: $(ECO2_RTL_STAMP)
	$(call four_state_good,eco2_rtl,$(abspath $(shell cat $(ECO2_RTL_STAMP))))

sim-four-state-eco2-rtl-bad: $(ECO2_RTL_STAMP)
	$(call four_state_bad,eco2_rtl_bad,$(abspath $(shell cat $(ECO2_RTL_STAMP))))

sim-four-state-eco2: $(ECO2_RESULTS)/upe.v $(ECO2_RTL_STAMP)
	$(call four_state_good,eco2,$(abspath $(ECO2_RESULTS)/upe.v))

sim-four-state-eco2-bad: $(ECO2_RESULTS)/upe.v $(ECO2_RTL_STAMP)
	$(call four_state_bad,eco2_bad,$(abspath $(ECO2_RESULTS)/upe.v))

# RESET ORDER
# The core synchronizer must take the fall of rst_n no later than any macro is deselected by it, so that no
# access is cut before the core reset is under way. The synchronizer's setup slack on the latest fall must
# exceed that of each of the 26 gated macro pins on the earliest fall by ECO2_ORDER_MARGIN, at ss and at ff.
# The bad case asks for more than a clock period and must fail.
ECO2_ORDER_MARGIN ?= 0.3
ECO2_ORDER = ORDER_THREADS=$(FLOW_THREADS) ORDER_SLOW_LIB=$(KIT_UPDATE_SLOW_LIB) ORDER_FAST_LIB=$(KIT_UPDATE_FAST_LIB) \
  ORDER_SRAM_LIBS="$(SRAM_LIBS)" ORDER_DB=$(ECO2_RESULTS)/6_final.odb ORDER_SDC=$(FLOW_SDC) \
  ORDER_RULES_MAX=$(KIT_UPDATE_RC_RULES).max.calibre ORDER_RULES_MIN=$(KIT_UPDATE_RC_RULES).min.calibre \
  ORDER_SYNC_PIN='u_core_reset_sync.meta_q$$_DFF_P_/D' ORDER_PINS=26

.PHONY: eco2-reset-order eco2-reset-order-bad
eco2-reset-order: $(ECO2_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	mkdir -p $(ECO2_DIR)/reset_order
	$(ECO2_ORDER) ORDER_MARGIN=$(ECO2_ORDER_MARGIN) ORDER_WORK=$(ECO2_DIR)/reset_order $(LAYOUT_TCL) scripts/reset_order.tcl \
	  >$(ECO2_DIR)/reset_order.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(ECO2_DIR)/reset_order.log; exit $$status

eco2-reset-order-bad: $(ECO2_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	mkdir -p $(ECO2_DIR)/reset_order_bad
	$(ECO2_ORDER) ORDER_MARGIN=13.0 ORDER_WORK=$(ECO2_DIR)/reset_order_bad $(LAYOUT_TCL) scripts/reset_order.tcl \
	  >$(ECO2_DIR)/reset_order_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL ss: .* under the margin of 13.0 ns" $(ECO2_DIR)/reset_order_bad.log
	@echo "reset order check rejects a margin above the clock period"
