# PROJECT CHECKS
# Each target reads what the build left, prints its figures and ends in a PASS or FAIL line. None
# of them rebuilds its inputs, so a missing input is a failure.
CHECKS_BUILD ?= build/checks
YOSYS ?= yosys
OPENROAD ?= openroad
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CHECK_MODELS := tb/unit/icg_cell_model.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
# Defines for the simulated benches, such as the top module of another configuration
CHECK_DEFINES ?=

.PHONY: own-checks scan-shift xcheck slvt-share clock-skew latency gated-reset

# SCAN SHIFT
# Cell models come from the SS Liberty views, because the kit's Verilog models exist for RVT only.
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/final.v) build/flow/5_scan_stitch.v)
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_LIBERTY := $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,AO OA SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

scan-shift:
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_REPORT) \
	    || { echo "scan-shift: missing $(SCAN_NETLIST) or $(SCAN_REPORT)"; echo "FAIL scan-shift"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_BUILD)/cells.v" \
	    > $(SCAN_BUILD)/cells.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/cells.log; echo "FAIL scan-shift"; exit 1; }
	@$(PYTHON) checks/scan_shift.py prepare $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_BUILD)/plusargs.txt $(SCAN_BUILD)/gates.v
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/gates.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	    $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(SCAN_BUILD)/files.f
	@echo "scan-shift: $(SCAN_NETLIST)"
	@$(call SIM_BENCH,$(SCAN_BUILD)/files.f,scan_shift_tb) $$(cat $(SCAN_BUILD)/plusargs.txt) > $(SCAN_BUILD)/shift.log 2>&1 \
	    || { tail -n 20 $(SCAN_BUILD)/shift.log; echo "FAIL scan-shift"; exit 1; }
	@$(PYTHON) checks/scan_shift.py judge $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_BUILD)/shift.log

# UNKNOWN OUTPUTS
# smallcce holds both small-N_CCE configurations, worst, ordinary and sleep the normal ones.
XCHECK_CASES ?= smallcce worst ordinary sleep
XCHECK_ARGS ?=
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(CHECK_RTL) $(CHECK_MODELS) checks/xcheck_tb.sv > $(XCHECK_BUILD)/files.f
	@failed=0; \
	for name in $(XCHECK_CASES); do \
	    log=$(XCHECK_BUILD)/$$name.log; \
	    $(call SIM_BENCH,$(XCHECK_BUILD)/files.f,xcheck_tb) +case=$$name +period_ns=$(CHECK_PERIOD_NS) $(XCHECK_ARGS) \
	        > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^XCHECK case' $$log || echo "xcheck: case $$name left no summary in $$log"; \
	    if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS$$' $$log; then \
	        grep -h -m 5 '^ERROR' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL xcheck ($$failed of $(words $(XCHECK_CASES)) cases)"; exit 1; fi; \
	echo "PASS xcheck ($(words $(XCHECK_CASES)) cases)"

# SLVT SHARE
SLVT_DESIGN ?= $(firstword $(wildcard build/flow/final.def) build/flow/6_place_detail.def)
SLVT_LIMIT_PCT := 28

slvt-share:
	@$(PYTHON) checks/slvt_share.py $(SLVT_DESIGN) --limit-pct $(SLVT_LIMIT_PCT)

# CLOCK SKEW AND INSERTION
# Port registers are held to the tighter of the specification's two figures, 5% of the period
# and 30 ps. Register skew is held to 10% of the period, because the ACS loop that sets the
# frequency spans registers of 64 units and loses any skew between them from its slack. SRAM
# clock pins stay within 50 ps of the register mean. A macro clocked d later needs d more than
# the 50 ps of hold counted at its inputs, so the bound at most doubles the hold buffers there.
# Without SPEF the wires are estimated from placement.
CLOCK_DEF ?= build/flow/final.def
CLOCK_SPEF_SLOW ?= $(if $(filter build/flow/final.def,$(CLOCK_DEF)),build/flow/final_ss.spef)
CLOCK_SPEF_FAST ?= $(if $(filter build/flow/final.def,$(CLOCK_DEF)),build/flow/final_ff.spef)
CLOCK_CORNERS ?= slow fast
CLOCK_BUILD := $(CHECKS_BUILD)/clock
CLOCK_ENV = CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
    CLOCK_PORT_WINDOW_PCT=5 CLOCK_PORT_WINDOW_PS=30 CLOCK_SKEW_LIMIT_PCT=10 CLOCK_MACRO_OFFSET_PS=50 \
    CLOCK_TREE_FANOUT=64

clock-skew:
	@test -f $(CLOCK_DEF) || { echo "clock-skew: no DEF $(CLOCK_DEF)"; echo "FAIL clock-skew"; exit 1; }
	@mkdir -p $(CLOCK_BUILD)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    $(CLOCK_ENV) CLOCK_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads 4 checks/clock_skew.tcl \
	        > $(CLOCK_BUILD)/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    grep -v -e '^\[INFO' -e '^\[WARNING' $(CLOCK_BUILD)/$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock-skew ($$failed of $(words $(CLOCK_CORNERS)) corners)"; exit 1; fi; \
	echo "PASS clock-skew"

# LATENCY
# The verdict figure comes from the top bench's worst run unless LATENCY_BENCH_LOG names a log.
LATENCY_BUILD := $(CHECKS_BUILD)/latency
LATENCY_BENCH_LOG ?=
LATENCY_UNIT_FILES ?= tb/unit/verdict_tb.f
LATENCY_BENCH ?= tb/pdcch_tb.sv
LATENCY_VERDICT_LIMIT := 13000
LATENCY_SLEEP_LIMIT := 4

