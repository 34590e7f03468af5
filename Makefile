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
include protocol/model.mk
include tools/sim.mk

# CHECKS OF EVERY LANDING
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_GROUPS) --out build/signoff/function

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
	  "early sign-off: $(MAKE) --no-print-directory signoff-early"

# WHOLE SIGN-OFF
# Each level gets the project's own checks first, each beside the bad case that it must reject, then the
# sign-off command, which records its figures. The kit-update ECO is the second level and starts from the
# closed block's database.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?= --record

own-checks: flow-gds
	@$(PYTHON) scripts/ci_steps.py \
	  "floorplan and scan targets: $(MAKE) --no-print-directory flow-check" \
	  "floorplan check on a bad case: $(MAKE) --no-print-directory flow-check-bad" \
	  "nets across the floorplan cuts: $(MAKE) --no-print-directory flow-cuts" \
	  "cut count on a bad case: $(MAKE) --no-print-directory flow-cuts-bad" \
	  "scan shift simulation: $(MAKE) --no-print-directory flow-scan-shift" \
	  "scan shift on a broken chain: $(MAKE) --no-print-directory flow-scan-shift-bad" \
	  "four-state simulation: $(MAKE) --no-print-directory sim-four-state" \
	  "four-state simulation without reset: $(MAKE) --no-print-directory sim-four-state-bad" \
	  "four-state simulation of the placed netlist: $(MAKE) --no-print-directory sim-four-state-placed" \
	  "four-state simulation of the placed netlist without reset: $(MAKE) --no-print-directory sim-four-state-placed-bad" \
	  "bench in the four-state simulator: $(MAKE) --no-print-directory sim-bench" \
	  "clock insertion and skew: $(MAKE) --no-print-directory flow-clock-report" \
	  "clock report on a lowered limit: $(MAKE) --no-print-directory flow-clock-report-bad" \
	  | tee build/own_checks.txt; exit $${PIPESTATUS[0]}

.PHONY: signoff-closed
signoff: signoff-closed

signoff-closed: flow-gds
	-$(MAKE) --no-print-directory own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-timing: flow-gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing

# EXPECTED RESULTS OF THE REFERENCE MODEL
cases:
	$(PYTHON) model/upe_model.py --out tests/cases
