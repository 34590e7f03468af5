# FOUR-STATE SIMULATION
# The simulator runs the design from unknown flops through reset and START. It fails on an unknown control
# output after reset, and on any SRAM select or write enable that is active or unknown from the first edge to
# 16 cycles after release. It runs on the RTL, the placed netlist and the routed netlists of the closed block
# and the ECO. The bad case holds the resets unknown and must fail both checks.
POPPY ?= poppy
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_DIR = build/four_state
FOUR_STATE_RTL = $(abspath rtl/upe_pkg.sv $(filter-out rtl/upe_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FOUR_STATE_NETLIST = $(abspath $(FLOW_DIR)/placed/upe.v)
FOUR_STATE_BENCH = $(abspath $(wildcard macros/*.v) scripts/four_state_tb.sv)

# log name, design files, plusargs
four_state_sim = mkdir -p $(FOUR_STATE_DIR) && cd $(FOUR_STATE_DIR) && $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(2) $(FOUR_STATE_BENCH) --top four_state_tb \
  $(3) >$(1).log 2>&1

# log name, design files
define four_state_good
	$(call four_state_sim,$(1),$(2)) || { grep -E "^(SRAM|unknown|ERROR)" $(1).log | head -12; exit 1; }
	grep "no unknown control output" $(FOUR_STATE_DIR)/$(1).log
	grep "no SRAM selected or unknown" $(FOUR_STATE_DIR)/$(1).log
endef

define four_state_bad
	$(call four_state_sim,$(1),$(2),+no_reset); test $$? -eq 1
	grep -q "cycles with an unknown control output" $(FOUR_STATE_DIR)/$(1).log
	grep -q "SRAM port samples selected or unknown" $(FOUR_STATE_DIR)/$(1).log
	@echo "four-state simulation ($(1)) rejects the run without reset"
endef

.PHONY: sim-four-state sim-four-state-bad sim-four-state-placed sim-four-state-placed-bad
sim-four-state:
	$(call four_state_good,good,$(FOUR_STATE_RTL))

sim-four-state-bad:
	$(call four_state_bad,bad,$(FOUR_STATE_RTL))

# The placed netlist is taken as it stands in FLOW_DIR and never rebuilt here.
sim-four-state-placed:
	@test -f $(FOUR_STATE_NETLIST) || { echo "four-state simulation: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call four_state_good,placed,$(FOUR_STATE_NETLIST))

sim-four-state-placed-bad:
	@test -f $(FOUR_STATE_NETLIST) || { echo "four-state simulation: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call four_state_bad,placed_bad,$(FOUR_STATE_NETLIST))

# The closed block's routed netlist is the hand-off views' own, written alone when the views are not built.
# The ECO's upe.v is read as the ECO writes it. Its views' netlist comes from the same database less the same
# cells, and the two files were identical in the release run.
FOUR_STATE_ROUTED = $(abspath $(VIEWS_NETLIST))
FOUR_STATE_ECO = $(abspath $(ECO_RESULTS)/upe.v)

.PHONY: sim-four-state-routed sim-four-state-routed-bad sim-four-state-eco sim-four-state-eco-bad
sim-four-state-routed: $(VIEWS_NETLIST)
	$(call four_state_good,routed,$(FOUR_STATE_ROUTED))

sim-four-state-routed-bad: $(VIEWS_NETLIST)
	$(call four_state_bad,routed_bad,$(FOUR_STATE_ROUTED))

sim-four-state-eco: $(ECO_RESULTS)/upe.v
	$(call four_state_good,eco,$(FOUR_STATE_ECO))

sim-four-state-eco-bad: $(ECO_RESULTS)/upe.v
	$(call four_state_bad,eco_bad,$(FOUR_STATE_ECO))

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

# FUNCTIONAL ECO: EVERY SRAM WORD STALE AFTER A CORE RESET
# The patched RTL runs the core reset and workload tests of the locked bench with every SRAM filled with random
# words at each fall of rst_n, as if every access then had been cut. The bad case fills them once in traffic,
# with no reset, and the workload must fail.
SCRAMBLE_DIR = build/eco2/scramble
scramble_sim = mkdir -p $(SCRAMBLE_DIR) && $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $$(cat $(ECO2_RTL_STAMP)) $(wildcard macros/*.v) tb/upe_tb_pkg.sv \
  tb/upe_tb_memory.sv tb/upe_tb.sv scripts/sram_scramble.sv --top upe_tb +test=$(1) $(2) >$(SCRAMBLE_DIR)/$(3).log 2>&1

.PHONY: sim-bench-eco2-scramble sim-bench-eco2-scramble-bad
sim-bench-eco2-scramble: $(ECO2_RTL_STAMP)
	@for test in resets workload; do \
	  $(call scramble_sim,$$test,,$$test); \
	  if grep -E "BENCH (PASS|FAIL)" $(SCRAMBLE_DIR)/$$test.log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS $$test, $$(grep -o "at [0-9]* falls" $(SCRAMBLE_DIR)/$$test.log)"; else echo "FAIL $$test"; failed=1; fi; \
	done; test -z "$$failed"

sim-bench-eco2-scramble-bad: $(ECO2_RTL_STAMP)
	-$(call scramble_sim,workload,+scramble_in_traffic,workload_bad)
	grep -q "^scramble: every SRAM filled with random words in traffic" $(SCRAMBLE_DIR)/workload_bad.log
	grep -E "BENCH (PASS|FAIL)" $(SCRAMBLE_DIR)/workload_bad.log | tail -1 | grep -q "BENCH FAIL"
	@echo "the workload fails with the SRAMs filled in traffic"

# SRAM SELECTS IN RESET FROM A RANDOM START
# The functional ECO's extra bench runs on the patched RTL from drawn register and memory values, one run a
# seed. The bad case is a copy whose last hold flop is stuck at 0, and every seed must fail.
SELECT_WATCH_DIR = build/eco2/select_watch
SELECT_WATCH_SEEDS = 2 3 4 5
select_watch_sim = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(1) $(wildcard macros/*.v) tests/eco2_select_watch_tb.sv \
  --top eco2_select_watch_tb --seed $(2) --two-state=random:$(2) --two-state-module upe >$(3) 2>&1

.PHONY: sim-eco2-select-watch sim-eco2-select-watch-bad
sim-eco2-select-watch: $(ECO2_RTL_STAMP)
	@mkdir -p $(SELECT_WATCH_DIR)
	@for seed in $(SELECT_WATCH_SEEDS); do \
	  log=$(SELECT_WATCH_DIR)/seed_$$seed.log; \
	  $(call select_watch_sim,$$(cat $(ECO2_RTL_STAMP)),$$seed,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -E "BENCH (PASS|FAIL)" $$log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS seed $$seed, $$(grep -o "[0-9]* samples, 0 active or unknown" $$log)"; \
	  else echo "FAIL seed $$seed"; grep -E "^(SRAM|ERROR)" $$log | head -5; failed=1; fi; \
	done; test -z "$$failed"

sim-eco2-select-watch-bad: $(ECO2_RTL_STAMP)
	@rm -rf $(SELECT_WATCH_DIR)/stuck_rtl
	@mkdir -p $(SELECT_WATCH_DIR)/stuck_rtl
	@cp $$(cat $(ECO2_RTL_STAMP)) $(SELECT_WATCH_DIR)/stuck_rtl
	@sed -i "s/hold_q <= .*;/hold_q <= 1'b0;/" $(SELECT_WATCH_DIR)/stuck_rtl/upe_sram_hold.sv
	@test $$(grep -c "hold_q <= 1'b0;" $(SELECT_WATCH_DIR)/stuck_rtl/upe_sram_hold.sv) -eq 2
	@for seed in $(SELECT_WATCH_SEEDS); do \
	  log=$(SELECT_WATCH_DIR)/stuck_seed_$$seed.log; \
	  $(call select_watch_sim,$$(cat $(ECO2_RTL_STAMP) | sed 's|[^ ]*/|$(SELECT_WATCH_DIR)/stuck_rtl/|g'),$$seed,$$log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "samples of an SRAM select or write enable active or unknown in reset" $$log; then \
	    echo "fails as it must, seed $$seed, $$(grep -o "[0-9]* samples, [0-9]* active or unknown" $$log)"; \
	  else echo "PASSED on the stuck hold, seed $$seed"; failed=1; fi; \
	done; test -z "$$failed"

# IN RESEND AFTER AN ACKNOWLEDGMENT
# The extra bench asks twice for a packet of an IN stream again, with two long packets between the requests, and
# acknowledges it after the first resend while a chunk waits for a free entry. Every test runs at 4 and 12 slots
# per pipe. The bad case runs them on a copy patched without the repair, and each must fail on a DPP that is not
# its packet's payload.
IN_RESEND_DIR = build/eco2/in_resend
IN_RESEND_TESTS = same_length shorter_chunk own_next ack_sweep
IN_RESEND_SLOTS = 4 12
in_resend_sim = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(1) $(wildcard macros/*.v) tb/upe_tb_pkg.sv tests/eco2_in_resend_tb.sv \
  --top eco2_in_resend_tb -DECO2_BENCH_SLOTS=$(2) +test=$(3) >$(4) 2>&1

.PHONY: sim-eco2-in-resend sim-eco2-in-resend-bad
sim-eco2-in-resend: $(ECO2_RTL_STAMP)
	@mkdir -p $(IN_RESEND_DIR)
	@for slots in $(IN_RESEND_SLOTS); do for test in $(IN_RESEND_TESTS); do \
	  log=$(IN_RESEND_DIR)/$${test}_$$slots.log; \
	  $(call in_resend_sim,$$(cat $(ECO2_RTL_STAMP)),$$slots,$$test,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -E "BENCH (PASS|FAIL)" $$log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS eco2_in_resend_tb $$test, $$slots slots"; \
	  else echo "FAIL eco2_in_resend_tb $$test, $$slots slots"; grep "^ERROR" $$log | head -3; failed=1; fi; \
	done; done; test -z "$$failed"

sim-eco2-in-resend-bad: $(ECO2_UNREPAIRED_STAMP)
	@for slots in $(IN_RESEND_SLOTS); do for test in $(IN_RESEND_TESTS); do \
	  log=$(IN_RESEND_DIR)/bad_$${test}_$$slots.log; \
	  $(call in_resend_sim,$$(cat $(ECO2_UNREPAIRED_STAMP)),$$slots,$$test,$$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^ERROR: cycle [0-9]*: DPP after DPH" $$log; then \
	    echo "fails as it must, eco2_in_resend_tb $$test, $$slots slots: $$(grep -c "^ERROR: cycle [0-9]*: DPP after DPH" $$log) errors on DPPs$$(grep -o "[0-9]* of [0-9]* rounds failed" $$log | sed "s/^/, /")"; \
	  else echo "PASSED without the repair, eco2_in_resend_tb $$test, $$slots slots"; failed=1; fi; \
	done; done; test -z "$$failed"

# MISS QUEUE AND VICTIM ORDER
# The swap benches of the level run on the patched copy at 4 and 12 slots per pipe, one run a test, and every
# run must pass. The bad cases run them on a copy built with every patch but the repair, where every run must
# fail with the message of its own rule.
SWAP_BENCH_DIR = build/eco2/swap_benches
SWAP_BENCH_SLOTS = 4 12
SWAP_BENCH_FILES = $(wildcard macros/*.v) tb/upe_tb_pkg.sv tb/upe_tb_memory.sv
# design files, bench, test, slots per pipe, log
swap_bench_sim = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(1) $(SWAP_BENCH_FILES) tests/$(2).sv --top $(2) +test=$(3) \
  -DECO2_BENCH_SLOTS=$(4) >$(5) 2>&1

# stamp, bench, tests
define swap_bench_good
	@mkdir -p $(SWAP_BENCH_DIR)
	@for test in $(3); do for slots in $(SWAP_BENCH_SLOTS); do \
	  log=$(SWAP_BENCH_DIR)/$(2)_$${test}_$$slots.log; \
	  $(call swap_bench_sim,$$(cat $(1)),$(2),$$test,$$slots,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -E "BENCH (PASS|FAIL)" $$log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS $(2) $$test, $$slots slots"; \
	  else echo "FAIL $(2) $$test, $$slots slots"; grep "^ERROR" $$log | head -4; failed=1; fi; \
	done; done; test -z "$$failed"
endef

# stamp, bench, runs as test|message
define swap_bench_bad
	@mkdir -p $(SWAP_BENCH_DIR)
	@for run in $(3); do for slots in $(SWAP_BENCH_SLOTS); do \
	  test=$${run%%|*}; says=$${run#*|}; log=$(SWAP_BENCH_DIR)/$(2)_$${test}_$${slots}_unrepaired.log; \
	  $(call swap_bench_sim,$$(cat $(1)),$(2),$$test,$$slots,$$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -E "BENCH (PASS|FAIL)" $$log | tail -1 | grep -q "BENCH FAIL" && \
	     grep -q -E "$$says" $$log; then \
	    echo "fails as it must, $(2) $$test, $$slots slots: $$(grep -m1 -E "$$says" $$log | cut -c1-160)"; \
	  else echo "DID NOT FAIL for its rule, $(2) $$test, $$slots slots"; failed=1; fi; \
	done; done; test -z "$$failed"
endef

MISS_QUEUE_BAD_RUNS = "rounds|fetched again, its fetch at cycle"
VICTIM_ORDER_BAD_RUNS = "lap|before a lap of the cache|the search went back" "return|before its host came back"

.PHONY: sim-eco2-miss-queue sim-eco2-miss-queue-bad sim-eco2-victim-order sim-eco2-victim-order-bad
sim-eco2-miss-queue: $(ECO2_RTL_STAMP)
	$(call swap_bench_good,$(ECO2_RTL_STAMP),eco2_miss_queue_tb,rounds)

sim-eco2-miss-queue-bad: $(ECO2_UNREPAIRED_STAMP)
	$(call swap_bench_bad,$(ECO2_UNREPAIRED_STAMP),eco2_miss_queue_tb,$(MISS_QUEUE_BAD_RUNS))

sim-eco2-victim-order: $(ECO2_RTL_STAMP)
	$(call swap_bench_good,$(ECO2_RTL_STAMP),eco2_victim_order_tb,lap return)

sim-eco2-victim-order-bad: $(ECO2_UNREPAIRED_STAMP)
	$(call swap_bench_bad,$(ECO2_UNREPAIRED_STAMP),eco2_victim_order_tb,$(VICTIM_ORDER_BAD_RUNS))

# ERDY STREAM IDS AND ACK ORDER AFTER A HELD LINK_TX
# Two extra benches of the level, each test at 4 and 12 slots per pipe, on the patched copy where each must pass.
# The bad cases run them on a copy that takes every patch but the repair, and each test must fail for its own
# reason: an ERDY that answers no NRDY, or a round whose answers leave link_tx out of order.
REPAIR_BENCH_DIR = build/eco2/repair_benches
ERDY_OWNER_TESTS = out mixed
ACK_ORDER_TESTS = dph nrdy both
repair_bench_sim = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(1) $(wildcard macros/*.v) tb/upe_tb_pkg.sv tests/eco2_$(2)_tb.sv \
  --top eco2_$(2)_tb -DECO2_BENCH_SLOTS=$(3) +test=$(4) >$(5) 2>&1

# bench name, tests, design files
define repair_bench_good
	@mkdir -p $(REPAIR_BENCH_DIR)
	@for slots in 4 12; do for test in $(2); do \
	  log=$(REPAIR_BENCH_DIR)/$(1)_$${test}_$$slots.log; \
	  $(call repair_bench_sim,$(3),$(1),$$slots,$$test,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -E "BENCH (PASS|FAIL)" $$log | tail -1 | grep -q "BENCH PASS"; then \
	    echo "PASS eco2_$(1)_tb $$test, $$slots slots"; \
	  else echo "FAIL eco2_$(1)_tb $$test, $$slots slots"; grep "^ERROR" $$log | head -3; failed=1; fi; \
	done; done; test -z "$$failed"
endef

# bench name, tests, the error line that the test must give, another that it must also give
define repair_bench_bad
	@for slots in 4 12; do for test in $(2); do \
	  log=$(REPAIR_BENCH_DIR)/bad_$(1)_$${test}_$$slots.log; \
	  $(call repair_bench_sim,$$(cat $(ECO2_UNREPAIRED_STAMP)),$(1),$$slots,$$test,$$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -E -q "^ERROR: cycle [0-9]*: $(3)" $$log \
	    $(if $(4),&& grep -E -q "^ERROR: cycle [0-9]*: $(4)" $$log); then \
	    echo "fails as it must, eco2_$(1)_tb $$test, $$slots slots: $$(grep -E "^ERROR: cycle [0-9]*: $(3)" $$log | head -1)"; \
	  else echo "PASSED without the repair, eco2_$(1)_tb $$test, $$slots slots"; failed=1; fi; \
	done; done; test -z "$$failed"
endef

.PHONY: sim-eco2-erdy-owner sim-eco2-erdy-owner-bad sim-eco2-ack-order sim-eco2-ack-order-bad
sim-eco2-erdy-owner: $(ECO2_RTL_STAMP)
	$(call repair_bench_good,erdy_owner,$(ERDY_OWNER_TESTS),$$(cat $(ECO2_RTL_STAMP)))

sim-eco2-erdy-owner-bad: $(ECO2_UNREPAIRED_STAMP)
	$(call repair_bench_bad,erdy_owner,$(ERDY_OWNER_TESTS),ERDY.* answers no NRDY,.* still owed an ERDY)

sim-eco2-ack-order: $(ECO2_RTL_STAMP)
	$(call repair_bench_good,ack_order,$(ACK_ORDER_TESTS),$$(cat $(ECO2_RTL_STAMP)))

sim-eco2-ack-order-bad: $(ECO2_UNREPAIRED_STAMP)
	$(call repair_bench_bad,ack_order,$(ACK_ORDER_TESTS),round [0-9]* .*link_tx sent)
