# Hummingbird-PDCCH build
.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pdcch.toml

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include tools/pdcch3.mk
include tools/pdcch_fast.mk
include pdcch3/flow.mk
include pdcch3/units.mk
include pdcch3/checks.mk
include pdcch3/handoff.mk
include proofs/proofs.mk
include eco/pdcch3_eco.mk
include eco/readback_checks.mk
include pdcch_fast/flow.mk
include pdcch_fast/units.mk
include pdcch_fast/checks.mk
include pdcch_fast/handoff.mk

.PHONY: help ci function equivalence-placed early signoff

help:
	@echo "make ci        checks run by continuous integration"
	@echo "make signoff   full build to GDS, then sign-off and the project's own checks"
	@echo "make handoff   hand-off set from the last layout into build/handoff"
	@echo "make eco-signoff  the sleep-control ECO on the release 1.0 layout, and its sign-off"
	@echo "make pdcch3-final    the three-engine derivative to GDS, with its views and spare cell list"
	@echo "make pdcch3-handoff  the derivative's hand-off set into build/pdcch3/handoff"
	@echo "make pdcch3-signoff  the derivative's build, sign-off and own checks"
	@echo "make pdcch3-proofs   kept proofs of the derivative's surviving mutants"
	@echo "make pdcch3-eco-layout   release 2.1, the metal-only read-back change on the release 2.0 layout"
	@echo "make pdcch3-eco-handoff  release 2.1's hand-off set into build/pdcch3-eco/tree/build/pdcch3/handoff"
	@echo "make pdcch3-eco-signoff  release 2.1's layout, sign-off and own checks"
	@echo "make pdcch-fast-final    the speed grade for 1105.92 MHz to GDS, with its views"
	@echo "make pdcch-fast-signoff  the speed grade's build, sign-off and own checks"

# SIGN-OFF FUNCTION CHECKS
FUNCTION_JOBS ?= 6

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_JOBS)

# EQUIVALENCE OF THE PLACED NETLIST
# Scan is held off and its outputs are left out, since the RTL has no chains.
equivalence-placed: place-global
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FLOW_BUILD)/5_scan_stitch.v EQ_CONSTANTS='scan_en: 0' EQ_REMOVED_PORTS=scan_out

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place-global
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_scan_stitch.def --out build/signoff/early -j 4

# THREE-ENGINE DERIVATIVE: FUNCTION CHECKS
# The derivative's design file names units of the release 1.1 copy, so the copy is made first.
PDCCH3_CONFIG := signoff/pdcch3.toml
PDCCH3_FUNCTION_JOBS ?= 6

.PHONY: pdcch3-function

pdcch3-function: eco-tree
	$(SIGNOFF) run $(PDCCH3_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/pdcch3-function \
	    -j $(PDCCH3_FUNCTION_JOBS)

# SPEED GRADE: FUNCTION CHECKS
# The speed grade's design file names units of the release 1.1 copy, so the copy is made first.
FAST_CONFIG := signoff/pdcch_fast.toml
FAST_FUNCTION_JOBS ?= 6

.PHONY: pdcch-fast-function

pdcch-fast-function: eco-tree
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/pdcch_fast-function \
	    -j $(FAST_FUNCTION_JOBS)

# CONTINUOUS INTEGRATION
# Lanes run side by side, each writing its own build folders. Release 1.0 and 1.1 have their
# function checks, the 1.0 flow through global placement with the checks on its netlist and DEF
# (those three side by side) and the own benches. The derivative has its function checks, its
# own unit benches, its bench runs with the checker of internal states, and its flow through
# global placement with the same checks. Release 2.1 has sign-off's bench on its changed RTL.
# The speed grade has its function checks, its unit benches with the latency check, and its flow
# through global placement with the same checks. The release 1.1 copy, which the derivative and
# the speed grade read, and the release 2.1 copy are made once before the lanes start.
CI_LANE_FUNCTION := function
CI_LANE_FLOW := synth place-global equivalence-placed+early+floorplan-check
CI_LANE_BENCH := model-test cases-check sim units latency gated-reset liberty-budgets
CI_LANE_ECO := eco-bench eco-units pdcch3-units pdcch3-sim
CI_LANE_PDCCH3_FUNCTION := pdcch3-function
CI_LANE_PDCCH3_FLOW := pdcch3-synth pdcch3-place-global pdcch3-equivalence-placed+pdcch3-early+pdcch3-floorplan-check
CI_LANE_PDCCH3_ECO := pdcch3-eco-bench
CI_LANE_FAST_FUNCTION := pdcch-fast-function
CI_LANE_FAST_FLOW := pdcch-fast-synth pdcch-fast-place-global pdcch-fast-equivalence-placed+pdcch-fast-early+pdcch-fast-floorplan-check
CI_LANE_FAST_BENCH := pdcch-fast-latency

ci:
	@$(MAKE) --no-print-directory eco-tree pdcch3-eco-tree
	@bash checks/run_steps.sh "$(CI_LANE_FUNCTION)" "$(CI_LANE_FLOW)" "$(CI_LANE_BENCH)" "$(CI_LANE_ECO)" \
	    "$(CI_LANE_PDCCH3_FUNCTION)" "$(CI_LANE_PDCCH3_FLOW)" "$(CI_LANE_PDCCH3_ECO)" \
	    "$(CI_LANE_FAST_FUNCTION)" "$(CI_LANE_FAST_FLOW)" "$(CI_LANE_FAST_BENCH)"

# FULL BUILD AND SIGN-OFF
# Release 1.0 is built and signed off first, then the sleep-control ECO on its final database,
# then the three-engine derivative, then the read-back ECO on the derivative's final layout. The
# own checks run even when the sign-off command fails, and any failure fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures. The derivative's sign-off runs with fewer jobs, because its
# timing and extraction take twice the memory of release 1.0's.
SIGNOFF_FLAGS ?=
PDCCH3_SIGNOFF_FLAGS ?=
PDCCH3_SIGNOFF_JOBS ?= 4

signoff: layout handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory pdcch3-signoff || status=1; \
	$(MAKE) --no-print-directory pdcch3-eco-signoff || status=1; \
	exit $$status

# The speed grade is built and signed off by its own target, outside make signoff, until it is
# released.
FAST_SIGNOFF_FLAGS ?=
FAST_SIGNOFF_JOBS ?= 4

.PHONY: pdcch-fast-signoff

pdcch-fast-signoff: eco-tree pdcch-fast-final pdcch-fast-handoff
	status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(FAST_SIGNOFF_JOBS) $(FAST_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pdcch-fast-own-checks || status=1; \
	exit $$status

.PHONY: pdcch3-signoff

pdcch3-signoff: eco-tree pdcch3-final pdcch3-handoff
	status=0; \
	$(SIGNOFF) run $(PDCCH3_CONFIG) -j $(PDCCH3_SIGNOFF_JOBS) $(PDCCH3_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pdcch3-own-checks || status=1; \
	exit $$status
