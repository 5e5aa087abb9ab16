# SPEED GRADE: SYNTHESIS AND EQUIVALENCE
# The speed grade reads the shared units from the patched copy of release 1.2, which make
# r12-tree writes. The copy is made only when one of its files is missing.
FAST_DESIGN := pdcch_fast/design.json
FAST_TOP := pdcch_fast_top
FAST_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
FAST_RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["inc"]))')
FAST_TREE_FILES := $(filter build/r12/tree/%,$(FAST_RTL_FILES))
FAST_NEEDS_TREE := $(if $(filter-out $(wildcard $(FAST_TREE_FILES)),$(FAST_TREE_FILES)),r12-tree)

# SYNTHESIS
FAST_SYNTH_DIR := build/pdcch_fast/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(FAST_TOP).v

.PHONY: pdcch-fast-synth pdcch-fast-equivalence

pdcch-fast-synth: $(FAST_SYNTH_NETLIST)

# Units of the copy count by their dates, which its synchronization keeps unless their content
# changes. A missing copy is made first.
$(FAST_TREE_FILES): | $(FAST_NEEDS_TREE)

$(FAST_SYNTH_NETLIST): tools/pdcch_fast_synth.tcl pdcch_fast/constraints/func.sdc pdcch_fast/constraints/common.tcl pdcch_fast/constraints/acs_loop.tcl \
        $(FAST_DESIGN) $(FAST_RTL_FILES)
	@test -n "$(FAST_RTL_FILES)" || { echo "$(FAST_DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(FAST_SYNTH_DIR)/stages $(FAST_SYNTH_DIR)/summary.txt
	mkdir -p $(FAST_SYNTH_DIR)
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) $(GATESYN) --run-record $(FAST_SYNTH_DIR)/run.json tools/pdcch_fast_synth.tcl \
	    $(FAST_SYNTH_DIR) $(addprefix +incdir+,$(FAST_RTL_INCLUDES)) $(FAST_RTL_FILES) > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(FAST_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h '\[FLOW-040\]' $(FAST_SYNTH_DIR)/synth.log >> $(FAST_SYNTH_DIR)/summary.txt
	cat $(FAST_SYNTH_DIR)/summary.txt

# EQUIVALENCE
# As make equivalence, with the speed grade's top, files and synthesis stages, in a folder of its
# own. A layout netlist with scan is checked with FAST_EQ_NETLIST=<file>
# FAST_EQ_CONSTANTS='scan_en: 0' FAST_EQ_REMOVED_PORTS=scan_out.
FAST_EQ_NETLIST ?= $(FAST_SYNTH_NETLIST)
FAST_EQ_CONSTANTS ?=
FAST_EQ_REMOVED_PORTS ?=
FAST_EQ_DIR = $(realpath build)/pdcch_fast/eqcheck
FAST_EQ_HINTS = $(if $(wildcard $(FAST_SYNTH_DIR)/stages),'in/stages')

pdcch-fast-equivalence: | $(FAST_NEEDS_TREE)
	@test -f "$(FAST_EQ_NETLIST)" || { echo "no netlist $(FAST_EQ_NETLIST)"; exit 1; }
	@test -d build || { echo "no build folder"; exit 1; }
	rm -rf $(FAST_EQ_DIR)
	mkdir -p $(FAST_EQ_DIR)/in
	$(GATESYN) ref --top $(FAST_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(FAST_RTL_INCLUDES)) \
	    $(addprefix --remove-port ,$(FAST_EQ_REMOVED_PORTS)) --findings $(FAST_EQ_DIR)/in/ref.findings \
	    -o $(FAST_EQ_DIR)/in/ref.v $(FAST_RTL_FILES) > $(FAST_EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(FAST_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) -c "$$STRIP_PORTS" $(FAST_EQ_NETLIST) $(FAST_EQ_DIR)/in/net.v $(FAST_EQ_REMOVED_PORTS)
	$(if $(FAST_EQ_HINTS),cp -r $(FAST_SYNTH_DIR)/stages $(FAST_EQ_DIR)/in/stages)
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@CONSTANTS@|$(FAST_EQ_CONSTANTS)|" -e "s|@HINTS@|$(FAST_EQ_HINTS)|" \
	    -e "s|'pdcch_top'|'$(FAST_TOP)'|" tools/eqcheck.yaml > $(FAST_EQ_DIR)/job.yaml
	@test $$(grep -c "'$(FAST_TOP)'" $(FAST_EQ_DIR)/job.yaml) -eq 2 || { echo "job file names no $(FAST_TOP)"; exit 1; }
	cd $(FAST_EQ_DIR) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -n 15 eqcheck.log; echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0
