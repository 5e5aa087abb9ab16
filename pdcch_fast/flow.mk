# SPEED GRADE: LAYOUT FLOW
# The speed grade runs release 1.0's stage scripts from a folder of its own under build, where
# its own scripts replace those that must differ. common.tcl there sources the speed grade's
# settings.tcl, because it sources the settings beside it.
FAST_FLOW_BUILD := build/pdcch_fast/flow
FAST_SCRIPTS := build/pdcch_fast/scripts
FAST_FLOW_SDC ?= pdcch_fast/constraints/func.sdc
FAST_LAYOUT_SDC ?= pdcch_fast/constraints/layout.sdc
FAST_FLOW_SHIFT_SDC ?= pdcch_fast/constraints/shift.sdc
FAST_FLOORPLAN_CHECK_DEF ?= $(FAST_FLOW_BUILD)/5_scan_stitch.def
FAST_FLOORPLAN_CHECK_FLAGS ?=
FAST_EARLY_DIR ?= build/signoff/pdcch_fast-early

FAST_SCRIPT_NAMES := $(sort $(basename $(notdir $(wildcard flow/*.tcl pdcch_fast/flow/*.tcl))))
FAST_COMMON := $(addprefix $(FAST_SCRIPTS)/,common.tcl settings.tcl) $(FAST_FLOW_SDC) $(FAST_LAYOUT_SDC) \
    $(wildcard pdcch_fast/constraints/*.tcl)
FAST_LATE := $(FAST_SCRIPTS)/corners.tcl $(FAST_FLOW_SHIFT_SDC) $(PNR_HOOK_FILES)
FAST_FLOW_ENV = FLOW_BUILD=$(FAST_FLOW_BUILD) FLOW_NETLIST=$(FAST_SYNTH_NETLIST) FLOW_SDC=$(FAST_FLOW_SDC) \
    FLOW_SHIFT_SDC=$(FAST_FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) $(PNR_HOOKS)

.PHONY: pdcch-fast-scripts pdcch-fast-floorplan pdcch-fast-place-global pdcch-fast-place pdcch-fast-picture \
    pdcch-fast-cts pdcch-fast-route pdcch-fast-final pdcch-fast-floorplan-check pdcch-fast-equivalence-placed \
    pdcch-fast-equivalence-final pdcch-fast-early

pdcch-fast-scripts: $(addprefix $(FAST_SCRIPTS)/,$(addsuffix .tcl,$(FAST_SCRIPT_NAMES)))
pdcch-fast-floorplan: $(FAST_FLOW_BUILD)/1_floorplan.odb
pdcch-fast-place-global: $(FAST_FLOW_BUILD)/5_scan_stitch.odb
pdcch-fast-place: $(FAST_FLOW_BUILD)/6_place_detail.odb
pdcch-fast-picture: $(FAST_FLOW_BUILD)/6_place_detail.png
pdcch-fast-cts: $(FAST_FLOW_BUILD)/7_cts.odb
pdcch-fast-route: $(FAST_FLOW_BUILD)/9_route_detail.odb
pdcch-fast-final: $(FAST_FLOW_BUILD)/final.gds $(FAST_FLOW_BUILD)/final.png pdcch-fast-views

# SCRIPTS
# Each script comes from pdcch_fast/flow if the speed grade has its own, else from flow. Only a
# copy whose text differs is replaced.
define fast_script
$(FAST_SCRIPTS)/$(1).tcl: $(firstword $(wildcard pdcch_fast/flow/$(1).tcl) flow/$(1).tcl) pdcch_fast/flow
	@mkdir -p $(FAST_SCRIPTS)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }
endef
$(foreach name,$(FAST_SCRIPT_NAMES),$(eval $(call fast_script,$(name))))

# STAGES
# Every stage before the final one reads the layout constraints, with the dci_ready aim.
define fast_stage
$(FAST_FLOW_BUILD)/$(1).odb: $(FAST_SCRIPTS)/$(1).tcl $(2) $(FAST_COMMON)
	@mkdir -p $(FAST_FLOW_BUILD)/logs
	@rm -f $$@
	@echo "pdcch_fast layout stage $(1)"
	@start=$$$$(date +%s); \
	$(FAST_FLOW_ENV) $(if $(filter 11_final,$(1)),,FLOW_SDC=$(FAST_LAYOUT_SDC)) $(PNR) $(FAST_SCRIPTS)/$(1).tcl \
	    > $(FAST_FLOW_BUILD)/logs/$(1).log 2>&1; status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s exit $$$$status" >> $(FAST_FLOW_BUILD)/logs/times.txt; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then \
	    grep -E '^(ERROR|\[ERROR)|^Error' $(FAST_FLOW_BUILD)/logs/$(1).log | head -n 20; \
	    tail -n 5 $(FAST_FLOW_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

$(eval $(call fast_stage,1_floorplan,$(FAST_SYNTH_NETLIST) $(FAST_SCRIPTS)/pin_plan.tcl))
$(eval $(call fast_stage,2_pdn,$(FAST_FLOW_BUILD)/1_floorplan.odb))
$(eval $(call fast_stage,3_scan_swap,$(FAST_FLOW_BUILD)/2_pdn.odb))
$(eval $(call fast_stage,4_place_global,$(FAST_FLOW_BUILD)/3_scan_swap.odb))
$(eval $(call fast_stage,5_scan_stitch,$(FAST_FLOW_BUILD)/4_place_global.odb))
$(eval $(call fast_stage,6_place_detail,$(FAST_FLOW_BUILD)/5_scan_stitch.odb))

$(eval $(call fast_stage,7_cts,$(FAST_FLOW_BUILD)/6_place_detail.odb $(FAST_LATE)))
$(eval $(call fast_stage,8_route_global,$(FAST_FLOW_BUILD)/7_cts.odb $(FAST_LATE)))
$(eval $(call fast_stage,9_route_detail,$(FAST_FLOW_BUILD)/8_route_global.odb $(FAST_LATE)))
$(eval $(call fast_stage,10_eco,$(FAST_FLOW_BUILD)/9_route_detail.odb $(FAST_LATE)))
$(eval $(call fast_stage,11_final,$(FAST_FLOW_BUILD)/10_eco.odb $(FAST_LATE)))

$(FAST_FLOW_BUILD)/5_scan_stitch.def $(FAST_FLOW_BUILD)/5_scan_stitch.v: $(FAST_FLOW_BUILD)/5_scan_stitch.odb
$(FAST_FLOW_BUILD)/6_place_detail.def: $(FAST_FLOW_BUILD)/6_place_detail.odb

# PICTURES
define fast_picture
	FLOW_DEF=$(1) FLOW_PICTURE=$(2) FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(FAST_SCRIPTS)/picture.tcl > $(FAST_FLOW_BUILD)/logs/$(3).log 2>&1 \
	    || { tail -n 20 $(FAST_FLOW_BUILD)/logs/$(3).log; exit 1; }
	@test -s $(2)
endef

$(FAST_FLOW_BUILD)/6_place_detail.png: $(FAST_FLOW_BUILD)/6_place_detail.def $(FAST_SCRIPTS)/picture.tcl \
        $(FAST_SCRIPTS)/settings.tcl
	$(call fast_picture,$<,$@,picture)

$(FAST_FLOW_BUILD)/final.png: $(FAST_FLOW_FINAL) $(FAST_SCRIPTS)/picture.tcl $(FAST_SCRIPTS)/settings.tcl
	$(call fast_picture,$(FAST_FLOW_BUILD)/final.def,$@,final_picture)

# FINAL
# As for release 1.0, the final stage writes the DEF and the merge's arguments before its database.
FAST_FLOW_FINAL := $(FAST_FLOW_BUILD)/11_final.odb
$(addprefix $(FAST_FLOW_BUILD)/,final.def final.v final.sdc final_ss.spef final_ff.spef final_stream.args): \
    $(FAST_FLOW_FINAL)

$(FAST_FLOW_BUILD)/final.gds: $(FAST_FLOW_FINAL) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(FAST_FLOW_BUILD)/final.def $(FAST_FLOW_BUILD)/partial.gds \
	    $$(cat $(FAST_FLOW_BUILD)/final_stream.args) > $(FAST_FLOW_BUILD)/logs/merge_gds.log 2>&1 \
	    || { grep -v 'No mapping' $(FAST_FLOW_BUILD)/logs/merge_gds.log | tail -n 20; exit 1; }
	mv $(FAST_FLOW_BUILD)/partial.gds $@

# CHECKS ON THE PLACED DESIGN
pdcch-fast-floorplan-check: $(FAST_FLOORPLAN_CHECK_DEF)
	$(PYTHON) checks/floorplan_check.py $(FAST_FLOORPLAN_CHECK_DEF) --settings pdcch_fast/flow/settings.tcl \
	    --netlist $(FAST_SYNTH_NETLIST) $(FAST_FLOORPLAN_CHECK_FLAGS)

# Scan is held off and its outputs are left out, since the RTL has no chains.
pdcch-fast-equivalence-placed: $(FAST_FLOW_BUILD)/5_scan_stitch.v
	$(MAKE) --no-print-directory pdcch-fast-equivalence FAST_EQ_NETLIST=$< FAST_EQ_CONSTANTS='scan_en: 0' \
	    FAST_EQ_REMOVED_PORTS=scan_out

pdcch-fast-equivalence-final: $(FAST_FLOW_BUILD)/final.v
	$(MAKE) --no-print-directory pdcch-fast-equivalence FAST_EQ_NETLIST=$< FAST_EQ_CONSTANTS='scan_en: 0' \
	    FAST_EQ_REMOVED_PORTS=scan_out

# Worst paths of a saved stage, with the ACS loop of each engine and the port paths, for example
# FAST_STAGE=9_route_detail
FAST_STAGE ?= 6_place_detail

.PHONY: pdcch-fast-paths

pdcch-fast-paths: $(FAST_SCRIPTS)/speed_paths.tcl $(FAST_LATE) $(FAST_COMMON)
	@test -f $(FAST_FLOW_BUILD)/$(FAST_STAGE).odb || { echo "no stage $(FAST_STAGE) in $(FAST_FLOW_BUILD)"; exit 1; }
	$(FAST_FLOW_ENV) FLOW_STAGE=$(FAST_STAGE) $(PNR) $(FAST_SCRIPTS)/speed_paths.tcl \
	    > $(FAST_FLOW_BUILD)/logs/$(FAST_STAGE)_speed_paths.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(FAST_FLOW_BUILD)/logs/$(FAST_STAGE)_speed_paths.log | head -n 20; exit 1; }
	@cat $(FAST_FLOW_BUILD)/reports/$(FAST_STAGE)_speed_paths.txt

pdcch-fast-early: $(FAST_FLOW_BUILD)/5_scan_stitch.def
	$(SIGNOFF) run signoff/pdcch_fast.toml --early $< --out $(FAST_EARLY_DIR) -j 4

# VIEWS
# As for release 1.0, each corner's Liberty comes from a session of its own, and the abstract is
# written in the SS one. The views carry the speed grade's block name.
FAST_VIEWS_DIR := $(FAST_FLOW_BUILD)/views
FAST_VIEWS := $(addprefix $(FAST_VIEWS_DIR)/pdcch_fast_top,.lef _ss.lib _ff.lib .v .sdc _ss.spef _ff.spef)

.PHONY: pdcch-fast-views pdcch-fast-liberty-budgets

pdcch-fast-views: $(FAST_VIEWS)

$(FAST_VIEWS_DIR)/pdcch_fast_top.sdc: $(FAST_FLOW_FINAL)
	@mkdir -p $(FAST_VIEWS_DIR)
	grep -v '^set_driving_cell' $(FAST_FLOW_BUILD)/final.sdc > $@

$(FAST_VIEWS_DIR)/pdcch_fast_top.v: $(FAST_FLOW_FINAL)
	@mkdir -p $(FAST_VIEWS_DIR)
	cp $(FAST_FLOW_BUILD)/final.v $@

$(FAST_VIEWS_DIR)/pdcch_fast_top_%.spef: $(FAST_FLOW_FINAL)
	@mkdir -p $(FAST_VIEWS_DIR)
	cp $(FAST_FLOW_BUILD)/final_$*.spef $@

$(FAST_VIEWS_DIR)/pdcch_fast_top_%.lib: $(FAST_FLOW_FINAL) $(FAST_VIEWS_DIR)/pdcch_fast_top.sdc $(FAST_SCRIPTS)/views.tcl \
        $(FAST_COMMON)
	$(FAST_FLOW_ENV) FLOW_VIEW_CORNER=$* $(PNR) $(FAST_SCRIPTS)/views.tcl > $(FAST_FLOW_BUILD)/logs/views_$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(FAST_FLOW_BUILD)/logs/views_$*.log | head -n 20; exit 1; }
	@test -s $@

$(FAST_VIEWS_DIR)/pdcch_fast_top.lef: $(FAST_VIEWS_DIR)/pdcch_fast_top_ss.lib
	@test -s $@

# Liberty arcs of the built views against the speed grade's port budgets
pdcch-fast-liberty-budgets: $(FAST_VIEWS_DIR)/pdcch_fast_top_ss.lib $(FAST_VIEWS_DIR)/pdcch_fast_top_ff.lib
	@$(PYTHON) checks/liberty_budgets.py --view ss=$(FAST_VIEWS_DIR)/pdcch_fast_top_ss.lib \
	    --view ff=$(FAST_VIEWS_DIR)/pdcch_fast_top_ff.lib --limits signoff/pdcch_fast.limits.toml --mode func \
	    --slew $(BUDGET_SLEW_PS) --untimed scan_en,test_mode
