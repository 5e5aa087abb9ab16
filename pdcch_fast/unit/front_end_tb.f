build/r12/tree/rtl/clock_gate.sv
build/r12/tree/rtl/sram_256x128.sv
build/r12/tree/rtl/serial_remainder.sv
build/r12/tree/rtl/gold_sequence.sv
build/r12/tree/rtl/symbol_buffer.sv
build/r12/tree/rtl/crs_estimator.sv
pdcch_fast/rtl/sfbc_combiner.sv
build/r12/tree/rtl/reg_deinterleaver.sv
build/r12/tree/rtl/llr_descrambler.sv
build/r12/tree/tb/models/fakeram_256x128.sv
build/r12/tree/tb/unit/icg_cell_model.sv
build/r12/tree/tb/unit/front_end_tb.sv
