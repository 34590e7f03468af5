# SOURCES AND SETTINGS
FLOW_DIR ?= build/flow
PLATFORM_COPY ?= build/platform
FLOW_RTL ?= rtl/upe_pkg.sv $(filter-out rtl/upe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/upe_func.sdc
FLOW_SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_THREADS ?= 8
FLOW_SEED ?= 17
FLOW_PACKET_CAPTURE ?= buffer
# Pins of another run, as place_pin commands, take the place of pin placement. Empty lets the flow place them.
FLOW_PIN_PLACES ?=
PYTHON ?= python3

# Core size from the cell area of the netlist at RTL freeze, so that the outline stays fixed. Empty takes
# the netlist's own area.
FLOW_CELL_AREA ?= 400623.0

KIT = $(PDK_ROOT)/sky130A/libs.ref
KIT_SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_FAST_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(SRAMS:%=$(PLATFORM_COPY)/%.lib)
SRAM_LEFS = $(SRAMS:%=$(PLATFORM_COPY)/%.lef)
FLOW_VIEWS = $(SRAM_LIBS) $(SRAM_LEFS)
FLOW_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

include tools/tools.mk

# SRAM VIEWS
$(FLOW_VIEWS) &: flow/prepare_views.py
	$(PYTHON) flow/prepare_views.py --kit $(KIT)/sky130_sram_macros --out $(PLATFORM_COPY)

# The stock flow copies the constraints into its own folder, so it gets a file that sources them in place.
$(FLOW_DIR)/upe.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	echo "source $(abspath $(FLOW_SDC))" >$@

# FLOORPLAN
$(FLOW_DIR)/floorplan/floorplan.mk: $(SYNTH_NETLIST) flow/floorplan.py $(SRAM_LEFS)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(KIT_CELL_LEF) $(SRAM_LEFS) \
	  $(if $(FLOW_CELL_AREA),--cell-area $(FLOW_CELL_AREA)) --out $(dir $@)

# LAYOUT THROUGH GLOBAL PLACEMENT
ORFS_WORK = $(abspath $(FLOW_DIR))
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/upe/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) UPE_ROOT=$(CURDIR) UPE_FLOW_DIR=$(abspath $(FLOW_DIR)) \
  UPE_PLATFORM_COPY=$(abspath $(PLATFORM_COPY)) UPE_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  UPE_SDC=$(abspath $(FLOW_DIR)/upe.sdc) NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) \
  UPE_PACKET_CAPTURE=$(FLOW_PACKET_CAPTURE) FOOTPRINT_TCL=$(FLOW_PIN_PLACES) $(PNR_TOOL_VARIABLES)
PLACE_STEPS = do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

PLACE_SCRIPTS = flow/macro_place.tcl flow/pdn.tcl flow/edge_blockages.tcl flow/unit_regions.tcl flow/pins.tcl \
  flow/scan_replace.tcl flow/scan_stitch.tcl $(addprefix flow/hooks/,post_synth.tcl post_macro_place.tcl post_pdn.tcl \
  post_global_place.tcl post_place_repair.tcl pad_tie_cells.tcl)

$(FLOW_DIR)/placed/upe.def: $(FLOW_DIR)/floorplan/floorplan.mk $(FLOW_DIR)/upe.sdc $(FLOW_SDC_FILES) $(PLACE_SCRIPTS) flow/config.mk \
    $(FLOW_PIN_PLACES)
	rm -rf $(addprefix $(ORFS_WORK)/,results logs reports objects) $(dir $@)
	mkdir -p $(dir $@)
	start=$$(date +%s); \
	for step in $(PLACE_STEPS); do $(ORFS) $$step || exit 1; done; \
	echo "flow through global placement: $$(( $$(date +%s) - start )) s" | tee $(dir $@)runtime.txt

# CLOCK TREE, ROUTING AND GDS
# Each stage keeps its database and restarts from the one before, so a change reruns from the stage it touches.
# The clock tree starts from the placement that timing repair left.
CTS_DB = $(ORFS_RESULTS)/4_cts.odb
GRT_DB = $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_DB = $(ORFS_RESULTS)/5_3_fillcell.odb
ROUTE_DB = $(ORFS_RESULTS)/5_route.odb
FINAL_DEF = $(ORFS_RESULTS)/6_final.def
FINAL_GDS = $(ORFS_RESULTS)/6_final.gds

CTS_SCRIPTS = flow/clock_trunk.tcl flow/clock_balance.tcl flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl

$(CTS_DB): $(FLOW_DIR)/placed/upe.def $(CTS_SCRIPTS)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts
	$(ORFS) do-4_cts

$(GRT_DB): $(CTS_DB) flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
	$(ORFS) do-5_1_grt

$(ROUTED_DB): $(GRT_DB)
	for step in do-5_2_route do-5_3_fillcell; do $(ORFS) $$step || exit 1; done

