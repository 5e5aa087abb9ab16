# SPEED GRADE: BENCH AND UNIT BENCHES
# The speed grade runs release 1.2's bench from the patched copy with the top of its design file,
# at its own clock period. Its runs must be those of tb/runs.txt.
FAST_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(FAST_DESIGN)"))["clocks"][0]["period_ns"])')
FAST_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
FAST_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["bench"]["files"]))')
FAST_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["bench"]["defines"]))')
FAST_TB_DIR := build/pdcch_fast/tb
FAST_TB_BINARY := $(FAST_TB_DIR)/verilator/Vpdcch_tb
FAST_TB_TREE_FILES := $(filter build/r12/tree/%,$(FAST_RTL) $(FAST_BENCH))
FAST_TB_NEEDS_TREE := $(if $(filter-out $(wildcard $(FAST_TB_TREE_FILES)),$(FAST_TB_TREE_FILES)),r12-tree)

.PHONY: pdcch-fast-sim pdcch-fast-sim-fourstate pdcch-fast-units

$(FAST_TB_TREE_FILES): | $(FAST_TB_NEEDS_TREE)

$(FAST_TB_BINARY): $(FAST_DESIGN) $(FAST_RTL) $(FAST_BENCH) $(TB_MODELS) $(TB_CELLS)
	@test -n "$(FAST_RTL)" || { echo "$(FAST_DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(FAST_TB_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module pdcch_tb -Mdir $(FAST_TB_DIR)/verilator \
	    $(addprefix -D,$(FAST_DEFINES)) $(FAST_RTL) $(TB_CELLS) $(TB_MODELS) $(FAST_BENCH) \
	    > $(FAST_TB_DIR)/verilator.log 2>&1 || { tail -n 30 $(FAST_TB_DIR)/verilator.log; exit 1; }

pdcch-fast-sim: pdcch-fast-sim-runs | $(FAST_TB_NEEDS_TREE)
	@$(MAKE) --no-print-directory $(FAST_TB_BINARY)
	$(call TB_RUN_ALL,pdcch_fast,$(FAST_TB_BINARY) +verilator+quiet)

pdcch-fast-sim pdcch-fast-sim-fourstate: TB_PERIOD_NS := $(FAST_PERIOD_NS)
pdcch-fast-sim pdcch-fast-sim-fourstate: TB_DIR := $(FAST_TB_DIR)

.PHONY: pdcch-fast-sim-runs

pdcch-fast-sim-runs:
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))' \
	    | diff - $(TB_RUNS) > /dev/null || { echo "the runs of $(FAST_DESIGN) differ from $(TB_RUNS)"; exit 1; }

# The same runs in the four-state simulator
pdcch-fast-sim-fourstate: pdcch-fast-sim-runs | $(FAST_TB_NEEDS_TREE)
	$(if $(value SIM_BENCH),,@echo "the tool layer defines no SIM_BENCH command"; exit 1)
	@mkdir -p $(FAST_TB_DIR)
	@printf '%s\n' $(addprefix +define+,$(FAST_DEFINES)) $(FAST_RTL) $(TB_CELLS) $(TB_MODELS) $(FAST_BENCH) \
	    > $(FAST_TB_DIR)/files.f
	$(call TB_RUN_ALL,pdcch_fast-four-state,$(call SIM_BENCH,$(FAST_TB_DIR)/files.f,pdcch_tb))

# UNIT BENCHES
# The unit benches of release 1.2, run on the speed grade's retimed units through the unit bench
# rules of the testbench make file. The decoder and verdict lists name the retimed verdict, the
# front end list the retimed combiner. The front end bench reads cases that release 1.2's model
# writes beside its dumps, so the dumps come from the copy's model, ahead of the rule that would
# make them with the model of release 1.0.
FAST_UNIT_DIR := build/pdcch_fast/units
FAST_UNIT_LISTS := $(wildcard pdcch_fast/unit/*_tb.f)
FAST_UNIT_DUMPS := $(FAST_UNIT_DIR)/dumps/$(UNIT_FRONT_END_CASE)/0/summary.txt
FAST_MODEL := $(wildcard build/r12/tree/model/*.py)

# The unit bench make, which runs with UNIT_DIR set to this folder, keeps its own rule.
ifneq ($(UNIT_DIR),$(FAST_UNIT_DIR))
$(FAST_UNIT_DUMPS): $(FAST_MODEL) | $(FAST_TB_NEEDS_TREE)
	@mkdir -p $(FAST_UNIT_DIR)
	@rm -rf $(FAST_UNIT_DIR)/dumps
	@cd build/r12/tree && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --dumps $(abspath $(FAST_UNIT_DIR))/dumps \
	    --case $(UNIT_FRONT_END_CASE) > $(abspath $(FAST_UNIT_DIR))/dumps.log 2>&1 \
	    || { tail -n 20 $(abspath $(FAST_UNIT_DIR))/dumps.log; rm -rf $(abspath $(FAST_UNIT_DIR))/dumps; exit 1; }
endif

pdcch-fast-units: $(FAST_UNIT_DUMPS) | $(FAST_TB_NEEDS_TREE)
	@test -n "$(FAST_UNIT_LISTS)" || { echo "no unit bench lists in pdcch_fast/unit"; exit 1; }
	$(MAKE) --no-print-directory units UNIT_LISTS="$(FAST_UNIT_LISTS)" UNIT_DIR=$(FAST_UNIT_DIR)
