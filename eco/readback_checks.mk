# RELEASE 2.1 AGAINST RELEASE 2.0
# The bench of the patched copy of release 2.1 with release 2.0 bound beside the top in lockstep,
# and a proof on the ring node alone. Both read release 2.1's ring node from LOCKSTEP_RTL_21, and
# READBACK_MUTATION, a one-line sed edit of it, serves to see them fail.
LOCKSTEP_TREE ?= $(PDCCH3_ECO_TREE)
LOCKSTEP_RTL_21 ?= $(LOCKSTEP_TREE)/pdcch3/rtl/config_ring.sv
READBACK_MUTATION ?=
LOCKSTEP_DIR := $(PDCCH3_ECO_BUILD)/lockstep
LOCKSTEP_MUTANT := $(LOCKSTEP_DIR)/config_ring_mutant.sv
LOCKSTEP_RING_21 := $(if $(READBACK_MUTATION),$(LOCKSTEP_MUTANT),$(LOCKSTEP_RTL_21))

.PHONY: pdcch3-eco-lockstep proof-readback-ring lockstep-force

lockstep-force:

# DESIGN AND BENCH OF RELEASE 2.1
# The copy's design file names its files inside the copy. It may not exist yet when make reads
# this file, so the binary is built by a second make after pdcch3-eco-tree.
LOCKSTEP_DESIGN := $(LOCKSTEP_TREE)/pdcch3/design.json
lockstep_design = $(if $(wildcard $(LOCKSTEP_DESIGN)),$(shell $(PYTHON) -c 'import json; design = json.load(open("$(LOCKSTEP_DESIGN)")); print(" ".join($(1)))'))
LOCKSTEP_FILES := $(addprefix $(LOCKSTEP_TREE)/,$(call lockstep_design,design["files"]))
LOCKSTEP_BENCH := $(addprefix $(LOCKSTEP_TREE)/,$(call lockstep_design,design["bench"]["files"]))
LOCKSTEP_DEFINES := $(call lockstep_design,design["bench"]["defines"])
LOCKSTEP_RTL := $(filter-out %/config_ring.sv,$(LOCKSTEP_FILES)) $(LOCKSTEP_RING_21)
LOCKSTEP_SUPPORT := $(addprefix $(LOCKSTEP_TREE)/,$(TB_MODELS) tb/unit/icg_cell_model.sv $(TB3_CHECKER))
LOCKSTEP_CHECKER := eco/readback_lockstep.sv
LOCKSTEP_SOURCES := $(LOCKSTEP_DIR)/sources.txt
LOCKSTEP_BINARY := $(LOCKSTEP_DIR)/verilator/Vpdcch_tb

# The list of sources changes with the mutation and the swapped ring node, and the binary is
# rebuilt when it does.
$(LOCKSTEP_SOURCES): lockstep-force
	@test -f $(LOCKSTEP_DESIGN) || { echo "no design file $(LOCKSTEP_DESIGN)"; exit 1; }
	@missing=$$(for file in $(LOCKSTEP_FILES) $(LOCKSTEP_BENCH) $(LOCKSTEP_SUPPORT); do test -f $$file || echo $$file; done); \
	test -z "$$missing" || { echo "missing from the copy:" $$missing; exit 1; }
	@test $(words $(filter %/config_ring.sv,$(LOCKSTEP_FILES))) -eq 1 \
	    || { echo "$(LOCKSTEP_DESIGN) must name one config_ring.sv"; exit 1; }
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LOCKSTEP_DESIGN)"))["bench"]["plusargs"]))' \
	    | diff - $(TB_RUNS) > /dev/null || { echo "the runs of $(LOCKSTEP_DESIGN) differ from $(TB_RUNS)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' "mutation $(READBACK_MUTATION)" $(LOCKSTEP_DEFINES) $(LOCKSTEP_RTL) $(LOCKSTEP_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCKSTEP_MUTANT): $(LOCKSTEP_RTL_21) lockstep-force
	@mkdir -p $(@D)
	@$(PROOF_MUTATE) $(LOCKSTEP_RTL_21) config_ring config_ring "$(READBACK_MUTATION)" $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# RELEASE 2.0 COPY
# Every module of release 2.0 gets the suffix _release20, in declarations and instances alike.
# Kit cell and SRAM models keep their names and serve both copies.
LOCKSTEP_COPY := $(LOCKSTEP_DIR)/pdcch3_release20.sv

$(LOCKSTEP_COPY): $(PDCCH3_DESIGN) $(PDCCH3_RTL_FILES)
	@mkdir -p $(@D)
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(PDCCH3_RTL_FILES)); \
	rename=$$(for module in $$modules; do printf 's/\\<%s\\>/&_release20/g;' $$module; done); \
	sed -e "$$rename" $(PDCCH3_RTL_FILES) > $@.new; \
	declared=$$(grep -c '^module ' $@.new); \
	renamed=$$(grep -c '^module [A-Za-z0-9_]*_release20\b' $@.new); \
	if [ -z "$$modules" ] || [ $$declared -ne $$renamed ] || [ $$renamed -ne $$(echo $$modules | wc -w) ]; then \
	    echo "release 2.0 copy: $$renamed of $$declared modules renamed"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
	@echo "release 2.0 copy: $$(grep -c '^module ' $@) modules in $@"

