build/eco/tree/tb/unit/icg_cell_model.sv
build/eco/tree/tb/models/fakeram_256x128.sv
build/eco/tree/rtl/clock_gate.sv
build/eco/tree/rtl/sram_256x128.sv
build/eco/tree/rtl/acs_unit.sv
build/eco/tree/rtl/best_state.sv
build/eco/tree/rtl/viterbi_engine.sv
build/eco/tree/rtl/rate_dematcher.sv
build/eco/tree/rtl/candidate_scheduler.sv
pdcch_fast/rtl/verdict.sv
build/eco/tree/tb/unit/decoder_tb.sv
