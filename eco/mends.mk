# RELEASES 1.2 AND 2.2
# Releases 1.1 and 2.1 with three mends to the RTL, each laid out afresh by the flow of its
# build. The mends, their tests and documents are one patch, applied to a copy of release 1.1's
# patched copy (release 1.2, in build/r12/tree) and to a copy of release 2.1's (release 2.2, in
# build/r22/tree). Each copy is synchronized by content, as the copies it starts from are, and
# builds and signs off its release with its own make.
MENDS_PATCH := eco/mends.patch
R12_TREE := build/r12/tree
R22_TREE := build/r22/tree
R12_MAKE = $(MAKE) --no-print-directory -C $(R12_TREE)
R22_MAKE = $(MAKE) --no-print-directory -C $(R22_TREE)
R12_CONFIG := signoff/pdcch_r12.toml
R22_CONFIG := signoff/pdcch3_r22.toml

.PHONY: r12-tree r22-tree

# A sign-off run with --record writes its figures into the copy's runs/signoff.csv, which the
# next synchronization of the copy would overwrite, so they are copied into the project's
# record at once. $(1) copy, $(2) sign-off level
define MENDS_RECORD
	@if grep -q '^$(2),' $(1)/runs/signoff.csv; then \
	    { head -n 1 runs/signoff.csv; { tail -n +2 runs/signoff.csv | grep -v '^$(2),'; \
	      grep '^$(2),' $(1)/runs/signoff.csv; } | LC_ALL=C sort -t, -k1,1 -k2,2; } > runs/signoff.csv.new \
	    && mv runs/signoff.csv.new runs/signoff.csv; \
	fi
endef

# $(1) copy to start from, $(2) copy to write
define MENDS_COPY
	@test -f $(MENDS_PATCH) || { echo "no patch $(MENDS_PATCH)"; exit 1; }
	@mkdir -p $(2)/build
	@staging=$$(mktemp -d $(2).staging.XXXXXX); \
	tar -C $(1) -c --exclude=./build --exclude=./.git --exclude=./.ci . | tar -x -C $$staging; \
	patch -d $$staging -p1 --forward --no-backup-if-mismatch -s < $(MENDS_PATCH) \
	    || { echo "the patch $(MENDS_PATCH) does not apply to $(1)"; rm -rf $$staging; exit 1; }; \
	rsync -rlc --delete --exclude=/build $$staging/ $(2)/; \
	status=$$?; \
	rm -rf $$staging; \
	exit $$status
	@echo "patched copy in $(2)"
endef

r12-tree: eco-tree
	$(call MENDS_COPY,$(ECO_TREE),$(R12_TREE))

r22-tree: pdcch3-eco-tree
	$(call MENDS_COPY,$(PDCCH3_ECO_TREE),$(R22_TREE))

# RELEASE 1.2
# The flow of release 1.0 on the mended RTL. The Liberty check reads the views just built, and
# the transfer register's load is checked too.
R12_OWN_CHECKS_ARGS := BUDGET_VIEWS=build/flow/views \
    OWN_CHECKS="scan-shift xcheck slvt-share clock-skew latency floorplan-check gated-reset liberty-budgets transfer-enable"

.PHONY: r12-synth r12-layout r12-handoff r12-equivalence r12-function r12-bench r12-flow r12-own-checks \
    r12-signoff r12-views r12-pin-plan r12-record

r12-synth: r12-tree
	$(R12_MAKE) synth

r12-layout: r12-tree
	$(R12_MAKE) layout

r12-handoff: r12-layout
	$(R12_MAKE) handoff

r12-equivalence: r12-layout
	$(R12_MAKE) equivalence EQ_NETLIST=build/flow/final.v EQ_CONSTANTS='scan_en: 0' EQ_REMOVED_PORTS=scan_out

