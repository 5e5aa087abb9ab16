# THREE-ENGINE DERIVATIVE: HAND-OFF SET
# make pdcch3-handoff gathers what the chip team takes from the derivative's finished layout, in
# the form of release 1.0's set with the derivative's block name. Timing is reported for each mode
# and corner in a session of its own, by release 1.0's script from the derivative's scripts folder.
# That script names the mode constraints and the physical netlist after release 1.0's block, so
# the SS sessions rename them at once. A session whose files are not all in place loses its
# summary, so that make runs it again.
PDCCH3_HANDOFF_DIR ?= build/pdcch3/handoff
PDCCH3_SCAN_CHAINS ?= $(PDCCH3_FLOW_BUILD)/reports/scan_chains.txt
PDCCH3_SPARE_CELLS ?= $(PDCCH3_FLOW_BUILD)/reports/spare_cells.csv
PDCCH3_SPARE_HEADER := instance,kind,x_um,y_um

PDCCH3_HANDOFF_SESSIONS := func_ss func_ff shift_ss shift_ff func_tt
PDCCH3_HANDOFF_SUMMARIES := $(foreach session,$(PDCCH3_HANDOFF_SESSIONS),$(PDCCH3_HANDOFF_DIR)/reports/$(session)_summary.rpt)
PDCCH3_HANDOFF_VIEWS := $(addprefix $(PDCCH3_HANDOFF_DIR)/pdcch3_top,.lef _ss.lib _ff.lib .v _ss.spef _ff.spef)
PDCCH3_HANDOFF_SDC := $(PDCCH3_HANDOFF_DIR)/pdcch3_top_func.sdc $(PDCCH3_HANDOFF_DIR)/pdcch3_top_shift.sdc
PDCCH3_HANDOFF_FILES := $(PDCCH3_HANDOFF_DIR)/pdcch3_top.gds $(PDCCH3_HANDOFF_VIEWS) \
    $(PDCCH3_HANDOFF_DIR)/pdcch3_top_physical.v $(PDCCH3_HANDOFF_SDC) \
    $(PDCCH3_HANDOFF_DIR)/pdcch3_top_scan_chains.txt $(PDCCH3_HANDOFF_DIR)/pdcch3_top_spare_cells.csv

.PHONY: pdcch3-handoff

pdcch3-handoff: $(PDCCH3_HANDOFF_FILES) $(PDCCH3_HANDOFF_SUMMARIES)
	cd $(PDCCH3_HANDOFF_DIR) && sha256sum $(notdir $(PDCCH3_HANDOFF_FILES)) > MANIFEST.sha256
	@for session in $(PDCCH3_HANDOFF_SESSIONS); do \
	    echo "--- $$session"; sed -n '/^SETUP/,/^mean/p' $(PDCCH3_HANDOFF_DIR)/reports/$${session}_summary.rpt | grep -v '^mean'; \
	done

# LAYOUT AND VIEWS
$(PDCCH3_HANDOFF_DIR)/pdcch3_top.gds: $(PDCCH3_FLOW_BUILD)/final.gds
	@mkdir -p $(PDCCH3_HANDOFF_DIR)
	cp $< $@

$(PDCCH3_HANDOFF_VIEWS): $(PDCCH3_HANDOFF_DIR)/%: $(PDCCH3_VIEWS_DIR)/%
	@mkdir -p $(PDCCH3_HANDOFF_DIR)
	cp $< $@

# CHAINS AND SPARES
# Chain order and the polarity of each flop, as the stitching stage wrote them
$(PDCCH3_HANDOFF_DIR)/pdcch3_top_scan_chains.txt: $(PDCCH3_SCAN_CHAINS) $(PDCCH3_FLOW_FINAL)
	@mkdir -p $(PDCCH3_HANDOFF_DIR)
	cp $< $@

# The generator's own line comes first and starts with #.
$(PDCCH3_HANDOFF_DIR)/pdcch3_top_spare_cells.csv: $(PDCCH3_SPARE_CELLS)
	@grep -v '^#' $< | head -n 1 | tr -d '\r' | grep -qx '$(PDCCH3_SPARE_HEADER)' \
	    || { echo "$<: the columns are not $(PDCCH3_SPARE_HEADER)"; exit 1; }
	@test $$(grep -vc '^#' $<) -gt 1 || { echo "$<: lists no cell"; exit 1; }
	@mkdir -p $(PDCCH3_HANDOFF_DIR)
	cp $< $@

# TIMING SESSIONS
$(PDCCH3_HANDOFF_SUMMARIES): $(PDCCH3_HANDOFF_DIR)/reports/%_summary.rpt: $(PDCCH3_FLOW_FINAL) \
        $(PDCCH3_SCRIPTS)/handoff.tcl $(PDCCH3_COMMON) $(PDCCH3_FLOW_SHIFT_SDC)
	@mkdir -p $(PDCCH3_HANDOFF_DIR)/logs
	@echo "pdcch3 hand-off session $*"
	$(PDCCH3_FLOW_ENV) FLOW_HANDOFF=$(PDCCH3_HANDOFF_DIR) FLOW_HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	    FLOW_HANDOFF_CORNER=$(lastword $(subst _, ,$*)) $(PNR) $(PDCCH3_SCRIPTS)/handoff.tcl \
	    > $(PDCCH3_HANDOFF_DIR)/logs/$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(PDCCH3_HANDOFF_DIR)/logs/$*.log | head -n 20; \
	    tail -n 5 $(PDCCH3_HANDOFF_DIR)/logs/$*.log; exit 1; }
	$(if $(filter %_ss,$*),mv $(PDCCH3_HANDOFF_DIR)/pdcch_top_$(firstword $(subst _, ,$*)).sdc \
	    $(PDCCH3_HANDOFF_DIR)/pdcch3_top_$(firstword $(subst _, ,$*)).sdc || { rm -f $@; exit 1; })
	$(if $(filter func_ss,$*),mv $(PDCCH3_HANDOFF_DIR)/pdcch_top_physical.v $(PDCCH3_HANDOFF_DIR)/pdcch3_top_physical.v \
	    || { rm -f $@; exit 1; })
	@test -s $@

$(PDCCH3_HANDOFF_SDC): $(PDCCH3_HANDOFF_DIR)/pdcch3_top_%.sdc: $(PDCCH3_HANDOFF_DIR)/reports/%_ss_summary.rpt
	@test -s $@

$(PDCCH3_HANDOFF_DIR)/pdcch3_top_physical.v: $(PDCCH3_HANDOFF_DIR)/reports/func_ss_summary.rpt
	@test -s $@
