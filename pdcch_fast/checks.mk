# SPEED GRADE: OWN CHECKS
# The project's checks run on the speed grade's layout and RTL with its files and clock period.
# The latency check reads the speed grade's own unit benches, so the sleep request and the 44
# decodes are held to their bounds on the retimed verdict, with the two-engine decode bound.
FAST_FLOW_DIR := build/pdcch_fast/flow
FAST_CHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("pdcch_fast/design.json"))["files"]))')
FAST_CHECK_DEFINES := DUT_MODULE=pdcch_fast_top
FAST_DECODE_LIMIT ?= 6000
FAST_PIN_PLAN_REFERENCE := eco/views/pdcch_top.lef

FAST_CHECK_ARGS = CHECKS_BUILD=build/pdcch_fast/checks CHECK_PERIOD_NS=$(FAST_PERIOD_NS) \
    CHECK_RTL="$(FAST_CHECK_RTL)" CHECK_DEFINES="$(FAST_CHECK_DEFINES)" GATED_DESIGN=pdcch_fast/design.json \
    SCAN_NETLIST=$(FAST_FLOW_DIR)/final.v SCAN_REPORT=$(FAST_FLOW_DIR)/reports/scan_chains.txt \
    SLVT_DESIGN=$(FAST_FLOW_DIR)/final.def \
    CLOCK_DEF=$(FAST_FLOW_DIR)/final.def CLOCK_SPEF_SLOW=$(FAST_FLOW_DIR)/final_ss.spef \
    CLOCK_SPEF_FAST=$(FAST_FLOW_DIR)/final_ff.spef \
    LATENCY_BENCH=build/r12/tree/tb/pdcch_tb.sv LATENCY_UNIT_FILES=pdcch_fast/unit/verdict_tb.f \
    LATENCY_DECODE_LOG=build/pdcch_fast/units/logs/decoder_tb.log LATENCY_DECODE_LIMIT=$(FAST_DECODE_LIMIT) \
    FAST_FLOORPLAN_CHECK_DEF=$(FAST_FLOW_DIR)/final.def \
    TRANSFER_DESIGN=pdcch_fast/design.json \
    OWN_CHECKS="scan-shift xcheck slvt-share clock-skew latency pdcch-fast-floorplan-check gated-reset \
    pdcch-fast-liberty-budgets pdcch-fast-pin-plan transfer-enable"

.PHONY: pdcch-fast-own-checks pdcch-fast-latency pdcch-fast-pin-plan pdcch-fast-transfer-enable

pdcch-fast-own-checks: | $(FAST_NEEDS_TREE)
	status=0; \
	$(MAKE) --no-print-directory pdcch-fast-units || status=1; \
	CLOCK_SETTINGS=pdcch_fast/flow/settings.tcl $(MAKE) --no-print-directory own-checks $(FAST_CHECK_ARGS) || status=1; \
	exit $$status

# The latency bounds alone: verdict, sleep request and 44 decodes
pdcch-fast-latency: pdcch-fast-units
	$(MAKE) --no-print-directory latency $(FAST_CHECK_ARGS)

pdcch-fast-transfer-enable: | $(FAST_NEEDS_TREE)
	$(MAKE) --no-print-directory transfer-enable $(FAST_CHECK_ARGS)

# Pins of the built abstract against release 1.1's: names, edges, layers, order and scaled places
pdcch-fast-pin-plan: $(FAST_VIEWS_DIR)/pdcch_fast_top.lef
	@$(PYTHON) checks/pin_plan.py $< --reference $(FAST_PIN_PLAN_REFERENCE)
