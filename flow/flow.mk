# LAYOUT FLOW
# Each stage reads the previous stage's database. PNR comes from tools/tools.mk.
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/pdcch_top.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4
OPENROAD ?= openroad
PICTURE_RESOLUTION ?= 0.2
FLOORPLAN_CHECK_DEF ?= $(FLOW_BUILD)/5_scan_stitch.def

FLOW_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: floorplan place-global place picture floorplan-check

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place-global: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place_detail.odb
picture: $(FLOW_BUILD)/6_place_detail.png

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

$(eval $(call flow_stage,1_floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,2_pdn,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call flow_stage,3_scan_swap,$(FLOW_BUILD)/2_pdn.odb))
$(eval $(call flow_stage,4_place_global,$(FLOW_BUILD)/3_scan_swap.odb))
$(eval $(call flow_stage,5_scan_stitch,$(FLOW_BUILD)/4_place_global.odb))
$(eval $(call flow_stage,6_place_detail,$(FLOW_BUILD)/5_scan_stitch.odb))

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
