# METAL-ONLY ECO ON RELEASE 2.0 (RELEASE 2.1)
# Release 2.0's sources stay as they are. The change to the RTL, model, benches, cases and
# documents is a patch applied on top of the patched copy of release 1.1, from which release 2.0
# is built, into a copy of its own in build/pdcch3-eco/tree. As for release 1.1, the copy is
# synchronized by content, and it links release 2.0's layout folder as build/release20.
PDCCH3_ECO_PATCH := eco/control_readback.patch
PDCCH3_ECO_BUILD := build/pdcch3-eco
PDCCH3_ECO_TREE := $(PDCCH3_ECO_BUILD)/tree
PDCCH3_ECO_STAGING := $(PDCCH3_ECO_BUILD)/staging
PDCCH3_ECO_CONFIG := signoff/pdcch3_eco.toml

.PHONY: pdcch3-eco-tree

pdcch3-eco-tree: eco-tree
	@test -f $(PDCCH3_ECO_PATCH) || { echo "no patch $(PDCCH3_ECO_PATCH)"; exit 1; }
	@mkdir -p $(PDCCH3_ECO_TREE)/build
	@staging=$$(mktemp -d $(PDCCH3_ECO_STAGING).XXXXXX); \
	tar -C $(ECO_TREE) -c --exclude=./build --exclude=./.git --exclude=./.ci . | tar -x -C $$staging; \
	patch -d $$staging -p1 --forward --no-backup-if-mismatch -s < $(PDCCH3_ECO_PATCH) \
	    || { echo "the patch $(PDCCH3_ECO_PATCH) does not apply"; rm -rf $$staging; exit 1; }; \
	rsync -rlc --delete --exclude=/build $$staging/ $(PDCCH3_ECO_TREE)/; \
	status=$$?; \
	rm -rf $$staging; \
	exit $$status
	@ln -sfn $(abspath $(PDCCH3_FLOW_BUILD)) $(PDCCH3_ECO_TREE)/build/release20
	@echo "patched copy in $(PDCCH3_ECO_TREE)"

# ECO STAGE
# The stage reads release 2.0's final DEF and stops unless it and the final netlist are release
# 2.0's by their sha256. It moves the pins that eco/control_readback.eco lists, routes the changed
# nets on M1 to M4 in a scratch DEF that holds every other net as fixed wiring, and splices their
# wiring into release 2.0's DEF, whose other lines stay as they were. The last session times and
# extracts the spliced DEF and writes the hand-off files. The copy's make then takes its final
# database as built, as for release 1.1.
PDCCH3_ECO_FLOW := $(PDCCH3_ECO_TREE)/build/pdcch3/flow
PDCCH3_ECO_MAKE = $(MAKE) --no-print-directory -C $(PDCCH3_ECO_TREE) -o build/pdcch3/flow/11_final.odb
PDCCH3_ECO_SHA := eco/release20.sha256
PDCCH3_ECO_CHANGES := eco/control_readback.eco
PDCCH3_ECO_SCRIPTS := eco/readback_def.py eco/readback_route.tcl eco/readback_final.tcl
PDCCH3_ECO_WORK := build/pdcch3/flow/readback
PDCCH3_ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PDCCH3_ECO_ENV = FLOW_BUILD=build/pdcch3/flow FLOW_SDC=$(PDCCH3_FLOW_SDC) FLOW_SHIFT_SDC=$(PDCCH3_FLOW_SHIFT_SDC) \
    FLOW_THREADS=$(FLOW_THREADS)

.PHONY: pdcch3-eco-start pdcch3-eco-layout

PDCCH3_ECO_START_DIR ?= $(PDCCH3_FLOW_BUILD)

pdcch3-eco-start: | $(PDCCH3_FLOW_BUILD)/final.def $(PDCCH3_FLOW_BUILD)/final.v
	@cd $(PDCCH3_ECO_START_DIR) && sha256sum --check --strict $(abspath $(PDCCH3_ECO_SHA)) \
	    || { echo "the start layout in $(PDCCH3_ECO_START_DIR) is not release 2.0's"; exit 1; }

