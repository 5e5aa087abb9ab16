build/r12/tree/tb/unit/icg_cell_model.sv
build/r12/tree/tb/models/fakeram_256x128.sv
build/r12/tree/rtl/clock_gate.sv
build/r12/tree/rtl/sram_256x128.sv
build/r12/tree/rtl/acs_unit.sv
build/r12/tree/rtl/best_state.sv
build/r12/tree/rtl/viterbi_engine.sv
build/r12/tree/rtl/rate_dematcher.sv
build/r12/tree/rtl/candidate_scheduler.sv
pdcch_fast/rtl/verdict.sv
build/r12/tree/tb/unit/decoder_tb.sv