$(LOCKSTEP_BINARY): $(LOCKSTEP_SOURCES) $(LOCKSTEP_RTL) $(LOCKSTEP_BENCH) $(LOCKSTEP_SUPPORT) $(LOCKSTEP_COPY) $(LOCKSTEP_CHECKER)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module pdcch_tb -Mdir $(LOCKSTEP_DIR)/verilator \
	    $(addprefix -D,$(LOCKSTEP_DEFINES) PDCCH3_STATE_CHECKS) $(LOCKSTEP_RTL) $(LOCKSTEP_COPY) $(LOCKSTEP_SUPPORT) \
	    $(LOCKSTEP_BENCH) $(LOCKSTEP_CHECKER) > $(LOCKSTEP_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(LOCKSTEP_DIR)/verilator.log; exit 1; }

# LOCKSTEP RUNS
# The bench runs in the copy, so that it reads the copy's cases. Every run must print the
# lockstep figures, and the runs together must have answered reads of both registers.
pdcch3-eco-lockstep: private TB_DIR := $(LOCKSTEP_DIR)
pdcch3-eco-lockstep: pdcch3-eco-tree
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOCKSTEP_BINARY)
	@rm -rf $(LOCKSTEP_DIR)/logs
	$(call TB_RUN_ALL,lockstep,env -C $(LOCKSTEP_TREE) $(abspath $(LOCKSTEP_BINARY)) +verilator+quiet)
	@awk '$$1 == "FIGURE" && $$2 == "lockstep_clk_cycles" { runs++ } \
	    $$1 == "FIGURE" && $$2 == "lockstep_control_answers" { control += $$3 } \
	    $$1 == "FIGURE" && $$2 == "lockstep_id_answers" { id += $$3 } \
	    END { printf "lockstep: %d runs, %d CONTROL and %d ID answers exempted\n", runs, control, id; \
	          exit !(runs == $(shell grep -c . $(TB_RUNS)) && control > 0 && id > 0) }' $(LOCKSTEP_DIR)/logs/lockstep-*.log

# RING NODE PROOF
# Both ring nodes start from one state and see the same inputs. The rest of pdcch3_top must be
# the same RTL in both releases, which same_rtl.py checks, and then equal outputs and state of
# the ring node give equal clk-domain ports, because ring_out_data feeds only its port.
READBACK_RING_DIR := $(PROOFS_BUILD)/proof-readback-ring
READBACK_RTL_20 := $(filter %/config_ring.sv,$(PDCCH3_RTL_FILES))

proof-readback-ring: pdcch3-eco-tree
	rm -rf $(READBACK_RING_DIR)
	mkdir -p $(READBACK_RING_DIR)
	sed -e 's/^module config_ring\b/module config_ring_release20/' $(READBACK_RTL_20) > $(READBACK_RING_DIR)/config_ring_release20.sv
	$(if $(READBACK_MUTATION),$(PROOF_MUTATE) $(LOCKSTEP_RTL_21) config_ring config_ring_release21 "$(READBACK_MUTATION)" \
	    $(READBACK_RING_DIR)/config_ring_release21.sv,sed -e 's/^module config_ring\b/module config_ring_release21/' \
	    $(LOCKSTEP_RTL_21) > $(READBACK_RING_DIR)/config_ring_release21.sv)
	grep -q '^module config_ring_release20\b' $(READBACK_RING_DIR)/config_ring_release20.sv
	grep -q '^module config_ring_release21\b' $(READBACK_RING_DIR)/config_ring_release21.sv
	cp proofs/readback_ring/ring_miter.sv proofs/readback_ring/ring.sby $(READBACK_RING_DIR)/
	cd $(READBACK_RING_DIR) && { start=$$(date +%s); \
	    timeout $(PROOF_TIMEOUT) $(SBY) -f ring.sby prove > prove.log 2>&1; \
	    timeout $(PROOF_TIMEOUT) $(SBY) -f ring.sby reach > reach.log 2>&1; \
	    echo "$$(( $$(date +%s) - start )) s" > time.txt; true; }
	{ $(PROOF_VERDICT) "config_ring of release 2.1 against 2.0" proved $(READBACK_RING_DIR)/prove.log; \
	  if grep -q 'DONE (PASS, rc=0)' $(READBACK_RING_DIR)/reach.log \
	      && [ $$(grep -c 'summary: *reached cover statement' $(READBACK_RING_DIR)/reach.log) -eq 2 ]; then \
	    echo "PASS config_ring, reach: a differing answer of CONTROL and of ID reached ($(READBACK_RING_DIR)/reach.log)"; \
	  else \
	    echo "FAIL config_ring, reach: a cover was not reached ($(READBACK_RING_DIR)/reach.log)"; \
	  fi; \
	  $(PYTHON) proofs/readback_ring/same_rtl.py $(PDCCH3_DESIGN) $(LOCKSTEP_TREE); \
	  echo "proof-readback-ring took $$(cat $(READBACK_RING_DIR)/time.txt)"; \
	} | tee $(READBACK_RING_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(READBACK_RING_DIR)/verdict.txt