$(PDCCH3_ECO_FLOW)/12_readback.odb: $(PDCCH3_ECO_SHA) $(PDCCH3_ECO_CHANGES) $(PDCCH3_ECO_SCRIPTS) $(PDCCH3_ECO_PATCH) \
        | $(PDCCH3_FLOW_BUILD)/final.def $(PDCCH3_FLOW_BUILD)/final.v pdcch3-eco-tree
	@$(MAKE) --no-print-directory pdcch3-eco-start
	@$(PDCCH3_ECO_MAKE) pdcch3-scripts > /dev/null
	@rm -rf $(PDCCH3_ECO_FLOW) $(PDCCH3_ECO_TREE)/build/pdcch3/handoff
	@mkdir -p $(PDCCH3_ECO_FLOW)/logs $(PDCCH3_ECO_FLOW)/reports $(PDCCH3_ECO_TREE)/$(PDCCH3_ECO_WORK)
	cp $(PDCCH3_FLOW_BUILD)/reports/scan_chains.txt $(PDCCH3_ECO_FLOW)/reports/
	@echo "ECO stage 12_readback"
	cd $(PDCCH3_ECO_TREE) && start=$$(date +%s); \
	$(PYTHON) eco/readback_def.py edit build/release20/final.def --changes $(PDCCH3_ECO_CHANGES) \
	    --tech-lef $(PDCCH3_ECO_TECH_LEF) --patched $(PDCCH3_ECO_WORK)/patched.def \
	    --scratch $(PDCCH3_ECO_WORK)/scratch.def --nets $(PDCCH3_ECO_WORK)/nets.txt \
	    > build/pdcch3/flow/logs/12_readback.log 2>&1 \
	&& ECO_SCRATCH_DEF=$(PDCCH3_ECO_WORK)/scratch.def ECO_ROUTED_DEF=$(PDCCH3_ECO_WORK)/routed.def \
	    ECO_ROUTE_DRC=build/pdcch3/flow/reports/12_readback_route_drc.rpt $(PDCCH3_ECO_ENV) \
	    $(PNR) eco/readback_route.tcl >> build/pdcch3/flow/logs/12_readback.log 2>&1 \
	&& $(PYTHON) eco/readback_def.py splice $(PDCCH3_ECO_WORK)/patched.def $(PDCCH3_ECO_WORK)/routed.def \
	    --nets $(PDCCH3_ECO_WORK)/nets.txt --tech-lef $(PDCCH3_ECO_TECH_LEF) --out build/pdcch3/flow/final.def \
	    >> build/pdcch3/flow/logs/12_readback.log 2>&1 \
	&& ECO_FINAL_DEF=build/pdcch3/flow/final.def ECO_CHANGES=$(PDCCH3_ECO_CHANGES) $(PDCCH3_ECO_ENV) \
	    $(PNR) eco/readback_final.tcl >> build/pdcch3/flow/logs/12_readback.log 2>&1; status=$$?; \
	echo "12_readback $$(( $$(date +%s) - start )) s exit $$status" >> build/pdcch3/flow/logs/times.txt; \
	if [ $$status -ne 0 ] || [ ! -f build/pdcch3/flow/12_readback.odb ]; then \
	    grep -E '^(ERROR|\[ERROR)|^Error|^readback_def' build/pdcch3/flow/logs/12_readback.log | head -n 20; exit 1; \
	fi
	cp $@ $(PDCCH3_ECO_FLOW)/11_final.odb
	cat $(PDCCH3_ECO_FLOW)/reports/readback_paths.txt

# LAYOUT, VIEWS, SPARES AND PICTURE
# The GDS and views come from the copy's own rules on the final files of the stage. The spare
# list marks each spare gate free, tie or used, and the layer list names the GDS layers that
# differ from release 2.0's, which are the masks that the change needs.
PDCCH3_ECO_SPARES := $(PDCCH3_ECO_FLOW)/reports/spare_cells.csv
PDCCH3_ECO_LAYERS := $(PDCCH3_ECO_FLOW)/reports/gds_layers.csv
PDCCH3_ECO_PICTURE := $(PDCCH3_ECO_FLOW)/readback.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