# In the copy the lock is out of reach, so its item there is not applicable; the lock is
# checked from the project's root by r12-signoff.
r12-function: r12-tree
	cd $(R12_TREE) && $(SIGNOFF) run $(R12_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j $(FUNCTION_JOBS)

r12-bench: r12-tree
	$(R12_MAKE) model-test cases-check sim units latency gated-reset transfer-enable

r12-flow: r12-tree
	$(R12_MAKE) synth place-global
	$(R12_MAKE) equivalence-placed early floorplan-check

# Pins of the built abstract against release 1.1's, which release 1.2 keeps
r12-pin-plan:
	@$(PYTHON) checks/pin_plan.py $(R12_TREE)/build/flow/views/pdcch_top.lef --reference eco/views/pdcch_top.lef

r12-own-checks:
	status=0; \
	$(R12_MAKE) own-checks $(R12_OWN_CHECKS_ARGS) || status=1; \
	$(R12_MAKE) units || status=1; \
	$(MAKE) --no-print-directory r12-pin-plan || status=1; \
	exit $$status

R12_SIGNOFF_FLAGS ?=
R12_SIGNOFF_JOBS ?= 8

r12-signoff: r12-handoff
	status=0; \
	$(SIGNOFF) run $(R12_CONFIG) --only lock --out build/signoff/r12-lock || status=1; \
	cd $(R12_TREE) && $(SIGNOFF) run $(R12_CONFIG) -j $(R12_SIGNOFF_JOBS) $(R12_SIGNOFF_FLAGS) || status=1; \
	cd $(CURDIR); \
	$(MAKE) --no-print-directory r12-record || status=1; \
	$(MAKE) --no-print-directory r12-own-checks || status=1; \
	$(MAKE) --no-print-directory r12-equivalence || status=1; \
	exit $$status

r12-record:
	$(call MENDS_RECORD,$(R12_TREE),pdcch_r12)

# The committed views of release 1.2, copied from the copy's last layout
r12-views: r12-layout
	@mkdir -p eco/views12
	cp $(R12_TREE)/build/flow/views/pdcch_top.lef $(R12_TREE)/build/flow/views/pdcch_top_ss.lib \
	    $(R12_TREE)/build/flow/views/pdcch_top_ff.lib eco/views12/

# RELEASE 2.2
# The derivative's flow, spare cells included, on the mended RTL of release 2.1. The copy's
# design file names its own RTL, so its make needs no copy of release 1.1.
R22_FLOW := build/pdcch3/flow
R22_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R22_TREE)/pdcch3/design.json"))["files"]))')
R22_DEFINES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R22_TREE)/pdcch3/design.json"))["bench"]["defines"]))')
R22_CHECK_ARGS = CHECKS_BUILD=build/pdcch3/checks CHECK_RTL="$(R22_RTL)" CHECK_DEFINES="$(R22_DEFINES)" \
    GATED_DESIGN=pdcch3/design.json SCAN_NETLIST=$(R22_FLOW)/final.v \
    SCAN_REPORT=$(R22_FLOW)/reports/scan_chains.txt SLVT_DESIGN=$(R22_FLOW)/final.def \
    CLOCK_DEF=$(R22_FLOW)/final.def CLOCK_SPEF_SLOW=$(R22_FLOW)/final_ss.spef \
    CLOCK_SPEF_FAST=$(R22_FLOW)/final_ff.spef CLOCK_SETTINGS=pdcch3/flow/settings.tcl \
    LATENCY_BENCH=tb/pdcch_tb.sv LATENCY_UNIT_FILES=pdcch3/unit/verdict_tb.f \
    LATENCY_DECODE_LOG=build/pdcch3/units/logs/decoder_tb.log LATENCY_DECODE_LIMIT=$(PDCCH3_DECODE_LIMIT) \
    PDCCH3_FLOORPLAN_CHECK_DEF=$(R22_FLOW)/final.def TRANSFER_DESIGN=pdcch3/design.json \
    OWN_CHECKS="scan-shift xcheck slvt-share clock-skew latency pdcch3-floorplan-check gated-reset pdcch3-liberty-budgets \
    transfer-enable"

.PHONY: r22-synth r22-layout r22-handoff r22-equivalence r22-function r22-bench r22-flow r22-own-checks \
    r22-signoff r22-views r22-pin-plan r22-record

r22-synth: r22-tree
	$(R22_MAKE) pdcch3-synth

r22-layout: r22-tree
	$(R22_MAKE) pdcch3-final

r22-handoff: r22-layout
	$(R22_MAKE) pdcch3-handoff

r22-equivalence: r22-layout
	$(R22_MAKE) pdcch3-equivalence-final

r22-function: r22-tree
	cd $(R22_TREE) && $(SIGNOFF) run $(R22_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/pdcch3-function -j $(PDCCH3_FUNCTION_JOBS)

r22-bench: r22-tree
	$(R22_MAKE) pdcch3-units pdcch3-sim
	$(R22_MAKE) latency transfer-enable $(R22_CHECK_ARGS)

r22-flow: r22-tree
	$(R22_MAKE) pdcch3-synth pdcch3-place-global
	$(R22_MAKE) pdcch3-equivalence-placed pdcch3-early pdcch3-floorplan-check

# Pins of the built abstract against release 2.0's, which releases 2.1 and 2.2 keep
r22-pin-plan:
	@$(PYTHON) checks/pin_plan.py $(R22_TREE)/$(R22_FLOW)/views/pdcch3_top.lef --reference pdcch3/views/pdcch3_top.lef

r22-own-checks:
	status=0; \
	$(R22_MAKE) pdcch3-units || status=1; \
	$(R22_MAKE) own-checks $(R22_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory r22-pin-plan || status=1; \
	exit $$status

R22_SIGNOFF_FLAGS ?=
R22_SIGNOFF_JOBS ?= 4

r22-signoff: r22-handoff
	status=0; \
	$(SIGNOFF) run $(R22_CONFIG) --only lock --out build/signoff/r22-lock || status=1; \
	cd $(R22_TREE) && $(SIGNOFF) run $(R22_CONFIG) -j $(R22_SIGNOFF_JOBS) $(R22_SIGNOFF_FLAGS) || status=1; \
	cd $(CURDIR); \
	$(MAKE) --no-print-directory r22-record || status=1; \
	$(MAKE) --no-print-directory r22-own-checks || status=1; \
	$(MAKE) --no-print-directory r22-equivalence || status=1; \
	exit $$status

r22-record:
	$(call MENDS_RECORD,$(R22_TREE),pdcch3_r22)

# The committed views and spare list of release 2.2, copied from the copy's last layout
r22-views: r22-layout
	@mkdir -p eco/views22
	cp $(R22_TREE)/$(R22_FLOW)/views/pdcch3_top.lef $(R22_TREE)/$(R22_FLOW)/views/pdcch3_top_ss.lib \
	    $(R22_TREE)/$(R22_FLOW)/views/pdcch3_top_ff.lib $(R22_TREE)/$(R22_FLOW)/reports/spare_cells.csv eco/views22/
