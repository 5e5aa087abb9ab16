# THREE-ENGINE DERIVATIVE: LAYOUT FLOW
# The derivative runs release 1.0's stage scripts from a folder of its own under build, where the
# derivative's scripts replace those that must differ. common.tcl there sources the derivative's
# settings.tcl, because it sources the settings beside it.
PDCCH3_FLOW_BUILD := build/pdcch3/flow
PDCCH3_SCRIPTS := build/pdcch3/scripts
PDCCH3_FLOW_SDC ?= constraints/func.sdc
PDCCH3_FLOW_SHIFT_SDC ?= constraints/shift.sdc
PDCCH3_FLOORPLAN_CHECK_DEF ?= $(PDCCH3_FLOW_BUILD)/5_scan_stitch.def
PDCCH3_FLOORPLAN_CHECK_FLAGS ?=
PDCCH3_EARLY_DIR ?= build/signoff/pdcch3-early

PDCCH3_SCRIPT_NAMES := $(filter-out 7_cts,$(sort $(basename $(notdir $(wildcard flow/*.tcl pdcch3/flow/*.tcl)))))
PDCCH3_COMMON := $(addprefix $(PDCCH3_SCRIPTS)/,common.tcl settings.tcl) $(PDCCH3_FLOW_SDC) $(wildcard constraints/*.tcl)
PDCCH3_LATE := $(PDCCH3_SCRIPTS)/corners.tcl $(PDCCH3_FLOW_SHIFT_SDC) $(PNR_HOOK_FILES)
PDCCH3_FLOW_ENV = FLOW_BUILD=$(PDCCH3_FLOW_BUILD) FLOW_NETLIST=$(PDCCH3_SYNTH_NETLIST) FLOW_SDC=$(PDCCH3_FLOW_SDC) \
    FLOW_SHIFT_SDC=$(PDCCH3_FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) $(PNR_HOOKS)

.PHONY: pdcch3-scripts pdcch3-floorplan pdcch3-place-global pdcch3-place pdcch3-picture pdcch3-spares pdcch3-cts pdcch3-route \
    pdcch3-final pdcch3-floorplan-check pdcch3-equivalence-placed pdcch3-equivalence-final pdcch3-engine-loops pdcch3-early

pdcch3-scripts: $(addprefix $(PDCCH3_SCRIPTS)/,$(addsuffix .tcl,$(PDCCH3_SCRIPT_NAMES) 7_cts))
pdcch3-floorplan: $(PDCCH3_FLOW_BUILD)/1_floorplan.odb
pdcch3-place-global: $(PDCCH3_FLOW_BUILD)/5_scan_stitch.odb
pdcch3-place: $(PDCCH3_FLOW_BUILD)/6_place_detail.odb
pdcch3-picture: $(PDCCH3_FLOW_BUILD)/6_place_detail.png
pdcch3-spares: $(PDCCH3_FLOW_BUILD)/6_spares.odb
pdcch3-cts: $(PDCCH3_FLOW_BUILD)/7_cts.odb
pdcch3-route: $(PDCCH3_FLOW_BUILD)/9_route_detail.odb
pdcch3-final: $(PDCCH3_FLOW_BUILD)/final.gds $(PDCCH3_FLOW_BUILD)/final.png $(PDCCH3_FLOW_BUILD)/reports/spare_cells.csv \
    pdcch3-views

# SCRIPTS
# Each script comes from pdcch3/flow if the derivative has its own, else from flow. A script
# that the derivative adds or drops changes the folder, so every copy is compared again then,
# and only a copy whose text differs is replaced.
define pdcch3_script
$(PDCCH3_SCRIPTS)/$(1).tcl: $(firstword $(wildcard pdcch3/flow/$(1).tcl) flow/$(1).tcl) pdcch3/flow
	@mkdir -p $(PDCCH3_SCRIPTS)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }
endef
$(foreach name,$(PDCCH3_SCRIPT_NAMES),$(eval $(call pdcch3_script,$(name))))

# The clock tree starts from the spare cell stage. Its script is release 1.0's with the input
# stage renamed, and the rule fails unless exactly one line changed.
$(PDCCH3_SCRIPTS)/7_cts.tcl: flow/7_cts.tcl pdcch3/flow
	@mkdir -p $(PDCCH3_SCRIPTS)
	sed 's|/6_place_detail[.]odb|/6_spares.odb|' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 1 || { echo "7_cts.tcl: the input stage is not one line"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# STAGES
define pdcch3_stage
$(PDCCH3_FLOW_BUILD)/$(1).odb: $(PDCCH3_SCRIPTS)/$(1).tcl $(2) $(PDCCH3_COMMON)
	@mkdir -p $(PDCCH3_FLOW_BUILD)/logs
	@rm -f $$@
	@echo "pdcch3 layout stage $(1)"
	@start=$$$$(date +%s); \
	$(PDCCH3_FLOW_ENV) $(PNR) $(PDCCH3_SCRIPTS)/$(1).tcl > $(PDCCH3_FLOW_BUILD)/logs/$(1).log 2>&1; status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s exit $$$$status" >> $(PDCCH3_FLOW_BUILD)/logs/times.txt; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then \
	    grep -E '^(ERROR|\[ERROR)|^Error' $(PDCCH3_FLOW_BUILD)/logs/$(1).log | head -n 20; \
	    tail -n 5 $(PDCCH3_FLOW_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

$(eval $(call pdcch3_stage,1_floorplan,$(PDCCH3_SYNTH_NETLIST) $(PDCCH3_SCRIPTS)/pin_plan.tcl))
$(eval $(call pdcch3_stage,2_pdn,$(PDCCH3_FLOW_BUILD)/1_floorplan.odb))
$(eval $(call pdcch3_stage,3_scan_swap,$(PDCCH3_FLOW_BUILD)/2_pdn.odb))
$(eval $(call pdcch3_stage,4_place_global,$(PDCCH3_FLOW_BUILD)/3_scan_swap.odb))
$(eval $(call pdcch3_stage,5_scan_stitch,$(PDCCH3_FLOW_BUILD)/4_place_global.odb))
$(eval $(call pdcch3_stage,6_place_detail,$(PDCCH3_FLOW_BUILD)/5_scan_stitch.odb))

$(eval $(call pdcch3_stage,6_spares,$(PDCCH3_FLOW_BUILD)/6_place_detail.odb))
$(eval $(call pdcch3_stage,7_cts,$(PDCCH3_FLOW_BUILD)/6_spares.odb $(PDCCH3_LATE)))
$(eval $(call pdcch3_stage,8_route_global,$(PDCCH3_FLOW_BUILD)/7_cts.odb $(PDCCH3_LATE)))
$(eval $(call pdcch3_stage,9_route_detail,$(PDCCH3_FLOW_BUILD)/8_route_global.odb $(PDCCH3_LATE)))
$(eval $(call pdcch3_stage,10_eco,$(PDCCH3_FLOW_BUILD)/9_route_detail.odb $(PDCCH3_LATE)))
$(eval $(call pdcch3_stage,11_final,$(PDCCH3_FLOW_BUILD)/10_eco.odb $(PDCCH3_LATE)))

$(PDCCH3_FLOW_BUILD)/5_scan_stitch.def $(PDCCH3_FLOW_BUILD)/5_scan_stitch.v: $(PDCCH3_FLOW_BUILD)/5_scan_stitch.odb
$(PDCCH3_FLOW_BUILD)/6_place_detail.def: $(PDCCH3_FLOW_BUILD)/6_place_detail.odb

# PLACEMENT PICTURE
$(PDCCH3_FLOW_BUILD)/6_place_detail.png: $(PDCCH3_FLOW_BUILD)/6_place_detail.def $(PDCCH3_SCRIPTS)/picture.tcl \
        $(PDCCH3_SCRIPTS)/settings.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(PDCCH3_SCRIPTS)/picture.tcl > $(PDCCH3_FLOW_BUILD)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(PDCCH3_FLOW_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# FINAL
# As for release 1.0, the final stage writes the DEF and the merge's arguments before its database.
PDCCH3_FLOW_FINAL := $(PDCCH3_FLOW_BUILD)/11_final.odb
$(addprefix $(PDCCH3_FLOW_BUILD)/,final.def final.v final.sdc final_ss.spef final_ff.spef final_stream.args): \
    $(PDCCH3_FLOW_FINAL)

$(PDCCH3_FLOW_BUILD)/final.gds: $(PDCCH3_FLOW_FINAL) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(PDCCH3_FLOW_BUILD)/final.def $(PDCCH3_FLOW_BUILD)/partial.gds \
	    $$(cat $(PDCCH3_FLOW_BUILD)/final_stream.args) > $(PDCCH3_FLOW_BUILD)/logs/merge_gds.log 2>&1 \
	    || { grep -v 'No mapping' $(PDCCH3_FLOW_BUILD)/logs/merge_gds.log | tail -n 20; exit 1; }
	mv $(PDCCH3_FLOW_BUILD)/partial.gds $@

# The routed picture comes from the GDS, with the spare clusters marked.
$(PDCCH3_FLOW_BUILD)/final.png: $(PDCCH3_FLOW_BUILD)/final.gds $(PDCCH3_FLOW_BUILD)/reports/spare_cells.csv \
        pdcch3/flow/final_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) pdcch3/flow/final_picture.py $< $(PDCCH3_FLOW_BUILD)/reports/spare_cells.csv $@ \
	    > $(PDCCH3_FLOW_BUILD)/logs/final_picture.log 2>&1 || { tail -n 20 $(PDCCH3_FLOW_BUILD)/logs/final_picture.log; exit 1; }
	@test -s $@

# SPARE CELL LIST
$(PDCCH3_FLOW_BUILD)/reports/spare_cells.csv: $(PDCCH3_FLOW_FINAL) pdcch3/flow/spare_list.py
	$(PYTHON) pdcch3/flow/spare_list.py $(PDCCH3_FLOW_BUILD)/final.def > $@.new
	mv $@.new $@

# CHECKS ON THE PLACED DESIGN
pdcch3-floorplan-check: $(PDCCH3_FLOORPLAN_CHECK_DEF)
	$(PYTHON) checks/floorplan_check.py $(PDCCH3_FLOORPLAN_CHECK_DEF) --settings pdcch3/flow/settings.tcl \
	    --netlist $(PDCCH3_SYNTH_NETLIST) $(if $(filter %/5_scan_stitch.def,$(PDCCH3_FLOORPLAN_CHECK_DEF)),,--spares) \
	    $(PDCCH3_FLOORPLAN_CHECK_FLAGS)

# Scan is held off and its outputs are left out, since the RTL has no chains.
pdcch3-equivalence-placed: $(PDCCH3_FLOW_BUILD)/5_scan_stitch.v
	$(MAKE) --no-print-directory pdcch3-equivalence PDCCH3_EQ_NETLIST=$< PDCCH3_EQ_CONSTANTS='scan_en: 0' \
	    PDCCH3_EQ_REMOVED_PORTS=scan_out

# The final netlist holds the spare cells. Their inputs are tied and their outputs drive nothing,
# so they lie in no compare point's cone.
pdcch3-equivalence-final: $(PDCCH3_FLOW_BUILD)/final.v
	$(MAKE) --no-print-directory pdcch3-equivalence PDCCH3_EQ_NETLIST=$< PDCCH3_EQ_CONSTANTS='scan_en: 0' \
	    PDCCH3_EQ_REMOVED_PORTS=scan_out

# ACS loop of each engine at a saved stage, for example PDCCH3_STAGE=9_route_detail
PDCCH3_STAGE ?= 6_place_detail

pdcch3-engine-loops: $(PDCCH3_SCRIPTS)/engine_loops.tcl $(PDCCH3_LATE) $(PDCCH3_COMMON)
	@test -f $(PDCCH3_FLOW_BUILD)/$(PDCCH3_STAGE).odb || { echo "no stage $(PDCCH3_STAGE) in $(PDCCH3_FLOW_BUILD)"; exit 1; }
	$(PDCCH3_FLOW_ENV) FLOW_STAGE=$(PDCCH3_STAGE) $(PNR) $(PDCCH3_SCRIPTS)/engine_loops.tcl \
	    > $(PDCCH3_FLOW_BUILD)/logs/$(PDCCH3_STAGE)_engine_loops.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(PDCCH3_FLOW_BUILD)/logs/$(PDCCH3_STAGE)_engine_loops.log | head -n 20; exit 1; }
	@cat $(PDCCH3_FLOW_BUILD)/reports/$(PDCCH3_STAGE)_engine_loops.txt

pdcch3-early: $(PDCCH3_FLOW_BUILD)/5_scan_stitch.def
	$(SIGNOFF) run signoff/pdcch3.toml --early $< --out $(PDCCH3_EARLY_DIR) -j 4

# VIEWS
# As for release 1.0, each corner's Liberty comes from a session of its own, and the abstract is
# written in the SS one. The views carry the derivative's block name.
PDCCH3_VIEWS_DIR := $(PDCCH3_FLOW_BUILD)/views
PDCCH3_VIEWS := $(addprefix $(PDCCH3_VIEWS_DIR)/pdcch3_top,.lef _ss.lib _ff.lib .v .sdc _ss.spef _ff.spef)

.PHONY: pdcch3-views pdcch3-liberty-budgets

pdcch3-views: $(PDCCH3_VIEWS)

$(PDCCH3_VIEWS_DIR)/pdcch3_top.sdc: $(PDCCH3_FLOW_FINAL)
	@mkdir -p $(PDCCH3_VIEWS_DIR)
	grep -v '^set_driving_cell' $(PDCCH3_FLOW_BUILD)/final.sdc > $@

$(PDCCH3_VIEWS_DIR)/pdcch3_top.v: $(PDCCH3_FLOW_FINAL)
	@mkdir -p $(PDCCH3_VIEWS_DIR)
	{ echo "// Generated by make pdcch3-views from the final stage's netlist (pdcch3/flow.mk)"; \
	  cat $(PDCCH3_FLOW_BUILD)/final.v; } > $@

$(PDCCH3_VIEWS_DIR)/pdcch3_top_%.spef: $(PDCCH3_FLOW_FINAL)
	@mkdir -p $(PDCCH3_VIEWS_DIR)
	cp $(PDCCH3_FLOW_BUILD)/final_$*.spef $@

$(PDCCH3_VIEWS_DIR)/pdcch3_top_%.lib: $(PDCCH3_FLOW_FINAL) $(PDCCH3_VIEWS_DIR)/pdcch3_top.sdc $(PDCCH3_SCRIPTS)/views.tcl \
        $(PDCCH3_COMMON)
	$(PDCCH3_FLOW_ENV) FLOW_VIEW_CORNER=$* $(PNR) $(PDCCH3_SCRIPTS)/views.tcl > $(PDCCH3_FLOW_BUILD)/logs/views_$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(PDCCH3_FLOW_BUILD)/logs/views_$*.log | head -n 20; exit 1; }
	@test -s $@

$(PDCCH3_VIEWS_DIR)/pdcch3_top.lef: $(PDCCH3_VIEWS_DIR)/pdcch3_top_ss.lib
	@test -s $@

# Liberty arcs of the built views against the derivative's port budgets
pdcch3-liberty-budgets: $(PDCCH3_VIEWS_DIR)/pdcch3_top_ss.lib $(PDCCH3_VIEWS_DIR)/pdcch3_top_ff.lib
	@$(PYTHON) checks/liberty_budgets.py --view ss=$(PDCCH3_VIEWS_DIR)/pdcch3_top_ss.lib \
	    --view ff=$(PDCCH3_VIEWS_DIR)/pdcch3_top_ff.lib --limits signoff/pdcch3.limits.toml --mode func \
	    --slew $(BUDGET_SLEW_PS) --untimed scan_en,test_mode
