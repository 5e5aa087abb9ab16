# SLEEP-CONTROL ECO ON RELEASE 1.0
# The release's RTL, benches and scripts stay as they are, so make still rebuilds release 1.0.
# The change to the RTL, model, benches, cases and documents is a patch, applied to a copy of
# the project in build/eco/tree. The copy is synchronized by content, so that its own make only
# rebuilds what the patch or a later commit changed. The ECO stage reads the release's final
# database and writes the copy's final database, which the copy's targets then treat as built.
ECO_PATCH := eco/sleep_ctrl.patch
ECO_BUILD := build/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_STAGING := $(ECO_BUILD)/staging
ECO_CONFIG := signoff/pdcch_eco.toml
ECO_FLOW := $(ECO_TREE)/build/flow
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) -o build/flow/11_final.odb
ECO_SIGNOFF_FLAGS ?=
ECO_FUNCTION_JOBS ?= 6
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-tree eco-synth eco-equivalence eco-layout eco-handoff eco-function eco-bench eco-units eco-signoff \
    eco-own-checks

# Each call stages in a folder of its own, so that lanes which need the copy may make it side by side.
eco-tree:
	@test -f $(ECO_PATCH) || { echo "no patch $(ECO_PATCH)"; exit 1; }
	@mkdir -p $(ECO_TREE)/build
	@staging=$$(mktemp -d $(ECO_STAGING).XXXXXX); \
	tar -c --exclude=./build --exclude=./.git --exclude=./.ci . | tar -x -C $$staging; \
	patch -d $$staging -p1 --forward --no-backup-if-mismatch -s < $(ECO_PATCH) \
	    || { echo "the patch $(ECO_PATCH) does not apply"; rm -rf $$staging; exit 1; }; \
	rsync -rlc --delete --exclude=/build $$staging/ $(ECO_TREE)/; \
	status=$$?; \
	rm -rf $$staging; \
	exit $$status
	@ln -sfn $(abspath $(FLOW_BUILD)) $(ECO_TREE)/build/release
	@echo "patched copy in $(ECO_TREE)"

eco-synth: eco-tree
	$(ECO_MAKE) synth

# The final netlist against the changed RTL, with scan held off as for the release
eco-equivalence: eco-layout
	$(ECO_MAKE) equivalence EQ_NETLIST=build/flow/final.v EQ_CONSTANTS='scan_en: 0' EQ_REMOVED_PORTS=scan_out

# ECO STAGE
# The copy's scripts equal the project's, because the patch touches none of them.
ECO_STAGE_ENV = FLOW_BUILD=build/flow FLOW_NETLIST=build/synth/pdcch_top.v FLOW_SDC=$(FLOW_SDC) \
    FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) $(PNR_HOOKS) \
    ECO_START=build/release/11_final.odb ECO_START_CHAINS=build/release/reports/scan_chains.txt

# The copy's make is told that its final database is built, so it would not remake what
# follows from it: those files are removed here whenever the stage runs.
$(ECO_FLOW)/12_sleep_ctrl.odb: $(FLOW_FINAL) $(ECO_PATCH) eco/sleep_ctrl.tcl $(FLOW_COMMON) $(FLOW_LATE) | eco-tree
	@mkdir -p $(ECO_FLOW)/logs
	@rm -rf $@ $(ECO_FLOW)/11_final.odb $(ECO_FLOW)/views $(ECO_FLOW)/final.* $(ECO_FLOW)/final_* $(ECO_TREE)/build/handoff
	@echo "ECO stage 12_sleep_ctrl"
	@cd $(ECO_TREE) && start=$$(date +%s); \
	$(ECO_STAGE_ENV) $(PNR) eco/sleep_ctrl.tcl > build/flow/logs/12_sleep_ctrl.log 2>&1; status=$$?; \
	echo "12_sleep_ctrl $$(( $$(date +%s) - start )) s exit $$status" >> build/flow/logs/times.txt; \
	if [ $$status -ne 0 ] || [ ! -f build/flow/12_sleep_ctrl.odb ]; then \
	    grep -E '^(ERROR|\[ERROR)|^Error' build/flow/logs/12_sleep_ctrl.log | head -n 20; exit 1; \
	fi
	cp $@ $(ECO_FLOW)/11_final.odb
	cat $(ECO_FLOW)/reports/eco_cells.txt

eco-layout: eco-tree $(ECO_FLOW)/12_sleep_ctrl.odb
	$(ECO_MAKE) build/flow/final.gds build/flow/final.png views
	$(KLAYOUT_PYTHON) eco/picture.py $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def $(ECO_FLOW)/eco.png \
	    > $(ECO_FLOW)/logs/eco_picture.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/eco_picture.log; exit 1; }

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# SIGN-OFF OF THE ECO
# Sign-off runs in the copy, whose design.json, RTL and benches are the changed ones. The locked
# files are found only beside the project's own root, so the ECO configuration's lock check also
# runs from there.
eco-function: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function \
	    -j $(ECO_FUNCTION_JOBS)

eco-bench: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/bench -j 2

eco-units: eco-tree
	$(ECO_MAKE) units

# The own checks of the ECO layout, and the unit benches of the changed RTL. Each check runs in a
# make of its own, which must also take the ECO's final database as built, or the floorplan check
# would lay the changed RTL out afresh over the ECO's final files.
ECO_OWN_CHECKS_ARGS := FLOORPLAN_CHECK_DEF=build/flow/final.def BUDGET_VIEWS=eco/views \
    OWN_CHECKS_FLAGS="-o build/flow/11_final.odb"

eco-own-checks:
	status=0; \
	$(ECO_MAKE) own-checks $(ECO_OWN_CHECKS_ARGS) || status=1; \
	$(ECO_MAKE) units || status=1; \
	exit $$status

eco-signoff: eco-handoff eco-synth
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --only lock --out build/signoff/eco-lock || status=1; \
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) -j 8 $(ECO_SIGNOFF_FLAGS) || status=1; \
	cd $(CURDIR) && $(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

# ECO VIEWS
# The committed views of the ECO design, copied from the copy's last layout
.PHONY: eco-views

eco-views: eco-layout
	cp $(ECO_FLOW)/views/pdcch_top.lef $(ECO_FLOW)/views/pdcch_top_ss.lib $(ECO_FLOW)/views/pdcch_top_ff.lib eco/views/
