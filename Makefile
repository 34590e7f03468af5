# Limpkin-UPE block: model checks, flow and sign-off.

SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/upe.toml

.PHONY: all ci model bench cases signoff-function signoff-early signoff signoff-timing own-checks
all: flow-place flow-check

include flow/flow.mk
include flow/kit.mk
include flow/views.mk
include flow/eco_kit.mk
include flow/eco_hold.mk
include protocol/model.mk
include tools/sim.mk

# CHECKS OF EVERY LANDING
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_GROUPS) --out build/signoff/function

# The functional ECO's patched copy of the RTL, with the locked bench.
signoff-function-eco2: $(ECO2_RTL_STAMP) $(KIT_UPDATE_VIEWS)
	$(SIGNOFF) run signoff/upe_eco2.toml --only lock,design,bench --out build/signoff/function-eco2

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

signoff-early: $(FLOW_DIR)/placed/upe.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed/upe.def --out build/signoff/early

ci:
	@$(PYTHON) scripts/ci_steps.py \
	  "function: $(MAKE) --no-print-directory signoff-function" \
	  "bench in the four-state simulator: $(MAKE) --no-print-directory sim-bench" \
	  "place: $(MAKE) --no-print-directory flow-place" \
	  "floorplan targets: $(MAKE) --no-print-directory flow-check" \
	  "floorplan check on a bad case: $(MAKE) --no-print-directory flow-check-bad" \
	  "equivalence: $(MAKE) --no-print-directory flow-equiv" \
	  "early sign-off: $(MAKE) --no-print-directory signoff-early" \
	  "function checks of the patched RTL: $(MAKE) --no-print-directory signoff-function-eco2" \
	  "four-state simulation of the patched RTL: $(MAKE) --no-print-directory sim-four-state-eco2-rtl" \
	  "four-state simulation of the patched RTL without reset: $(MAKE) --no-print-directory sim-four-state-eco2-rtl-bad" \
	  "bench on the patched RTL with every SRAM word stale after a core reset: $(MAKE) --no-print-directory sim-bench-eco2-scramble" \
	  "bench with the SRAM words replaced in traffic: $(MAKE) --no-print-directory sim-bench-eco2-scramble-bad" \
	  "SRAM selects in reset from random starts: $(MAKE) --no-print-directory sim-eco2-select-watch" \
	  "SRAM selects in reset with the hold stuck at 0: $(MAKE) --no-print-directory sim-eco2-select-watch-bad" \
	  "synthesis of the functional ECO's patch: $(MAKE) --no-print-directory eco2-patch" \
	  "patch generator on a select gated by AND: $(MAKE) --no-print-directory eco2-patch-bad" \
	  "stream asked for again while its miss waits: $(MAKE) --no-print-directory sim-eco2-miss-queue" \
	  "miss queue without the repair: $(MAKE) --no-print-directory sim-eco2-miss-queue-bad" \
	  "victims round the cache: $(MAKE) --no-print-directory sim-eco2-victim-order" \
	  "victim order without the repair: $(MAKE) --no-print-directory sim-eco2-victim-order-bad" \
	  "ERDY stream IDs: $(MAKE) --no-print-directory sim-eco2-erdy-owner" \
	  "ERDY stream IDs without the repair: $(MAKE) --no-print-directory sim-eco2-erdy-owner-bad" \
	  "IN resend after an acknowledgment: $(MAKE) --no-print-directory sim-eco2-in-resend" \
	  "IN resend without the repair: $(MAKE) --no-print-directory sim-eco2-in-resend-bad" \
	  "ACK order after a held link_tx: $(MAKE) --no-print-directory sim-eco2-ack-order" \
	  "ACK order without the repair: $(MAKE) --no-print-directory sim-eco2-ack-order-bad" \
	  "own-check listing on a figure missing from its row: $(MAKE) --no-print-directory own-checks-listing-bad"

# WHOLE SIGN-OFF
# Each level gets the project's own checks first, each beside the bad case that it must reject, then the
# sign-off command, which records its figures. The kit-update ECO is the second level and starts from the
# closed block's database.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?= --record

# A failing own check is a listed miss only where signoff/pending gives its row and every figure that the check
# printed. Any other failure fails the level's sign-off target, after the sign-off command has run.
OWN_CHECKS = $(PYTHON) scripts/ci_steps.py --pending signoff/pending
SRAM_RESET_MISS = sram-reset=([0-9,]+) SRAM port samples selected or unknown

