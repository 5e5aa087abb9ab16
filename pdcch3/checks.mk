# THREE-ENGINE DERIVATIVE: OWN CHECKS
# The project's checks run on the derivative's layout and RTL with the derivative's files. The
# decode time of 44 candidates is held to the 4,000 cycles that the specification allows three
# engines, from the derivative's decoder unit bench.
PDCCH3_FLOW_DIR := build/pdcch3/flow
PDCCH3_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("pdcch3/design.json"))["files"]))')
PDCCH3_DEFINES := DUT_MODULE=pdcch3_top NUM_ENGINES=3
PDCCH3_DECODE_LIMIT := 4000

PDCCH3_CHECK_ARGS = CHECKS_BUILD=build/pdcch3/checks \
    CHECK_RTL="$(PDCCH3_RTL)" CHECK_DEFINES="$(PDCCH3_DEFINES)" GATED_DESIGN=pdcch3/design.json \
    SCAN_NETLIST=$(PDCCH3_FLOW_DIR)/final.v SCAN_REPORT=$(PDCCH3_FLOW_DIR)/reports/scan_chains.txt \
    SLVT_DESIGN=$(PDCCH3_FLOW_DIR)/final.def \
    CLOCK_DEF=$(PDCCH3_FLOW_DIR)/final.def CLOCK_SPEF_SLOW=$(PDCCH3_FLOW_DIR)/final_ss.spef \
    CLOCK_SPEF_FAST=$(PDCCH3_FLOW_DIR)/final_ff.spef \
    LATENCY_BENCH=build/eco/tree/tb/pdcch_tb.sv LATENCY_UNIT_FILES=pdcch3/unit/verdict_tb.f \
    LATENCY_DECODE_LOG=build/pdcch3/units/logs/decoder_tb.log LATENCY_DECODE_LIMIT=$(PDCCH3_DECODE_LIMIT) \
    PDCCH3_FLOORPLAN_CHECK_DEF=$(PDCCH3_FLOW_DIR)/final.def \
    OWN_CHECKS="scan-shift xcheck slvt-share clock-skew latency pdcch3-floorplan-check gated-reset pdcch3-liberty-budgets"

.PHONY: pdcch3-own-checks

pdcch3-own-checks: eco-tree
	status=0; \
	$(MAKE) --no-print-directory pdcch3-units || status=1; \
	CLOCK_SETTINGS=pdcch3/flow/settings.tcl $(MAKE) --no-print-directory own-checks $(PDCCH3_CHECK_ARGS) || status=1; \
	exit $$status

# The derivative's latency bounds alone: verdict, sleep request and 44 decodes
.PHONY: pdcch3-latency

pdcch3-latency: eco-tree pdcch3-units
	$(MAKE) --no-print-directory latency $(PDCCH3_CHECK_ARGS)