# ECO ON THE ROUTED DATABASE
# Slew and load are repaired again on extracted wires, setup and hold after them, and the clock nets that are
# slow once routed get a second driver; the result takes the place of the router's database for fill and the
# final report. FLOW_ECO=0 keeps the router's database.
FLOW_ECO ?= 1

$(ROUTE_DB): $(ROUTED_DB) flow/eco.tcl $(PNR_TOOL_SCRIPTS) flow/hooks/pre_global_route.tcl
	rm -f $@
	if [ "$(FLOW_ECO)" = 1 ]; then \
	  $(ORFS) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run && test -f $@; \
	else \
	  $(ORFS) do-5_route; \
	fi
	$(ORFS) do-5_route.sdc

$(FINAL_DEF): $(ROUTE_DB)
	for step in do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; do $(ORFS) $$step || exit 1; done

# The stock technology file streams metal fill to no layer of the kit, so a copy maps it.
FLOW_LYT = $(PLATFORM_COPY)/sky130hd.lyt
$(FLOW_LYT): flow/prepare_lyt.py
	$(PYTHON) flow/prepare_lyt.py --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --out $@

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_LYT) flow/gds_pins.py flow/gds_holes.py
	$(ORFS) KLAYOUT_TECH_FILE=$(abspath $(FLOW_LYT)) do-gds
	klayout -zz -r flow/gds_pins.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }
	klayout -zz -r flow/gds_holes.py -rd gds=$@ -rd top=upe || { rm -f $@; exit 1; }

.PHONY: flow-cts flow-grt flow-route flow-eco flow-final flow-gds
flow-cts: $(CTS_DB)
flow-grt: $(GRT_DB)
flow-eco: $(ROUTE_DB)
flow-route: $(ROUTE_DB)
flow-final: $(FINAL_DEF)
flow-gds: $(FINAL_GDS)

# CLOCK TREE REPORT
# Latency and skew at every corner, from the routed database with extracted parasitics. The tree alone can be
# judged on the clock tree database with estimated wires (CLOCK_STAGE=cts).
KIT_TYPICAL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CLOCK_STAGE ?= route
CLOCK_DB = $(if $(filter cts,$(CLOCK_STAGE)),$(CTS_DB),$(ROUTE_DB))
CLOCK_RC = $(if $(filter cts,$(CLOCK_STAGE)),placement placement placement,$(RC_RULES).max.calibre $(RC_RULES).nom.calibre $(RC_RULES).min.calibre)
CLOCK_LIMITS ?=
comma := ,
space := $(subst ,, )
corner_libs = $(subst $(space),$(comma),$(strip $(1) $(abspath $(SRAM_LIBS))))
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --tool "$(LAYOUT_TCL)" --db $(CLOCK_DB) --sdc $(FLOW_SDC) \
  --set-rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --ports 'link_*' 'm_axis_*' 's_axis_*' 'ctx_*' \
  --corner slow=$(call corner_libs,$(KIT_SLOW_LIB))@$(word 1,$(CLOCK_RC)) \
  --corner typical=$(call corner_libs,$(KIT_TYPICAL_LIB))@$(word 2,$(CLOCK_RC)) \
  --corner fast=$(call corner_libs,$(KIT_FAST_LIB))@$(word 3,$(CLOCK_RC))

.PHONY: flow-clock-report flow-clock-report-bad
CLOCK_WORK ?= $(FLOW_DIR)/clock_report

flow-clock-report: $(CLOCK_DB)
	$(CLOCK_REPORT) $(CLOCK_LIMITS) --work $(CLOCK_WORK) | tee $(CLOCK_WORK).txt; \
	  exit $${PIPESTATUS[0]}

# A limit below the tree's own latency must fail the report by its own check.
flow-clock-report-bad: $(CLOCK_DB)
	$(CLOCK_REPORT) --max-insertion 0.5 --work $(FLOW_DIR)/clock_report_bad >$(FLOW_DIR)/clock_report_bad.txt; \
	  test $$? -eq 1
	grep -q "^FAIL slow: insertion delay .* over 0.5 ns" $(FLOW_DIR)/clock_report_bad.txt
	@echo "clock report rejects a limit below the tree's latency"

# PORT 1 CAPTURE OF THE PACKET BUFFERS
# Distance of each packet buffer's read capture registers from their macro pins, and their worst setup slack at
# the slow corner on extracted wires.
CAPTURE_DB ?= $(ORFS_RESULTS)/6_final.odb
CAPTURE_WORK ?= $(FLOW_DIR)/capture
CAPTURE_ENV = CAPTURE_THREADS=$(FLOW_THREADS) CAPTURE_SRAM_LIBS="$(SRAM_LIBS)" CAPTURE_SDC=$(FLOW_SDC) \
  CAPTURE_DB=$(CAPTURE_DB) CAPTURE_WORK=$(CAPTURE_WORK)