pdcch3-eco-layout: $(PDCCH3_ECO_FLOW)/12_readback.odb
	$(PDCCH3_ECO_MAKE) build/pdcch3/flow/final.gds pdcch3-views
	$(PYTHON) eco/readback_spares.py $(PDCCH3_ECO_FLOW)/final.def $(PDCCH3_ECO_CHANGES) > $(PDCCH3_ECO_SPARES).new
	mv $(PDCCH3_ECO_SPARES).new $(PDCCH3_ECO_SPARES)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) eco/readback_picture.py $(PDCCH3_ECO_FLOW)/final.gds \
	    $(PDCCH3_ECO_FLOW)/final.def $(PDCCH3_ECO_TREE)/$(PDCCH3_ECO_WORK)/nets.txt $(PDCCH3_ECO_SPARES) \
	    $(PDCCH3_ECO_TECH_LEF) $(PDCCH3_ECO_PICTURE) > $(PDCCH3_ECO_FLOW)/logs/readback_picture.log 2>&1 \
	    || { tail -n 20 $(PDCCH3_ECO_FLOW)/logs/readback_picture.log; exit 1; }
	@test -s $(PDCCH3_ECO_PICTURE)
	$(MAKE) --no-print-directory $(PDCCH3_FLOW_BUILD)/final.gds
	$(KLAYOUT_PYTHON) eco/gds_layers.py $(PDCCH3_FLOW_BUILD)/final.gds $(PDCCH3_ECO_FLOW)/final.gds \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(PDCCH3_ECO_LAYERS).new
	mv $(PDCCH3_ECO_LAYERS).new $(PDCCH3_ECO_LAYERS)
	cat $(PDCCH3_ECO_LAYERS)

# MASKS
# Only M1 to M4 and the vias between them may differ from release 2.0, and no cell instance.
PDCCH3_ECO_MASKS := M1 V1 M2 V2 M3 V3 M4

.PHONY: pdcch3-eco-masks

pdcch3-eco-masks:
	@test -f $(PDCCH3_ECO_LAYERS) || { echo "no layer list $(PDCCH3_ECO_LAYERS): make pdcch3-eco-layout first"; exit 1; }
	@$(PYTHON) eco/check_masks.py $(PDCCH3_ECO_LAYERS) $(PDCCH3_ECO_MASKS)

# DRC AROUND THE CHANGE
# The flow's own deck runs on every 10 um window that a changed net crosses, in release 2.0's GDS
# and in release 2.1's, and fails on a marker that only release 2.1 has. With sign-off's DRC
# folder given, the report also says which of those windows sign-off sampled.
PDCCH3_ECO_SIGNOFF_OUT := build/signoff/pdcch3_eco
PDCCH3_ECO_DRC_DIR := $(PDCCH3_ECO_FLOW)/drc
PDCCH3_ECO_DRC_JOBS ?= 4
PDCCH3_ECO_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

.PHONY: pdcch3-eco-drc

pdcch3-eco-drc:
	@test -f $(PDCCH3_ECO_FLOW)/final.gds -a -f $(PDCCH3_FLOW_BUILD)/final.gds \
	    || { echo "no layouts to compare: make pdcch3-eco-layout first"; exit 1; }
	rm -rf $(PDCCH3_ECO_DRC_DIR)
	$(KLAYOUT_PYTHON) eco/readback_drc.py --first $(PDCCH3_FLOW_BUILD)/final.gds --second $(PDCCH3_ECO_FLOW)/final.gds \
	    --def $(PDCCH3_ECO_FLOW)/final.def --nets $(PDCCH3_ECO_TREE)/$(PDCCH3_ECO_WORK)/nets.txt \
	    --tech-lef $(PDCCH3_ECO_TECH_LEF) --deck $(PDCCH3_ECO_DECK) --jobs $(PDCCH3_ECO_DRC_JOBS) \
	    $(if $(wildcard $(PDCCH3_ECO_TREE)/$(PDCCH3_ECO_SIGNOFF_OUT)/drc/window*.gds),--signoff-drc $(PDCCH3_ECO_TREE)/$(PDCCH3_ECO_SIGNOFF_OUT)/drc) \
	    --out $(PDCCH3_ECO_DRC_DIR) > $(PDCCH3_ECO_FLOW)/reports/readback_drc.txt; \
	    status=$$?; cat $(PDCCH3_ECO_FLOW)/reports/readback_drc.txt; test $$status -eq 0

