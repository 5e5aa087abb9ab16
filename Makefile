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
include eco/mends.mk
include eco/readback_checks.mk
include pdcch_fast/flow.mk
include pdcch_fast/units.mk
include pdcch_fast/checks.mk
include pdcch_fast/handoff.mk

.PHONY: help ci function equivalence-placed early signoff

help:
	@echo "make ci           checks run by continuous integration"
	@echo "make signoff      releases 1.2 and 2.2 built to GDS from their patched copies, signed off, with own checks"
	@echo "make r12-layout   release 1.2 to GDS with its views, in build/r12/tree"
	@echo "make r12-handoff  release 1.2's hand-off set into build/r12/tree/build/handoff"
	@echo "make r12-signoff  release 1.2's layout, sign-off and own checks"
	@echo "make r22-layout   release 2.2 to GDS with its views and spare cell list, in build/r22/tree"
	@echo "make r22-handoff  release 2.2's hand-off set into build/r22/tree/build/pdcch3/handoff"
	@echo "make r22-signoff  release 2.2's layout, sign-off and own checks"
	@echo "make pdcch-fast-final    the speed grade for 1105.92 MHz to GDS, with its views"
	@echo "make pdcch-fast-signoff  the speed grade's build, sign-off and own checks"
	@echo "make pdcch3-proofs       kept proofs of the derivative's surviving mutants"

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
# The speed grade's design file names units of the release 1.2 copy, so the copy is made first.
FAST_CONFIG := signoff/pdcch_fast.toml
FAST_FUNCTION_JOBS ?= 6

.PHONY: pdcch-fast-function

pdcch-fast-function: r12-tree
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/pdcch_fast-function \
	    -j $(FAST_FUNCTION_JOBS)

# CONTINUOUS INTEGRATION
# Lanes run side by side, each writing its own build folders, on the current builds: releases 1.2
# and 2.2 in their patched copies, and the speed grade. Each has its function checks, its flow
# through global placement with the checks on its netlist and DEF, and its own benches with the
# latency check. The copies are made once before the lanes start.
CI_LANE_R12_FUNCTION := r12-function
CI_LANE_R12_FLOW := r12-flow
CI_LANE_R12_BENCH := r12-bench
CI_LANE_R22_FUNCTION := r22-function
CI_LANE_R22_FLOW := r22-flow
CI_LANE_R22_BENCH := r22-bench
CI_LANE_FAST_FUNCTION := pdcch-fast-function
CI_LANE_FAST_FLOW := pdcch-fast-synth pdcch-fast-place-global pdcch-fast-equivalence-placed+pdcch-fast-early+pdcch-fast-floorplan-check
CI_LANE_FAST_BENCH := pdcch-fast-latency pdcch-fast-transfer-enable

ci:
	@$(MAKE) --no-print-directory r12-tree r22-tree
	@bash checks/run_steps.sh "$(CI_LANE_R12_FUNCTION)" "$(CI_LANE_R12_FLOW)" "$(CI_LANE_R12_BENCH)" \
	    "$(CI_LANE_R22_FUNCTION)" "$(CI_LANE_R22_FLOW)" "$(CI_LANE_R22_BENCH)" \
	    "$(CI_LANE_FAST_FUNCTION)" "$(CI_LANE_FAST_FLOW)" "$(CI_LANE_FAST_BENCH)"

# FULL BUILD AND SIGN-OFF
# The current releases, 1.2 and then 2.2, are built from a clean checkout and signed off, with
# their own checks. The own checks run even when the sign-off command fails, and any failure
# fails the target. R12_SIGNOFF_FLAGS and R22_SIGNOFF_FLAGS (--record, --release) go to each
# release's sign-off. Release 2.2's sign-off runs with fewer jobs, because its timing and
# extraction take twice the memory of release 1.2's.
signoff:
	status=0; \
	$(MAKE) --no-print-directory r12-signoff || status=1; \
	$(MAKE) --no-print-directory r22-signoff || status=1; \
	exit $$status

# The speed grade is built and signed off by its own target, outside make signoff, until it is
# released.
FAST_SIGNOFF_FLAGS ?=
FAST_SIGNOFF_JOBS ?= 4

.PHONY: pdcch-fast-signoff

pdcch-fast-signoff: r12-tree pdcch-fast-final pdcch-fast-handoff
	status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(FAST_SIGNOFF_JOBS) $(FAST_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pdcch-fast-own-checks || status=1; \
	exit $$status

.PHONY: pdcch3-signoff

PDCCH3_SIGNOFF_FLAGS ?=
PDCCH3_SIGNOFF_JOBS ?= 4

pdcch3-signoff: eco-tree pdcch3-final pdcch3-handoff
	status=0; \
	$(SIGNOFF) run $(PDCCH3_CONFIG) -j $(PDCCH3_SIGNOFF_JOBS) $(PDCCH3_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pdcch3-own-checks || status=1; \
	exit $$status
