# FOUR-STATE SIMULATION
# The simulator runs the design from unknown flops through reset and START, and fails on an unknown
# control output. The second rule holds the resets unknown, which must fail.
POPPY ?= poppy
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_DIR = build/four_state
FOUR_STATE_FILES = $(abspath rtl/upe_pkg.sv $(filter-out rtl/upe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(wildcard macros/*.v) scripts/four_state_tb.sv)
FOUR_STATE_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(FOUR_STATE_FILES) --top four_state_tb

.PHONY: sim-four-state sim-four-state-bad
sim-four-state:
	mkdir -p $(FOUR_STATE_DIR)
	cd $(FOUR_STATE_DIR) && $(FOUR_STATE_SIM) >good.log 2>&1 || { tail -5 good.log; exit 1; }
	grep "no unknown control output" $(FOUR_STATE_DIR)/good.log

sim-four-state-bad:
	mkdir -p $(FOUR_STATE_DIR)
	cd $(FOUR_STATE_DIR) && $(FOUR_STATE_SIM) +no_reset >bad.log 2>&1; test $$? -eq 1
	grep -q "cycles with an unknown control output" $(FOUR_STATE_DIR)/bad.log
	@echo "four-state simulation rejects the run without reset"

# TESTBENCH IN THE FOUR-STATE SIMULATOR
# Every run of design.json's bench, from the project's root so that the runs find tests/cases. A run fails
# unless its last verdict is BENCH PASS.
BENCH_TESTS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES = rtl/upe_pkg.sv $(filter-out rtl/upe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(wildcard macros/*.v) \
  tb/upe_tb_pkg.sv tb/upe_tb_memory.sv tb/upe_tb.sv
BENCH_SIM_DIR = build/bench_four_state

.PHONY: sim-bench
sim-bench:
	mkdir -p $(BENCH_SIM_DIR)
	@for test in $(BENCH_TESTS); do \
	  $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(BENCH_FILES) --top upe_tb +test=$$test >$(BENCH_SIM_DIR)/$$test.log 2>&1; \
	  if grep -E "BENCH (PASS|FAIL)" $(BENCH_SIM_DIR)/$$test.log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS $$test"; else echo "FAIL $$test"; failed=1; fi; \
	done; test -z "$$failed"