# SYNTHESIS AND EQUIVALENCE
# The changed RTL is synthesized only to give the equivalence checks their reference. The ECO's
# netlist is compared with it, with scan held off as for release 2.0.
.PHONY: pdcch3-eco-synth pdcch3-eco-equivalence

pdcch3-eco-synth: pdcch3-eco-tree
	$(PDCCH3_ECO_MAKE) pdcch3-synth

pdcch3-eco-equivalence: pdcch3-eco-synth
	@test -f $(PDCCH3_ECO_FLOW)/final.v || { echo "no ECO netlist: make pdcch3-eco-layout first"; exit 1; }
	$(PDCCH3_ECO_MAKE) pdcch3-equivalence PDCCH3_EQ_NETLIST=build/pdcch3/flow/final.v PDCCH3_EQ_CONSTANTS='scan_en: 0' \
	    PDCCH3_EQ_REMOVED_PORTS=scan_out

# HAND-OFF SET
# Release 2.0's set, made by the copy's rules from release 2.1's files, with the spare list
# marked, the list of GDS layers that differ from release 2.0 and a manifest.
PDCCH3_ECO_HANDOFF := $(PDCCH3_ECO_TREE)/build/pdcch3/handoff

.PHONY: pdcch3-eco-handoff

pdcch3-eco-handoff: pdcch3-eco-layout
	$(PDCCH3_ECO_MAKE) pdcch3-handoff PDCCH3_SPARE_HEADER=instance,kind,x_um,y_um,state
	cp $(PDCCH3_ECO_LAYERS) $(PDCCH3_ECO_HANDOFF)/pdcch3_top_masks.csv
	cd $(PDCCH3_ECO_HANDOFF) && { grep -v ' pdcch3_top_masks.csv$$' MANIFEST.sha256; sha256sum pdcch3_top_masks.csv; } \
	    > MANIFEST.new && mv MANIFEST.new MANIFEST.sha256
	@echo "$$(grep -c . $(PDCCH3_ECO_HANDOFF)/MANIFEST.sha256) files in $(PDCCH3_ECO_HANDOFF)/MANIFEST.sha256"

# SIGN-OFF AND OWN CHECKS
# The checks read the files of the last make pdcch3-eco-layout. Sign-off runs in the copy, whose design file names the changed RTL and bench; its lock check
# runs from the project's root, beside the locked files. The own checks are release 2.0's, on
# release 2.1's files in the copy, and those of the change itself.
PDCCH3_ECO_SIGNOFF_FLAGS ?=
PDCCH3_ECO_SIGNOFF_JOBS ?= 4
PDCCH3_ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PDCCH3_ECO_TREE)/pdcch3/design.json"))["files"]))')
PDCCH3_ECO_DEFINES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PDCCH3_ECO_TREE)/pdcch3/design.json"))["bench"]["defines"]))')
PDCCH3_ECO_CHECK_ARGS = CHECKS_BUILD=build/pdcch3/checks CHECK_RTL="$(PDCCH3_ECO_RTL)" CHECK_DEFINES="$(PDCCH3_ECO_DEFINES)" \
    GATED_DESIGN=pdcch3/design.json SCAN_NETLIST=build/pdcch3/flow/final.v \
    SCAN_REPORT=build/pdcch3/flow/reports/scan_chains.txt SLVT_DESIGN=build/pdcch3/flow/final.def \
    CLOCK_DEF=build/pdcch3/flow/final.def CLOCK_SPEF_SLOW=build/pdcch3/flow/final_ss.spef \
    CLOCK_SPEF_FAST=build/pdcch3/flow/final_ff.spef CLOCK_SETTINGS=pdcch3/flow/settings.tcl \
    LATENCY_BENCH=tb/pdcch_tb.sv LATENCY_UNIT_FILES=pdcch3/unit/verdict_tb.f \
    LATENCY_DECODE_LOG=build/pdcch3/units/logs/decoder_tb.log LATENCY_DECODE_LIMIT=$(PDCCH3_DECODE_LIMIT) \
    PDCCH3_FLOORPLAN_CHECK_DEF=build/pdcch3/flow/final.def PDCCH3_FLOORPLAN_CHECK_FLAGS="--used-spares $(PDCCH3_ECO_CHANGES)" \
    OWN_CHECKS="scan-shift xcheck slvt-share clock-skew latency pdcch3-floorplan-check gated-reset pdcch3-liberty-budgets" \
    OWN_CHECKS_FLAGS="-o build/pdcch3/flow/11_final.odb"