# The 44 decodes are held to the two-engine bound from the decoder unit bench, which the check
# runs itself unless a configuration names a log of its own bench and its own bound.
LATENCY_DECODE_FILES ?= tb/unit/decoder_tb.f
LATENCY_DECODE_LOG ?=
LATENCY_DECODE_LIMIT ?= 6000

latency: $(if $(LATENCY_DECODE_LOG),,$(UNIT_VECTORS))
	@mkdir -p $(LATENCY_BUILD)
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(CHECK_RTL) $(CHECK_MODELS) $(LATENCY_BENCH) > $(LATENCY_BUILD)/files.f
	$(if $(LATENCY_BENCH_LOG),,@$(call SIM_BENCH,$(LATENCY_BUILD)/files.f,pdcch_tb) +test=worst \
	    +period_ns=$(CHECK_PERIOD_NS) > $(LATENCY_BUILD)/worst.log 2>&1 || true)
	@$(call SIM_BENCH,$(LATENCY_UNIT_FILES),verdict_tb) > $(LATENCY_BUILD)/verdict_tb.log 2>&1 || true
	$(if $(LATENCY_DECODE_LOG),,@$(call SIM_BENCH,$(LATENCY_DECODE_FILES),decoder_tb) +vectors=$(UNIT_DIR)/vectors \
	    > $(LATENCY_BUILD)/decoder_tb.log 2>&1 || true)
	@$(PYTHON) checks/latency.py --bench-log $(or $(LATENCY_BENCH_LOG),$(LATENCY_BUILD)/worst.log) \
	    --unit-log $(LATENCY_BUILD)/verdict_tb.log \
	    --verdict-limit $(LATENCY_VERDICT_LIMIT) --sleep-limit $(LATENCY_SLEEP_LIMIT) \
	    --decode-log $(or $(LATENCY_DECODE_LOG),$(LATENCY_BUILD)/decoder_tb.log) --decode-limit $(LATENCY_DECODE_LIMIT)

# GATED REGISTERS AND RESETS
# A register behind a clock gate can miss a reset that arrives while its gate is closed, so none
# may have a reset or read one.
GATED_BUILD := $(CHECKS_BUILD)/gated
GATED_DESIGN ?= design.json

gated-reset:
	@mkdir -p $(GATED_BUILD)
	@$(PYTHON) checks/gated_reset.py --yosys $(YOSYS) --build $(GATED_BUILD) --design $(GATED_DESIGN) \
	    $(addprefix --model ,$(CHECK_MODELS)) $(CHECK_RTL) > $(GATED_BUILD)/check.log 2>&1; \
	status=$$?; \
	cat $(GATED_BUILD)/check.log; \
	exit $$status

# ALL CHECKS
OWN_CHECKS := scan-shift xcheck slvt-share clock-skew latency floorplan-check gated-reset
CHECKS_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))

# Flags for each check's own make. A layout that make must not rebuild is named here with -o,
# because make does not pass -o on to a sub-make.
OWN_CHECKS_FLAGS ?=

own-checks:
	@mkdir -p $(CHECKS_BUILD)/logs
	@passed=0; \
	failed=0; \
	for check in $(OWN_CHECKS); do \
	    log=$(CHECKS_BUILD)/logs/$$check.log; \
	    if $(MAKE) --no-print-directory $(OWN_CHECKS_FLAGS) -f $(CHECKS_MAKEFILE) $$check > $$log 2>&1; then \
	        passed=$$((passed + 1)); \
	        summary=$$(grep -h "^PASS $$check" $$log | tail -n 1); \
	        echo "$${summary:-PASS $$check}"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $$check, from $$log:"; \
	        { grep -v '^make' $$log | grep -E 'MISS|FAIL|ERROR|Error|cannot|missing' || tail -n 8 $$log; } \
	            | tail -n 8 | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LIBERTY ARCS AGAINST PORT BUDGETS
# The committed views are read, so the check needs no layout. The functional constraints hold
# scan_en and test_mode low by case analysis, so neither has an arc in the views. Table points
# up to 80 ps of transition at the clock and data pins are read, and the margins hold for
# transitions within that bound only.
BUDGET_VIEWS ?= views
BUDGET_SLEW_PS ?= 80

.PHONY: liberty-budgets

liberty-budgets:
	@$(PYTHON) checks/liberty_budgets.py --view ss=$(BUDGET_VIEWS)/pdcch_top_ss.lib \
	    --view ff=$(BUDGET_VIEWS)/pdcch_top_ff.lib --limits signoff/pdcch.limits.toml --mode func \
	    --slew $(BUDGET_SLEW_PS) --untimed scan_en,test_mode

OWN_CHECKS += liberty-budgets

# TRANSFER REGISTER LOAD
# The configuration transfer register must load on an enable and data from ring_clk flops only.
# The ring reset asserts asynchronously, so in the enable it could split a set at the starting
# edge. Releases 1.0 and 1.1 have it there and fail this check, so it is not in their list.
TRANSFER_BUILD := $(CHECKS_BUILD)/transfer
TRANSFER_DESIGN ?= design.json

.PHONY: transfer-enable

transfer-enable:
	@mkdir -p $(TRANSFER_BUILD)
	@$(PYTHON) checks/transfer_enable.py --yosys $(YOSYS) --build $(TRANSFER_BUILD) --design $(TRANSFER_DESIGN) \
	    $(addprefix --model ,$(CHECK_MODELS)) > $(TRANSFER_BUILD)/check.log 2>&1; \
	status=$$?; \
	cat $(TRANSFER_BUILD)/check.log; \
	exit $$status
