# SPEED GRADE: HAND-OFF SET
# make pdcch-fast-handoff gathers what the chip team takes from the speed grade's finished layout,
# in the form of release 1.0's set with the speed grade's block name. Timing is reported for each
# mode and corner in a session of its own, by release 1.0's script from the speed grade's scripts
# folder. That script names the mode constraints and the physical netlist after release 1.0's
# block, so the SS sessions rename them at once. A session whose files are not all in place
# loses its summary, so that make runs it again.
FAST_HANDOFF_DIR ?= build/pdcch_fast/handoff
FAST_SCAN_CHAINS ?= $(FAST_FLOW_BUILD)/reports/scan_chains.txt

FAST_HANDOFF_SESSIONS := func_ss func_ff shift_ss shift_ff func_tt
FAST_HANDOFF_SUMMARIES := $(foreach session,$(FAST_HANDOFF_SESSIONS),$(FAST_HANDOFF_DIR)/reports/$(session)_summary.rpt)
FAST_HANDOFF_VIEWS := $(addprefix $(FAST_HANDOFF_DIR)/pdcch_fast_top,.lef _ss.lib _ff.lib .v _ss.spef _ff.spef)
FAST_HANDOFF_SDC := $(FAST_HANDOFF_DIR)/pdcch_fast_top_func.sdc $(FAST_HANDOFF_DIR)/pdcch_fast_top_shift.sdc
FAST_HANDOFF_FILES := $(FAST_HANDOFF_DIR)/pdcch_fast_top.gds $(FAST_HANDOFF_VIEWS) \
    $(FAST_HANDOFF_DIR)/pdcch_fast_top_physical.v $(FAST_HANDOFF_SDC) \
    $(FAST_HANDOFF_DIR)/pdcch_fast_top_scan_chains.txt

.PHONY: pdcch-fast-handoff

pdcch-fast-handoff: $(FAST_HANDOFF_FILES) $(FAST_HANDOFF_SUMMARIES)
	cd $(FAST_HANDOFF_DIR) && sha256sum $(notdir $(FAST_HANDOFF_FILES)) > MANIFEST.sha256
	@for session in $(FAST_HANDOFF_SESSIONS); do \
	    echo "--- $$session"; sed -n '/^SETUP/,/^mean/p' $(FAST_HANDOFF_DIR)/reports/$${session}_summary.rpt | grep -v '^mean'; \
	done

# LAYOUT AND VIEWS
$(FAST_HANDOFF_DIR)/pdcch_fast_top.gds: $(FAST_FLOW_BUILD)/final.gds
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $< $@

$(FAST_HANDOFF_VIEWS): $(FAST_HANDOFF_DIR)/%: $(FAST_VIEWS_DIR)/%
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $< $@

# SCAN CHAINS
# Chain order and the polarity of each flop, as the stitching stage wrote them
$(FAST_HANDOFF_DIR)/pdcch_fast_top_scan_chains.txt: $(FAST_SCAN_CHAINS) $(FAST_FLOW_FINAL)
	@mkdir -p $(FAST_HANDOFF_DIR)
	cp $< $@

# TIMING SESSIONS
$(FAST_HANDOFF_SUMMARIES): $(FAST_HANDOFF_DIR)/reports/%_summary.rpt: $(FAST_FLOW_FINAL) \
        $(FAST_SCRIPTS)/handoff.tcl $(FAST_COMMON) $(FAST_FLOW_SHIFT_SDC)
	@mkdir -p $(FAST_HANDOFF_DIR)/logs
	@echo "pdcch_fast hand-off session $*"
	$(FAST_FLOW_ENV) FLOW_HANDOFF=$(FAST_HANDOFF_DIR) FLOW_HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	    FLOW_HANDOFF_CORNER=$(lastword $(subst _, ,$*)) $(PNR) $(FAST_SCRIPTS)/handoff.tcl \
	    > $(FAST_HANDOFF_DIR)/logs/$*.log 2>&1 \
	    || { grep -E '^(ERROR|\[ERROR)|^Error' $(FAST_HANDOFF_DIR)/logs/$*.log | head -n 20; \
	    tail -n 5 $(FAST_HANDOFF_DIR)/logs/$*.log; exit 1; }
	$(if $(filter %_ss,$*),mv $(FAST_HANDOFF_DIR)/pdcch_top_$(firstword $(subst _, ,$*)).sdc \
	    $(FAST_HANDOFF_DIR)/pdcch_fast_top_$(firstword $(subst _, ,$*)).sdc || { rm -f $@; exit 1; })
	$(if $(filter func_ss,$*),mv $(FAST_HANDOFF_DIR)/pdcch_top_physical.v $(FAST_HANDOFF_DIR)/pdcch_fast_top_physical.v \
	    || { rm -f $@; exit 1; })
	@test -s $@

$(FAST_HANDOFF_SDC): $(FAST_HANDOFF_DIR)/pdcch_fast_top_%.sdc: $(FAST_HANDOFF_DIR)/reports/%_ss_summary.rpt
	@test -s $@

$(FAST_HANDOFF_DIR)/pdcch_fast_top_physical.v: $(FAST_HANDOFF_DIR)/reports/func_ss_summary.rpt
	@test -s $@
