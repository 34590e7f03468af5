# SOURCES AND SETTINGS
FLOW_DIR ?= build/flow
PLATFORM_COPY ?= build/platform
FLOW_RTL ?= rtl/upe_pkg.sv $(filter-out rtl/upe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/upe_func.sdc
FLOW_SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_THREADS ?= 8
FLOW_SEED ?= 17
PYTHON ?= python3

# Core size from the netlist's own cell area unless a planned figure is given.
FLOW_CELL_AREA ?=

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
  UPE_SDC=$(abspath $(FLOW_DIR)/upe.sdc) NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) $(PNR_TOOL_VARIABLES)
PLACE_STEPS = do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

$(FLOW_DIR)/placed/upe.def: $(FLOW_DIR)/floorplan/floorplan.mk $(FLOW_DIR)/upe.sdc $(FLOW_SDC_FILES) $(wildcard flow/*.tcl flow/hooks/*.tcl) flow/config.mk
	rm -rf $(addprefix $(ORFS_WORK)/,results logs reports objects) $(dir $@)
	mkdir -p $(dir $@)
	start=$$(date +%s); \
	for step in $(PLACE_STEPS); do $(ORFS) $$step || exit 1; done; \
	echo "flow through global placement: $$(( $$(date +%s) - start )) s" | tee $(dir $@)runtime.txt

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-bad
flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_DIR)/floorplan/floorplan.mk
flow-place: $(FLOW_DIR)/placed/upe.def

# FLOORPLAN AND SCAN TARGETS
flow-check: $(FLOW_DIR)/placed/upe.def
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(FLOW_DIR)/floorplan/floorplan.json \
	  --config flow/config.mk --lef $(KIT_CELL_LEF) $(SRAM_LEFS) --placed-at-floorplan $(FLOW_DIR)/placed/floorplan.def \
	  --chain-list $(FLOW_DIR)/placed/scan_chains.txt --chains 8

# The check must reject a placed design with a north macro unmirrored and inside its keep-out, and a link
# pin on the east edge. Only its own failure counts, not a crash.
flow-check-bad: $(SRAM_LEFS)
	mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/upe.def \
	  --floorplan tests/cases/floorplan_bad/floorplan.json --config flow/config.mk --lef $(SRAM_LEFS) \
	  >$(FLOW_DIR)/check_bad.log; test $$? -eq 1
	grep -q "FAIL .*north row has orientation N" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL .*from the north core edge" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL link_rx_valid on the east edge" $(FLOW_DIR)/check_bad.log
	@echo "floorplan check rejects the bad case"

# SCAN SHIFT SIMULATION
flow-scan-shift: $(FLOW_DIR)/placed/upe.def
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/placed/upe.v --chains $(FLOW_DIR)/placed/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(FLOW_DIR)/scan_shift --threads $(FLOW_THREADS)

# A broken chain must fail the simulation by its own check, not by a build error.
flow-scan-shift-bad: $(FLOW_DIR)/placed/upe.def
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/placed/upe.v --chains $(FLOW_DIR)/placed/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(FLOW_DIR)/scan_shift_bad --break-chain 3 >$(FLOW_DIR)/scan_shift_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL chain 3 " $(FLOW_DIR)/scan_shift_bad.log
