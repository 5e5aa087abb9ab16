# THREE-ENGINE DERIVATIVE: SYNTHESIS AND EQUIVALENCE
# The derivative reads the unchanged units from the patched copy of release 1.1, which make
# eco-tree writes. The copy is made only when one of its files is missing.
PDCCH3_DESIGN := pdcch3/design.json
PDCCH3_TOP := pdcch3_top
PDCCH3_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PDCCH3_DESIGN)"))["files"]))')
PDCCH3_RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PDCCH3_DESIGN)"))["inc"]))')
PDCCH3_TREE_FILES := $(filter build/eco/tree/%,$(PDCCH3_RTL_FILES))
PDCCH3_NEEDS_TREE := $(if $(filter-out $(wildcard $(PDCCH3_TREE_FILES)),$(PDCCH3_TREE_FILES)),eco-tree)

# SYNTHESIS
PDCCH3_SYNTH_DIR := build/pdcch3/synth
PDCCH3_SYNTH_NETLIST := $(PDCCH3_SYNTH_DIR)/$(PDCCH3_TOP).v

.PHONY: pdcch3-synth pdcch3-equivalence

pdcch3-synth: $(PDCCH3_SYNTH_NETLIST)

$(PDCCH3_SYNTH_NETLIST): tools/pdcch3_synth.tcl constraints/func.sdc constraints/common.tcl constraints/acs_loop.tcl \
        $(PDCCH3_DESIGN) $(filter-out $(PDCCH3_TREE_FILES),$(PDCCH3_RTL_FILES)) | $(PDCCH3_NEEDS_TREE)
	@test -n "$(PDCCH3_RTL_FILES)" || { echo "$(PDCCH3_DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(PDCCH3_SYNTH_DIR)/stages $(PDCCH3_SYNTH_DIR)/summary.txt
	mkdir -p $(PDCCH3_SYNTH_DIR)
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) $(GATESYN) --run-record $(PDCCH3_SYNTH_DIR)/run.json tools/pdcch3_synth.tcl \
	    $(PDCCH3_SYNTH_DIR) $(addprefix +incdir+,$(PDCCH3_RTL_INCLUDES)) $(PDCCH3_RTL_FILES) > $(PDCCH3_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(PDCCH3_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h '\[FLOW-040\]' $(PDCCH3_SYNTH_DIR)/synth.log >> $(PDCCH3_SYNTH_DIR)/summary.txt
	cat $(PDCCH3_SYNTH_DIR)/summary.txt

# EQUIVALENCE
# As make equivalence, with the derivative's top, files and synthesis stages, in a folder of its
# own. A layout netlist with scan is checked with PDCCH3_EQ_NETLIST=<file>
# PDCCH3_EQ_CONSTANTS='scan_en: 0' PDCCH3_EQ_REMOVED_PORTS=scan_out.
PDCCH3_EQ_NETLIST ?= $(PDCCH3_SYNTH_NETLIST)
PDCCH3_EQ_CONSTANTS ?=
PDCCH3_EQ_REMOVED_PORTS ?=
PDCCH3_EQ_DIR = $(realpath build)/pdcch3/eqcheck
PDCCH3_EQ_HINTS = $(if $(wildcard $(PDCCH3_SYNTH_DIR)/stages),'in/stages')

pdcch3-equivalence: | $(PDCCH3_NEEDS_TREE)
	@test -f "$(PDCCH3_EQ_NETLIST)" || { echo "no netlist $(PDCCH3_EQ_NETLIST)"; exit 1; }
	@test -d build || { echo "no build folder"; exit 1; }
	rm -rf $(PDCCH3_EQ_DIR)
	mkdir -p $(PDCCH3_EQ_DIR)/in
	$(GATESYN) ref --top $(PDCCH3_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(PDCCH3_RTL_INCLUDES)) \
	    $(addprefix --remove-port ,$(PDCCH3_EQ_REMOVED_PORTS)) --findings $(PDCCH3_EQ_DIR)/in/ref.findings \
	    -o $(PDCCH3_EQ_DIR)/in/ref.v $(PDCCH3_RTL_FILES) > $(PDCCH3_EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(PDCCH3_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) -c "$$STRIP_PORTS" $(PDCCH3_EQ_NETLIST) $(PDCCH3_EQ_DIR)/in/net.v $(PDCCH3_EQ_REMOVED_PORTS)
	$(if $(PDCCH3_EQ_HINTS),cp -r $(PDCCH3_SYNTH_DIR)/stages $(PDCCH3_EQ_DIR)/in/stages)
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@CONSTANTS@|$(PDCCH3_EQ_CONSTANTS)|" -e "s|@HINTS@|$(PDCCH3_EQ_HINTS)|" \
	    -e "s|'pdcch_top'|'$(PDCCH3_TOP)'|" tools/eqcheck.yaml > $(PDCCH3_EQ_DIR)/job.yaml
	@test $$(grep -c "'$(PDCCH3_TOP)'" $(PDCCH3_EQ_DIR)/job.yaml) -eq 2 || { echo "job file names no $(PDCCH3_TOP)"; exit 1; }
	cd $(PDCCH3_EQ_DIR) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -n 15 eqcheck.log; echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0