own-checks: flow-gds
	@$(OWN_CHECKS) --listed "nets across the floorplan cuts=floorplan-cuts=FAIL cut [^ ]*: ([0-9,]+) nets" \
	  --listed "four-state simulation=$(SRAM_RESET_MISS)" \
	  --listed "four-state simulation of the routed netlist=$(SRAM_RESET_MISS)" \
	  "floorplan and scan targets: $(MAKE) --no-print-directory flow-check" \
	  "floorplan check on a bad case: $(MAKE) --no-print-directory flow-check-bad" \
	  "nets across the floorplan cuts: $(MAKE) --no-print-directory flow-cuts" \
	  "cut count on a bad case: $(MAKE) --no-print-directory flow-cuts-bad" \
	  "scan shift simulation of the routed netlist: $(MAKE) --no-print-directory flow-scan-shift" \
	  "scan shift on a broken chain: $(MAKE) --no-print-directory flow-scan-shift-bad" \
	  "four-state simulation: $(MAKE) --no-print-directory sim-four-state" \
	  "four-state simulation without reset: $(MAKE) --no-print-directory sim-four-state-bad" \
	  "four-state simulation of the routed netlist: $(MAKE) --no-print-directory sim-four-state-routed" \
	  "four-state simulation of the routed netlist without reset: $(MAKE) --no-print-directory sim-four-state-routed-bad" \
	  "bench in the four-state simulator: $(MAKE) --no-print-directory sim-bench" \
	  "clock insertion and skew: $(MAKE) --no-print-directory flow-clock-report" \
	  "clock report on a lowered limit: $(MAKE) --no-print-directory flow-clock-report-bad" \
	  | tee build/own_checks.txt; exit $${PIPESTATUS[0]}

# The listing must fail a check whose figure the pending row does not give, and pass one whose figure it does.
.PHONY: own-checks-listing-bad
own-checks-listing-bad:
	mkdir -p build
	$(OWN_CHECKS) --listed "cut=floorplan-cuts=FAIL cut [^ ]*: ([0-9,]+) nets" \
	  "cut: echo 'FAIL cut u_context_1: 1,045 nets over 80% of 1,283 tracks'; exit 1" >build/listing_bad.log; \
	  test $$? -eq 1
	grep -q "figure 1,045 is not in pending row floorplan-cuts" build/listing_bad.log
	$(OWN_CHECKS) --listed "cut=floorplan-cuts=FAIL cut [^ ]*: ([0-9,]+) nets" \
	  "cut: echo 'FAIL cut u_context_1: $$(grep -o '[0-9],[0-9]* nets' signoff/pending | head -1)'; exit 1" \
	  >build/listing_good.log
	@echo "own-check listing rejects a figure that the pending row does not give"

.PHONY: signoff-closed signoff-eco own-checks-eco eco-clock-report eco-scan-shift signoff-function-eco2
signoff: signoff-closed signoff-eco signoff-eco2

signoff-closed: flow-gds
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) && exit $$own

# The ECO level: no banned cell (and the check's failure on the closed database), equivalence with the RTL,
# the clock report at the updated kit, and the scan shift and four-state simulation of the ECO's netlist.
eco-clock-report: $(ECO_RESULTS)/6_final.odb $(KIT_UPDATE_VIEWS)
	$(MAKE) --no-print-directory flow-clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_WORK=$(ECO_DIR)/clock_report \
	  KIT_SLOW_LIB=$(abspath $(KIT_UPDATE_SLOW_LIB)) KIT_TYPICAL_LIB=$(abspath $(KIT_UPDATE_TYPICAL_LIB)) \
	  KIT_FAST_LIB=$(abspath $(KIT_UPDATE_FAST_LIB)) RC_RULES=$(abspath $(KIT_UPDATE_RC_RULES))

eco-scan-shift: $(ECO_RESULTS)/upe.v
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/upe.v --chains $(FLOW_DIR)/placed/scan_chains.txt \
	  --lef $(SRAM_LEFS) --work $(ECO_DIR)/scan_shift --threads $(FLOW_THREADS)

own-checks-eco: eco-gds
	@$(OWN_CHECKS) --listed "four-state simulation=$(SRAM_RESET_MISS)" \
	  "no banned cell: $(MAKE) --no-print-directory eco-check-banned" \
	  "banned cell check on the closed database: $(MAKE) --no-print-directory eco-check-banned-bad" \
	  "kit update on a bad case: $(MAKE) --no-print-directory kit-check-bad" \
	  "equivalence of the ECO netlist: $(MAKE) --no-print-directory eco-equiv" \
	  "scan shift simulation: $(MAKE) --no-print-directory eco-scan-shift" \
	  "four-state simulation: $(MAKE) --no-print-directory sim-four-state-eco" \
	  "four-state simulation without reset: $(MAKE) --no-print-directory sim-four-state-eco-bad" \
	  "clock insertion and skew at the updated kit: $(MAKE) --no-print-directory eco-clock-report" \
	  | tee build/own_checks_eco.txt; exit $${PIPESTATUS[0]}

signoff-eco: eco-gds $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-checks-eco; own=$$?; \
	  $(SIGNOFF) run signoff/upe_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) && exit $$own