.PHONY: flow-capture-report
flow-capture-report: $(CAPTURE_DB)
	mkdir -p $(CAPTURE_WORK)
	$(CAPTURE_ENV) CAPTURE_SLOW_LIB=$(KIT_SLOW_LIB) CAPTURE_RULES=$(RC_RULES).max.calibre $(LAYOUT_TCL) \
	  scripts/capture_report.tcl >$(CAPTURE_WORK)/capture.log 2>&1; status=$$?; \
	  grep -E "^(u_inp|FAIL)" $(CAPTURE_WORK)/capture.log | tee $(CAPTURE_WORK).txt; exit $$status

# PICTURES
FLOW_LYP = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
.PHONY: flow-picture flow-congestion-picture
flow-picture: $(FINAL_GDS)
	klayout -zz -r scripts/layout_picture.py -rd layout=$< -rd layers=$(FLOW_LYP) -rd width=1600 \
	  -rd out=$(FLOW_DIR)/upe.png

flow-congestion-picture: $(FLOW_DIR)/placed/upe.def
	klayout -zz -r scripts/layout_picture.py -rd layout=$< -rd layers=$(FLOW_LYP) -rd width=1600 \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(abspath $(SRAM_LEFS))" \
	  -rd congestion=$(ORFS_WORK)/reports/sky130hd/upe/base/congestion.rpt -rd out=$(FLOW_DIR)/congestion.png

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-bad flow-cuts flow-cuts-bad
flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_DIR)/floorplan/floorplan.mk
flow-place: $(FLOW_DIR)/placed/upe.def

# FLOORPLAN AND SCAN TARGETS
flow-check: $(FLOW_DIR)/placed/upe.def
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(FLOW_DIR)/floorplan/floorplan.json \
	  --config flow/config.mk --lef $(KIT_CELL_LEF) $(SRAM_LEFS) --placed-at-floorplan $(FLOW_DIR)/placed/floorplan.def \
	  --chain-list $(FLOW_DIR)/placed/scan_chains.txt --chains 8

# The check must reject a placed design with a north macro unmirrored and inside its keep-out, a south macro
# in the clock corridor and a link pin on the east edge. Only its own failure counts, not a crash.
flow-check-bad: $(SRAM_LEFS)
	mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/upe.def \
	  --floorplan tests/cases/floorplan_bad/floorplan.json --config flow/config.mk --lef $(SRAM_LEFS) \
	  >$(FLOW_DIR)/check_bad.log; test $$? -eq 1
	grep -q "FAIL .*north row has orientation N" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL .*from the north core edge" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL .*u_context_2.u_macro enters the clock corridor" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL link_rx_valid on the east edge" $(FLOW_DIR)/check_bad.log
	@echo "floorplan check rejects the bad case"

# NETS ACROSS THE CUTS
# Nets whose routing guides span each cut of the floorplan, against the tracks left there.
flow-cuts: $(GRT_DB)
	mkdir -p $(FLOW_DIR)/cuts
	$(PYTHON) scripts/cut_count.py --floorplan $(FLOW_DIR)/floorplan/floorplan.json --db $(GRT_DB) \
	  --tool "$(LAYOUT_TCL)" --crossings $(FLOW_DIR)/cuts/crossings.csv | tee $(FLOW_DIR)/cuts/cuts.txt; \
	  exit $${PIPESTATUS[0]}

# A cut that carries more nets than its tracks allow must fail the count by its own check.
flow-cuts-bad:
	mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/cut_count.py --floorplan tests/cases/cut_count_bad/floorplan.json \
	  --crossings tests/cases/cut_count_bad/crossings.csv >$(FLOW_DIR)/cuts_bad.log; test $$? -eq 1
	grep -q "^FAIL cut u_stream_table_out: 5 nets over 80% of 5 tracks" $(FLOW_DIR)/cuts_bad.log
	grep -q "^FAIL cut u_stream_table_out span 10.0-12.0 um: 4 nets over all of its 2 tracks" $(FLOW_DIR)/cuts_bad.log
	@echo "cut count rejects an overfull cut"

# SCAN SHIFT SIMULATION
# The chains are shifted through the routed netlist of the hand-off views, with the clock tree's gate copies,
# the hold buffers and the repair after routing in place. The flow's own 6_final.v is not taken because it
# leaves out the antenna diodes. The views' file comes after this one, so a second make call writes the netlist.
flow-scan-shift: $(FLOW_DIR)/placed/upe.def
	$(MAKE) --no-print-directory $(VIEWS_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(VIEWS_NETLIST) --chains $(FLOW_DIR)/placed/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(FLOW_DIR)/scan_shift --threads $(FLOW_THREADS)

# A broken chain must fail the simulation by its own check, not by a build error.
flow-scan-shift-bad: $(FLOW_DIR)/placed/upe.def
	$(MAKE) --no-print-directory $(VIEWS_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(VIEWS_NETLIST) --chains $(FLOW_DIR)/placed/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(FLOW_DIR)/scan_shift_bad --break-chain 3 --threads $(FLOW_THREADS) \
	  >$(FLOW_DIR)/scan_shift_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL chain 3 " $(FLOW_DIR)/scan_shift_bad.log
