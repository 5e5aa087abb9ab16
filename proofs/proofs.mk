# KEPT PROOFS FOR THE DERIVATIVE'S SURVIVING MUTANTS
# Each proof builds its mutant from the RTL by a one-line scripted edit and must end with the
# verdict written in its recipe. An undecided or timed-out proof fails its target.
YOSYS ?= yosys
SBY ?= sby
PROOF_TIMEOUT ?= 900
PROOFS_BUILD := build/proofs
PROOF_RTL := build/eco/tree/rtl
PROOF_MUTATE := proofs/common/mutate.sh
PROOF_VERDICT := proofs/common/verdict.sh
PROOF_SEQ_EQUIV := proofs/common/seq_equiv.sh

PROOF_TARGETS := proof-best-state proof-serial-remainder proof-hash-complement proof-read-pass proof-crs-write-valid \
    proof-step-pass

.PHONY: pdcch3-proofs $(PROOF_TARGETS)

pdcch3-proofs:
	@status=0; \
	for target in $(PROOF_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	for target in $(PROOF_TARGETS); do \
	    cat $(PROOFS_BUILD)/$$target/verdict.txt 2>/dev/null || echo "FAIL $$target: no verdict"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL pdcch3-proofs"; exit 1; fi; \
	echo "PASS pdcch3-proofs ($(words $(PROOF_TARGETS)) proofs)"

# BEST STATE: !w12 STUCK AT 1
# The search function is taken from the RTL as it stands, once as written and once mutated.
BEST_STATE_MUTATION ?= s/if (w01 \&\& !w12 \&\& !w13) begin/if (w01 \&\& 1 \&\& !w13) begin/
BEST_STATE_DIR := $(PROOFS_BUILD)/proof-best-state

proof-best-state: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(BEST_STATE_DIR)
	mkdir -p $(BEST_STATE_DIR)
	{ echo "module four_way_design (input logic [39:0] group, output logic [11:0] best);"; \
	  sed -n -e '/function automatic logic later_wins/,/^  endfunction/p' \
	      -e '/function automatic logic \[11:0\] best_of_four/,/^  endfunction/p' $(PROOF_RTL)/best_state.sv; \
	  echo "  assign best = best_of_four(group);"; \
	  echo "endmodule"; } > $(BEST_STATE_DIR)/four_way_design.sv
	test $$(grep -c endfunction $(BEST_STATE_DIR)/four_way_design.sv) -eq 2
	$(PROOF_MUTATE) $(BEST_STATE_DIR)/four_way_design.sv four_way_design four_way_mutant \
	    "$(BEST_STATE_MUTATION)" $(BEST_STATE_DIR)/four_way_mutant.sv
	cp proofs/best_state/spread_miter.sv $(BEST_STATE_DIR)/
	for spread in 432 511 512; do \
	    cd $(CURDIR)/$(BEST_STATE_DIR) && timeout $(PROOF_TIMEOUT) $(YOSYS) -q -l sat_$$spread.log -p \
	        "read_slang --top spread_miter -G SPREAD=$$spread four_way_design.sv four_way_mutant.sv spread_miter.sv; \
	         prep -top spread_miter; flatten; \
	         sat -set valid 1 -prove same 1 -show base,offset0,offset1,offset2,offset3 spread_miter" \
	        > /dev/null 2>&1; \
	done; \
	cd $(CURDIR); \
	{ $(PROOF_VERDICT) "best_state, spread 432" proved $(BEST_STATE_DIR)/sat_432.log; \
	  $(PROOF_VERDICT) "best_state, spread 511" proved $(BEST_STATE_DIR)/sat_511.log; \
	  $(PROOF_VERDICT) "best_state, spread 512" counterexample $(BEST_STATE_DIR)/sat_512.log; \
	} | tee $(BEST_STATE_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(BEST_STATE_DIR)/verdict.txt

# SERIAL REMAINDER: DATA GATE ENABLE HELD HIGH
SERIAL_REMAINDER_MUTATION ?= s/\.enable      (start || count != 0),/.enable      (start || 1),/
SERIAL_REMAINDER_DIR := $(PROOFS_BUILD)/proof-serial-remainder

proof-serial-remainder: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(SERIAL_REMAINDER_DIR)
	mkdir -p $(SERIAL_REMAINDER_DIR)
	cp $(PROOF_RTL)/serial_remainder.sv $(PROOF_RTL)/clock_gate.sv proofs/common/icg_model.sv \
	    proofs/serial_remainder/miter.sv proofs/serial_remainder/remainder.sby $(SERIAL_REMAINDER_DIR)/
	$(PROOF_MUTATE) $(PROOF_RTL)/serial_remainder.sv serial_remainder serial_remainder_mutant \
	    "$(SERIAL_REMAINDER_MUTATION)" $(SERIAL_REMAINDER_DIR)/serial_remainder_mutant.sv
	cd $(SERIAL_REMAINDER_DIR) && { timeout $(PROOF_TIMEOUT) $(SBY) -f remainder.sby prove > prove.log 2>&1; \
	    timeout $(PROOF_TIMEOUT) $(SBY) -f remainder.sby scan_free > scan_free.log 2>&1; true; }
	{ $(PROOF_VERDICT) "serial_remainder, scan_en low" proved $(SERIAL_REMAINDER_DIR)/prove.log; \
	  $(PROOF_VERDICT) "serial_remainder, scan_en free" counterexample $(SERIAL_REMAINDER_DIR)/scan_free.log; \
	} | tee $(SERIAL_REMAINDER_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(SERIAL_REMAINDER_DIR)/verdict.txt

# HASH COMPLEMENT: LOADED IN EVERY ADD CYCLE
HASH_COMPLEMENT_DIR := $(PROOFS_BUILD)/proof-hash-complement
HASH_MODEL_FLAGS ?=

proof-hash-complement:
	rm -rf $(HASH_COMPLEMENT_DIR)
	mkdir -p $(HASH_COMPLEMENT_DIR)
	PYTHONDONTWRITEBYTECODE=1 timeout $(PROOF_TIMEOUT) $(PYTHON) proofs/hash_complement/hash_model.py $(HASH_MODEL_FLAGS) \
	    > $(HASH_COMPLEMENT_DIR)/model.log 2>&1; true
	$(PROOF_VERDICT) "hash complement, cycle model" proved $(HASH_COMPLEMENT_DIR)/model.log \
	    | tee $(HASH_COMPLEMENT_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(HASH_COMPLEMENT_DIR)/verdict.txt

# SECOND DRAW
# Sequential equivalence from an all-zero start with every input free, by the checker of
# yosys-abc after the clock gates are turned into logic on a clock that toggles every step.

# Engine read_pass without its rst_n term
READ_PASS_MUTATION ?= 0,/read_pass  <= 1'b0;/s//read_pass  <= sf_go ? 1'b0 : (state == IDLE \&\& start) ? 1'b0 : (soft_read \&\& soft_index == k_last) ? 1'b1 : read_pass;/
READ_PASS_DIR := $(PROOFS_BUILD)/proof-read-pass
READ_PASS_FILES := viterbi_engine.sv best_state.sv acs_unit.sv clock_gate.sv

proof-read-pass: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(READ_PASS_DIR)
	mkdir -p $(READ_PASS_DIR)
	cp $(addprefix $(PROOF_RTL)/,$(READ_PASS_FILES)) proofs/common/icg_model.sv $(READ_PASS_DIR)/
	$(PROOF_MUTATE) $(PROOF_RTL)/viterbi_engine.sv viterbi_engine viterbi_engine_mutant \
	    "$(READ_PASS_MUTATION)" $(READ_PASS_DIR)/viterbi_engine_mutant.sv
	cd $(READ_PASS_DIR) && PROOF_TIMEOUT=$(PROOF_TIMEOUT) $(CURDIR)/$(PROOF_SEQ_EQUIV) . miter in_clk \
	    "read_slang --top viterbi_engine --top viterbi_engine_mutant $(READ_PASS_FILES) viterbi_engine_mutant.sv icg_model.sv; \
	     proc; miter -equiv -flatten viterbi_engine viterbi_engine_mutant miter" | tee equivalence.log
	$(PROOF_VERDICT) "viterbi_engine read_pass, rst_n term dropped" proved $(READ_PASS_DIR)/proof.log \
	    | tee $(READ_PASS_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(READ_PASS_DIR)/verdict.txt

# Pilot estimator write_valid without its rst_n term
CRS_WRITE_VALID_MUTATION ?= s/      write_valid <= 1'b0;/      write_valid <= sf_go ? 1'b0 : pilot_valid;/
CRS_WRITE_VALID_DIR := $(PROOFS_BUILD)/proof-crs-write-valid
CRS_WRITE_VALID_FILES := crs_estimator.sv reset_sync.sv clock_gate.sv

proof-crs-write-valid: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(CRS_WRITE_VALID_DIR)
	mkdir -p $(CRS_WRITE_VALID_DIR)
	cp $(addprefix $(PROOF_RTL)/,$(CRS_WRITE_VALID_FILES)) proofs/common/icg_model.sv proofs/crs_write_valid/miter.sv \
	    $(CRS_WRITE_VALID_DIR)/
	$(PROOF_MUTATE) $(PROOF_RTL)/crs_estimator.sv crs_estimator crs_estimator_mutant \
	    "$(CRS_WRITE_VALID_MUTATION)" $(CRS_WRITE_VALID_DIR)/crs_estimator_mutant.sv
	cd $(CRS_WRITE_VALID_DIR) && PROOF_TIMEOUT=$(PROOF_TIMEOUT) $(CURDIR)/$(PROOF_SEQ_EQUIV) . crs_miter clk \
	    "read_slang --top crs_miter $(CRS_WRITE_VALID_FILES) crs_estimator_mutant.sv icg_model.sv miter.sv" \
	    | tee equivalence.log
	$(PROOF_VERDICT) "crs_estimator write_valid, rst_n term dropped" proved $(CRS_WRITE_VALID_DIR)/proof.log \
	    | tee $(CRS_WRITE_VALID_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(CRS_WRITE_VALID_DIR)/verdict.txt

# Engine 0 step_pass stuck at 1
# Four expressions read the register, so no one-line edit makes this mutant. The net of the
# second copy is tied after elaboration instead, as sign-off's mutation does, and select checks
# that it had a driver before and has none after. STEP_PASS_BIT holds no quote, because the
# formal tool parses MAKEFLAGS. The reach task must find both copies ending a
# decode and the design reading the tracked word, so that the proof is not vacuous.
STEP_PASS_BIT ?= 1
STEP_PASS_DIR := $(PROOFS_BUILD)/proof-step-pass
STEP_PASS_FILES := viterbi_engine.sv best_state.sv acs_unit.sv clock_gate.sv rate_dematcher.sv

proof-step-pass: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(STEP_PASS_DIR)
	mkdir -p $(STEP_PASS_DIR)
	cp $(addprefix $(PROOF_RTL)/,$(STEP_PASS_FILES)) proofs/common/icg_model.sv proofs/step_pass/pair_miter.sv \
	    proofs/step_pass/pair_invariants.sv $(STEP_PASS_DIR)/
	sed -e "s/STEP_PASS_VALUE/1'$(STEP_PASS_BIT)/" proofs/step_pass/pair_invariants.sby > $(STEP_PASS_DIR)/pair_invariants.sby
	cd $(STEP_PASS_DIR) && { timeout $(PROOF_TIMEOUT) $(SBY) -f pair_invariants.sby prove > prove.log 2>&1; \
	    timeout $(PROOF_TIMEOUT) $(SBY) -f pair_invariants.sby reach > reach.log 2>&1; true; }
	{ $(PROOF_VERDICT) "viterbi_engine step_pass of engine 0 stuck at 1" proved $(STEP_PASS_DIR)/prove.log; \
	  if grep -q 'DONE (PASS, rc=0)' $(STEP_PASS_DIR)/reach.log \
	      && [ $$(grep -c 'summary: *reached cover statement' $(STEP_PASS_DIR)/reach.log) -eq 2 ]; then \
	    echo "PASS viterbi_engine step_pass, reach: both covers reached ($(STEP_PASS_DIR)/reach.log)"; \
	  else \
	    echo "FAIL viterbi_engine step_pass, reach: a cover was not reached ($(STEP_PASS_DIR)/reach.log)"; \
	  fi; \
	} | tee $(STEP_PASS_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(STEP_PASS_DIR)/verdict.txt

# Descrambler forward_valid set in every cycle (second draw): not proved
# The first part, the coverage that the argument needs, runs every configuration in the
# simulator and must pass. The second part, the miter of the REG path, has not ended with pdr,
# so the target fails and stays out of PROOF_TARGETS.
FORWARD_VALID_MUTATION ?= /forward_valid <= 1'b0;/,/forward_valid <= 1'b1;/s/end else if (rmw_write) begin/end else if (1'b1) begin/
FORWARD_VALID_DIR := $(PROOFS_BUILD)/proof-forward-valid
FORWARD_VALID_FILES := reg_deinterleaver.sv llr_descrambler.sv serial_remainder.sv clock_gate.sv
FORWARD_VALID_COVERAGE := $(addprefix $(PROOF_RTL)/,sfbc_combiner.sv reg_deinterleaver.sv serial_remainder.sv clock_gate.sv) \
    proofs/common/icg_model.sv proofs/forward_valid/coverage_tb.sv

.PHONY: proof-forward-valid

proof-forward-valid: | $(PDCCH3_NEEDS_TREE)
	rm -rf $(FORWARD_VALID_DIR)
	mkdir -p $(FORWARD_VALID_DIR)
	$(if $(value SIM_BENCH),,@echo "the tool layer defines no SIM_BENCH command"; exit 1)
	printf '%s\n' $(FORWARD_VALID_COVERAGE) > $(FORWARD_VALID_DIR)/coverage.f
	$(call SIM_BENCH,$(FORWARD_VALID_DIR)/coverage.f,coverage_tb) > $(FORWARD_VALID_DIR)/coverage.log 2>&1; \
	grep -q '^PASS coverage' $(FORWARD_VALID_DIR)/coverage.log \
	    || { echo "FAIL forward_valid coverage ($(FORWARD_VALID_DIR)/coverage.log)"; exit 1; }
	cp $(addprefix $(PROOF_RTL)/,$(FORWARD_VALID_FILES)) proofs/common/icg_model.sv proofs/forward_valid/path_miter.sv \
	    proofs/forward_valid/path.sby $(FORWARD_VALID_DIR)/
	$(PROOF_MUTATE) $(PROOF_RTL)/reg_deinterleaver.sv reg_deinterleaver reg_deinterleaver_mutant \
	    "$(FORWARD_VALID_MUTATION)" $(FORWARD_VALID_DIR)/reg_deinterleaver_mutant.sv
	cd $(FORWARD_VALID_DIR) && timeout $(PROOF_TIMEOUT) $(SBY) -f path.sby pdr > proof.log 2>&1 || true
	$(PROOF_VERDICT) "descrambler forward_valid set in every cycle" proved $(FORWARD_VALID_DIR)/proof.log \
	    | tee $(FORWARD_VALID_DIR)/verdict.txt; \
	! grep -q '^FAIL' $(FORWARD_VALID_DIR)/verdict.txt
