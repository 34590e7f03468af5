# KIT UPDATE
# The update is applied to the installed kit at build time, so no view of the kit is committed.
KIT_UPDATE_DIR ?= build/kit
KIT_UPDATE_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_UPDATE_LIBS = $(KIT_UPDATE_CORNERS:%=$(KIT_UPDATE_DIR)/lib/sky130_fd_sc_hd__%.lib)
KIT_UPDATE_SLOW_LIB = $(word 1,$(KIT_UPDATE_LIBS))
KIT_UPDATE_TYPICAL_LIB = $(word 2,$(KIT_UPDATE_LIBS))
KIT_UPDATE_FAST_LIB = $(word 3,$(KIT_UPDATE_LIBS))
KIT_UPDATE_TECH_LEF = $(KIT_UPDATE_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_UPDATE_SET_RC = $(KIT_UPDATE_DIR)/setRC.tcl
KIT_UPDATE_RC_RULES = $(KIT_UPDATE_DIR)/rcx/rules.openrcx.sky130A
KIT_UPDATE_DONT_USE = $(KIT_UPDATE_DIR)/dont_use.txt
KIT_UPDATE_VIEWS = $(KIT_UPDATE_LIBS) $(KIT_UPDATE_TECH_LEF) $(KIT_UPDATE_SET_RC) \
  $(addprefix $(KIT_UPDATE_RC_RULES).,min.calibre nom.calibre max.calibre) $(KIT_UPDATE_DONT_USE)

KIT_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
KIT_UPDATE = $(PYTHON) flow/kit_update.py --pdk-root $(PDK_ROOT) --platform $(KIT_PLATFORM)

# Views that fail the script's own check are removed, so that no later step takes them.
$(KIT_UPDATE_VIEWS) &: flow/kit_update.py
	mkdir -p $(KIT_UPDATE_DIR)
	$(KIT_UPDATE) --out $(KIT_UPDATE_DIR) | tee $(KIT_UPDATE_DIR).log; \
	  status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then rm -f $(KIT_UPDATE_VIEWS); exit $$status; fi

.PHONY: kit kit-check-bad
kit: $(KIT_UPDATE_VIEWS)

# The check must reject a copy of the views with the kit's own layer RC settings in place of the updated ones
# and the banned sdfxtp_1 put back into the typical Liberty.
KIT_BAD_DIR = $(KIT_UPDATE_DIR)_bad
KIT_BAD_LIB = $(KIT_BAD_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

kit-check-bad: $(KIT_UPDATE_VIEWS)
	rm -rf $(KIT_BAD_DIR)
	cp -r $(KIT_UPDATE_DIR) $(KIT_BAD_DIR)
	cp $(KIT_PLATFORM)/setRC.tcl $(KIT_BAD_DIR)/setRC.tcl
	sed -n '/^    cell ("sky130_fd_sc_hd__sdfxtp_1")/,/^    }$$/p' \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib >$(KIT_BAD_DIR)/cell.lib
	awk -v cell=$(KIT_BAD_DIR)/cell.lib '/^}/ { while ((getline line <cell) > 0) print line } { print }' \
	  $(KIT_UPDATE_TYPICAL_LIB) >$(KIT_BAD_LIB)
	$(KIT_UPDATE) --check-only --out $(KIT_BAD_DIR) >$(KIT_BAD_DIR).log; test $$? -eq 1
	grep -q "^FAIL setRC.tcl: capacitance of no layer scaled" $(KIT_BAD_DIR).log
	grep -q "^FAIL sky130_fd_sc_hd__tt_025C_1v80.lib: no banned cell left (sky130_fd_sc_hd__sdfxtp_1)" $(KIT_BAD_DIR).log
	grep -q "^kit update check: 2 failed" $(KIT_BAD_DIR).log
	@echo "kit update check rejects the bad case"
