# HAND-OFF VIEWS
# GDS, LEF abstract, netlists, and for each corner a timing model and SPEF, then the constraints of each mode.
# Each corner's model is written in a session of its own.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(ORFS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_MODES ?= func=constraints/upe_func.sdc shift=constraints/upe_shift.sdc
VIEWS = $(PYTHON) flow/views.py --tool "$(LAYOUT_TCL)" --macro-libs $(SRAM_LIBS) $(VIEWS_MODES:%=--mode %) \
  --jobs $(FLOW_THREADS)
VIEWS_CUT_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_SOURCES = flow/views.py flow/views.tcl $(FLOW_SDC_FILES) $(SRAM_LIBS)

.PHONY: views views-eco
views: $(VIEWS_GDS) $(VIEWS_SOURCES)
	$(VIEWS) --db $(VIEWS_DB) --gds $(VIEWS_GDS) --cell-libs $(KIT)/sky130_fd_sc_hd/lib --rules $(RC_RULES) \
	  --cut-lef $(VIEWS_CUT_LEF) --out $(VIEWS_DIR) | tee $(VIEWS_DIR).log; exit $${PIPESTATUS[0]}

# ROUTED NETLIST ALONE
# The layout step of the views by itself, for the simulations of the routed block, so that they need no timing
# views. It writes the same upe.v as the whole build, and its LEF and netlist with supply pins beside it.
VIEWS_NETLIST = $(VIEWS_DIR)/upe.v

$(VIEWS_NETLIST): $(VIEWS_DB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	UPE_VIEW_STEP=layout UPE_VIEW_DB=$(abspath $(VIEWS_DB)) UPE_VIEW_OUT=$(abspath $(VIEWS_DIR)) \
	  UPE_VIEW_LIBS=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(LAYOUT_TCL) flow/views.tcl >$(VIEWS_DIR)/logs/layout.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/layout.log; rm -f $@; exit 1; }

# The ECO's views take the updated Liberty and extraction rules. The update leaves the cuts' resistance alone.
# The ECO's database is made by a second make call, so that this file may come before the ECO's own.
VIEWS_ECO_DIR ?= build/views-eco
VIEWS_ECO_DB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_ECO_GDS ?= $(ECO_RESULTS)/6_final.gds

views-eco: $(KIT_UPDATE_VIEWS) $(VIEWS_SOURCES)
	@test -n "$(ECO_RESULTS)" || { echo "ECO_RESULTS names no ECO database"; exit 1; }
	$(MAKE) --no-print-directory $(VIEWS_ECO_DB) $(VIEWS_ECO_GDS)
	$(VIEWS) --db $(VIEWS_ECO_DB) --gds $(VIEWS_ECO_GDS) --cell-libs $(KIT_UPDATE_DIR)/lib \
	  --rules $(KIT_UPDATE_RC_RULES) --cut-lef $(VIEWS_CUT_LEF) --out $(VIEWS_ECO_DIR) | tee $(VIEWS_ECO_DIR).log; \
	  exit $${PIPESTATUS[0]}

# The order check must reject a fast model that took the slow corner's delays, the fault of a session with
# several corners loaded.
VIEWS_BAD_DIR = $(VIEWS_DIR)_bad

.PHONY: views-check-bad
views-check-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	cp $(VIEWS_DIR)/upe_ss_100C_1v60.lib $(VIEWS_DIR)/upe_tt_025C_1v80.lib $(VIEWS_BAD_DIR)
	cp $(VIEWS_DIR)/upe_ss_100C_1v60.lib $(VIEWS_BAD_DIR)/upe_ff_n40C_1v95.lib
	$(PYTHON) flow/views.py --check-only --out $(VIEWS_BAD_DIR) >$(VIEWS_BAD_DIR).log; test $$? -eq 1
	grep -q "^FAIL timing models: 0 of [1-9]" $(VIEWS_BAD_DIR).log
	@echo "timing model check rejects a fast model with slow delays"