# The functional ECO's level: the four-state simulation of the patched RTL and of its routed netlist, each
# beside its run without reset, the netlist's equivalence with the patched RTL, no banned cell, the scan shift
# through the new chain list, the clock report at the updated kit, the reset order, the bench with stale SRAM
# words, the select watch from random starts, and the reference netlist's equivalence with the patched RTL and
# its scripts, the benches of the design repairs, and the closed block's floorplan and scan check and cut count on
# the repaired base, each with its bad case.
.PHONY: own-checks-eco2 signoff-eco2
own-checks-eco2: eco2-gds
	@$(OWN_CHECKS) \
	  "floorplan and scan targets of the repaired base: $(MAKE) --no-print-directory eco2-base-check" \
	  "floorplan check on a bad case: $(MAKE) --no-print-directory eco2-base-check-bad" \
	  "nets across the floorplan cuts of the repaired base: $(MAKE) --no-print-directory eco2-base-cuts" \
	  "cut count on a bad case: $(MAKE) --no-print-directory eco2-base-cuts-bad" \
	  "no banned cell: $(MAKE) --no-print-directory eco2-check-banned" \
	  "equivalence with the patched RTL: $(MAKE) --no-print-directory eco2-equiv" \
	  "scan shift simulation: $(MAKE) --no-print-directory eco2-scan-shift" \
	  "four-state simulation of the patched RTL: $(MAKE) --no-print-directory sim-four-state-eco2-rtl" \
	  "four-state simulation of the patched RTL without reset: $(MAKE) --no-print-directory sim-four-state-eco2-rtl-bad" \
	  "four-state simulation of the routed netlist: $(MAKE) --no-print-directory sim-four-state-eco2" \
	  "four-state simulation of the routed netlist without reset: $(MAKE) --no-print-directory sim-four-state-eco2-bad" \
	  "clock insertion and skew at the updated kit: $(MAKE) --no-print-directory eco2-clock-report" \
	  "reset order at the synchronizer and the macros: $(MAKE) --no-print-directory eco2-reset-order" \
	  "reset order on a margin above the clock period: $(MAKE) --no-print-directory eco2-reset-order-bad" \
	  "bench with every SRAM word stale after a core reset: $(MAKE) --no-print-directory sim-bench-eco2-scramble" \
	  "bench with the SRAM words replaced in traffic: $(MAKE) --no-print-directory sim-bench-eco2-scramble-bad" \
	  "SRAM selects in reset from random starts: $(MAKE) --no-print-directory sim-eco2-select-watch" \
	  "SRAM selects in reset with the hold stuck at 0: $(MAKE) --no-print-directory sim-eco2-select-watch-bad" \
	  "reference netlist against the patched RTL: $(MAKE) --no-print-directory eco2-reference-equiv" \
	  "reference check on a select gate that reads another pin: $(MAKE) --no-print-directory eco2-reference-equiv-bad" \
	  "patch generator on a select gated by AND: $(MAKE) --no-print-directory eco2-patch-bad" \
	  "join on a gated macro that the base netlist lacks: $(MAKE) --no-print-directory eco2-join-bad" \
	  "stream asked for again while its miss waits: $(MAKE) --no-print-directory sim-eco2-miss-queue" \
	  "miss queue without the repair: $(MAKE) --no-print-directory sim-eco2-miss-queue-bad" \
	  "victims round the cache: $(MAKE) --no-print-directory sim-eco2-victim-order" \
	  "victim order without the repair: $(MAKE) --no-print-directory sim-eco2-victim-order-bad" \
	  "ERDY stream IDs: $(MAKE) --no-print-directory sim-eco2-erdy-owner" \
	  "ERDY stream IDs without the repair: $(MAKE) --no-print-directory sim-eco2-erdy-owner-bad" \
	  "IN resend after an acknowledgment: $(MAKE) --no-print-directory sim-eco2-in-resend" \
	  "IN resend without the repair: $(MAKE) --no-print-directory sim-eco2-in-resend-bad" \
	  "ACK order after a held link_tx: $(MAKE) --no-print-directory sim-eco2-ack-order" \
	  "ACK order without the repair: $(MAKE) --no-print-directory sim-eco2-ack-order-bad" \
	  | tee build/own_checks_eco2.txt; exit $${PIPESTATUS[0]}

signoff-eco2: eco2-gds $(ECO2_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-checks-eco2; own=$$?; \
	  $(SIGNOFF) run signoff/upe_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) && exit $$own

signoff-timing: flow-gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing

# REPAIR CELL DIAGNOSIS
# Reads a finished build and its sign-off folder without building or changing either.
DIAGNOSIS_BUILD ?= build
DIAGNOSIS_SIGNOFF ?= $(DIAGNOSIS_BUILD)/signoff/upe
DIAGNOSIS_OUT ?= build/diagnosis

.PHONY: diagnosis
diagnosis:
	DIAGNOSIS_BUILD=$(DIAGNOSIS_BUILD) DIAGNOSIS_SIGNOFF=$(DIAGNOSIS_SIGNOFF) DIAGNOSIS_OUT=$(DIAGNOSIS_OUT) \
	  DIAGNOSIS_SDC=$(FLOW_SDC) DIAGNOSIS_SHIFT_SDC=constraints/upe_shift.sdc LAYOUT_TOOL="$(LAYOUT_TCL)" \
	  scripts/diagnosis/run_all.sh

# EXPECTED RESULTS OF THE REFERENCE MODEL
cases:
	$(PYTHON) model/upe_model.py --out tests/cases
