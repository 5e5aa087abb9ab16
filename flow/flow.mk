# LAYOUT FLOW
# Each stage reads the previous stage's database. PNR comes from tools/tools.mk.
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/pdcch_top.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_THREADS ?= 4
OPENROAD ?= openroad
PICTURE_RESOLUTION ?= 0.2
FLOORPLAN_CHECK_DEF ?= $(FLOW_BUILD)/5_scan_stitch.def

FLOW_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail \
    7_cts 8_route_global 9_route_detail 10_eco 11_final
FLOW_LATE := flow/corners.tcl $(FLOW_SHIFT_SDC) $(PNR_HOOK_FILES)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) FLOW_THREADS=$(FLOW_THREADS) $(PNR_HOOKS)

.PHONY: floorplan place-global place picture floorplan-check cts route final views layout

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place-global: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place_detail.odb
picture: $(FLOW_BUILD)/6_place_detail.png
cts: $(FLOW_BUILD)/7_cts.odb
route: $(FLOW_BUILD)/9_route_detail.odb
final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
layout: final views

# STAGES
define flow_stage
$(FLOW_BUILD)/$(1).odb: flow/$(1).tcl $(2) $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $$@
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s exit $$$$status" >> $(FLOW_BUILD)/logs/times.txt; \
	if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then \
	    grep -E '^(ERROR|\[ERROR)|^Error' $(FLOW_BUILD)/logs/$(1).log | head -n 20; \
	    tail -n 5 $(FLOW_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

$(eval $(call flow_stage,1_floorplan,$(FLOW_NETLIST) flow/pin_plan.tcl))
$(eval $(call flow_stage,2_pdn,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call flow_stage,3_scan_swap,$(FLOW_BUILD)/2_pdn.odb))
$(eval $(call flow_stage,4_place_global,$(FLOW_BUILD)/3_scan_swap.odb))
$(eval $(call flow_stage,5_scan_stitch,$(FLOW_BUILD)/4_place_global.odb))
$(eval $(call flow_stage,6_place_detail,$(FLOW_BUILD)/5_scan_stitch.odb))

$(eval $(call flow_stage,7_cts,$(FLOW_BUILD)/6_place_detail.odb $(FLOW_LATE)))
$(eval $(call flow_stage,8_route_global,$(FLOW_BUILD)/7_cts.odb $(FLOW_LATE)))
$(eval $(call flow_stage,9_route_detail,$(FLOW_BUILD)/8_route_global.odb $(FLOW_LATE)))
$(eval $(call flow_stage,10_eco,$(FLOW_BUILD)/9_route_detail.odb $(FLOW_LATE)))
$(eval $(call flow_stage,11_final,$(FLOW_BUILD)/10_eco.odb $(FLOW_LATE)))

$(FLOW_BUILD)/5_scan_stitch.def: $(FLOW_BUILD)/5_scan_stitch.odb
$(FLOW_BUILD)/6_place_detail.def: $(FLOW_BUILD)/6_place_detail.odb

# PICTURE
$(FLOW_BUILD)/6_place_detail.png: $(FLOW_BUILD)/6_place_detail.def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# FLOORPLAN CHECK
floorplan-check: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) checks/floorplan_check.py $(FLOORPLAN_CHECK_DEF) --settings flow/settings.tcl --netlist $(FLOW_NETLIST)

# HAND-OFF
# The final stage writes the DEF, netlist, SDC and SPEF before its database, so the rules below
# depend on the database. The merge reads the cell and macro lists that the stage wrote.
FLOW_FINAL := $(FLOW_BUILD)/11_final.odb
FLOW_FINAL_FILES := $(addprefix $(FLOW_BUILD)/,final.def final.v final.sdc final_ss.spef final_ff.spef final_stream.args)
$(FLOW_FINAL_FILES): $(FLOW_FINAL)

$(FLOW_BUILD)/final.gds: $(FLOW_FINAL) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/partial.gds $$(cat $(FLOW_BUILD)/final_stream.args) \
	    > $(FLOW_BUILD)/logs/merge_gds.log 2>&1 || { grep -v 'No mapping' $(FLOW_BUILD)/logs/merge_gds.log | tail -n 20; exit 1; }
	mv $(FLOW_BUILD)/partial.gds $@