PDCCH3_ECO_OWN := pdcch3-eco-masks pdcch3-eco-drc pdcch3-eco-equivalence pdcch3-eco-lockstep proof-readback-ring

.PHONY: pdcch3-eco-bench pdcch3-eco-function pdcch3-eco-own-checks pdcch3-eco-signoff

# In the copy the lock is out of reach, so its item there is not applicable, as for release 1.1.
pdcch3-eco-bench: pdcch3-eco-tree
	cd $(PDCCH3_ECO_TREE) && $(SIGNOFF) run $(PDCCH3_ECO_CONFIG) --only lock,design,bench --out build/signoff/pdcch3-eco-bench -j 2

pdcch3-eco-function: pdcch3-eco-tree
	cd $(PDCCH3_ECO_TREE) && $(SIGNOFF) run $(PDCCH3_ECO_CONFIG) --only design,bench,coverage,mutants \
	    --out build/signoff/pdcch3-eco-function -j $(PDCCH3_FUNCTION_JOBS)

pdcch3-eco-own-checks:
	status=0; \
	$(PDCCH3_ECO_MAKE) pdcch3-units || status=1; \
	$(PDCCH3_ECO_MAKE) own-checks $(PDCCH3_ECO_CHECK_ARGS) || status=1; \
	for check in $(PDCCH3_ECO_OWN); do \
	    $(MAKE) --no-print-directory $$check > $(PDCCH3_ECO_FLOW)/logs/own_$$check.log 2>&1 \
	        && echo "PASS $$check" || { echo "FAIL $$check, from $(PDCCH3_ECO_FLOW)/logs/own_$$check.log"; status=1; }; \
	done; \
	exit $$status

pdcch3-eco-signoff: pdcch3-eco-handoff pdcch3-eco-synth
	status=0; \
	$(SIGNOFF) run $(PDCCH3_ECO_CONFIG) --only lock --out build/signoff/pdcch3-eco-lock || status=1; \
	cd $(PDCCH3_ECO_TREE) && $(SIGNOFF) run $(PDCCH3_ECO_CONFIG) -j $(PDCCH3_ECO_SIGNOFF_JOBS) \
	    --out $(PDCCH3_ECO_SIGNOFF_OUT) $(PDCCH3_ECO_SIGNOFF_FLAGS) || status=1; \
	cd $(CURDIR) && $(MAKE) --no-print-directory pdcch3-eco-own-checks || status=1; \
	exit $$status

# COMMITTED VIEWS
# Release 2.1's timing views and marked spare list, copied from the copy's last layout. Its
# abstract is release 2.0's, which sign-off holds equal to the one built.
.PHONY: pdcch3-eco-views

pdcch3-eco-views:
	mkdir -p eco/readback_views
	cp $(PDCCH3_ECO_FLOW)/views/pdcch3_top_ss.lib $(PDCCH3_ECO_FLOW)/views/pdcch3_top_ff.lib $(PDCCH3_ECO_SPARES) eco/readback_views/
