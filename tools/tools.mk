# TOOL COMMANDS
GATESYN ?= gatesyn
PNR ?= laypnr -no_init -no_splash -exit -threads 4
SIM ?= poppy sim
EQCHECK ?= eqcheck

# Four-state bench run: $(call SIM_BENCH,file list,top module), followed by plusargs
SIM_BENCH = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --seed 1

PYTHON ?= python3
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pdcch_top.v

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc constraints/common.tcl constraints/acs_loop.tcl design.json $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/summary.txt
	mkdir -p $(SYNTH_DIR)
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below. A layout netlist with scan is checked with
# EQ_NETLIST=<file> EQ_CONSTANTS='scan_en: 0' EQ_REMOVED_PORTS=scan_out. The synthesis stages
# guide the search for layout netlists too: without them a proof of the whole design ran out
# of its hour.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_CONSTANTS ?=
EQ_REMOVED_PORTS ?=
EQ_DIR = $(realpath build)/eqcheck
EQ_LIBS := $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        $(foreach group,AO OA SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
comma := ,
space := $(subst x, ,x)
EQ_HINTS = $(if $(wildcard $(SYNTH_DIR)/stages),'in/stages')

# Copies the netlist without the named output ports, which become plain wires.
define STRIP_PORTS
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
head, body = open(source).read().split(");", 1)
for port in ports:
    head = re.sub(r",\s*" + port + r"\b", "", head)
    body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", body, count=1)
open(target, "w").write(head + ");" + body)
endef
export STRIP_PORTS

equivalence:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@test -f "$(EQ_NETLIST)" || { echo "no netlist $(EQ_NETLIST)"; exit 1; }
	@test -d build || { echo "no build folder"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top pdcch_top $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) -c "$$STRIP_PORTS" $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_REMOVED_PORTS)
	$(if $(EQ_HINTS),cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages)
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" -e "s|@HINTS@|$(EQ_HINTS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -n 15 eqcheck.log; echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0

# LAYOUT HOOKS
# Checks that use the router's own commands, sourced by the layout stages.
PNR_HOOKS ?= FLOW_HOOK_ROUTE_GLOBAL=tools/hooks/route_global.tcl FLOW_HOOK_ROUTE_DETAIL=tools/hooks/route_detail.tcl
PNR_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