$(FLOW_BUILD)/final.png: $(FLOW_FINAL) flow/picture.tcl
	FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/final_picture.log; exit 1; }
	@test -s $@

# VIEWS
# Liberty for each corner comes from a session of its own. The abstract is written in the SS one.
VIEWS_DIR := $(FLOW_BUILD)/views
views: $(VIEWS_DIR)/pdcch_top.lef $(VIEWS_DIR)/pdcch_top_ss.lib $(VIEWS_DIR)/pdcch_top_ff.lib \
    $(VIEWS_DIR)/pdcch_top.v $(VIEWS_DIR)/pdcch_top.sdc $(VIEWS_DIR)/pdcch_top_ss.spef $(VIEWS_DIR)/pdcch_top_ff.spef

$(VIEWS_DIR)/pdcch_top.sdc: $(FLOW_FINAL)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_BUILD)/final.sdc > $@

$(VIEWS_DIR)/pdcch_top.v: $(FLOW_FINAL)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final.v $@

$(VIEWS_DIR)/pdcch_top_%.spef: $(FLOW_FINAL)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final_$*.spef $@

$(VIEWS_DIR)/pdcch_top_%.lib: $(FLOW_FINAL) $(VIEWS_DIR)/pdcch_top.sdc flow/views.tcl
	$(FLOW_ENV) FLOW_VIEW_CORNER=$* $(PNR) flow/views.tcl > $(FLOW_BUILD)/logs/views_$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(FLOW_BUILD)/logs/views_$*.log | head -n 20; exit 1; }
	@test -s $@

$(VIEWS_DIR)/pdcch_top.lef: $(VIEWS_DIR)/pdcch_top_ss.lib
	@test -s $@

# HAND-OFF SET
# make handoff gathers what the chip team takes from a finished layout into one folder. Timing
# is reported for each mode and corner in a session of its own. The SS session of each mode also
# writes the mode's constraints, and the func one the netlist with physical cells and supplies.
# The TT session is there for the leakage figure.
HANDOFF_DIR ?= build/handoff
HANDOFF_SESSIONS := func_ss func_ff shift_ss shift_ff func_tt
HANDOFF_SUMMARIES := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/reports/$(session)_summary.rpt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,pdcch_top.lef pdcch_top_ss.lib pdcch_top_ff.lib pdcch_top.v \
    pdcch_top_ss.spef pdcch_top_ff.spef)
HANDOFF_SDC := $(HANDOFF_DIR)/pdcch_top_func.sdc $(HANDOFF_DIR)/pdcch_top_shift.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/pdcch_top.gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/pdcch_top_physical.v $(HANDOFF_SDC) \
    $(HANDOFF_DIR)/pdcch_top_scan_chains.txt

.PHONY: handoff

handoff: $(HANDOFF_FILES) $(HANDOFF_SUMMARIES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST.sha256
	@for session in $(HANDOFF_SESSIONS); do \
	    echo "--- $$session"; sed -n '/^SETUP/,/^mean/p' $(HANDOFF_DIR)/reports/$${session}_summary.rpt | grep -v '^mean'; \
	done

$(HANDOFF_DIR)/pdcch_top.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Chain order and the polarity of each flop, as the stitching stage wrote them
$(HANDOFF_DIR)/pdcch_top_scan_chains.txt: $(FLOW_FINAL)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/reports/scan_chains.txt $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_SUMMARIES): $(HANDOFF_DIR)/reports/%_summary.rpt: $(FLOW_FINAL) flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off session $*"
	$(FLOW_ENV) FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	    FLOW_HANDOFF_CORNER=$(lastword $(subst _, ,$*)) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(HANDOFF_DIR)/logs/$*.log | head -n 20; tail -n 5 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	@test -s $@

$(HANDOFF_SDC): $(HANDOFF_DIR)/pdcch_top_%.sdc: $(HANDOFF_DIR)/reports/%_ss_summary.rpt
	@test -s $@

$(HANDOFF_DIR)/pdcch_top_physical.v: $(HANDOFF_DIR)/reports/func_ss_summary.rpt
	@test -s $@
