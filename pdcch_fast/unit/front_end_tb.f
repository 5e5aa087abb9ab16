build/eco/tree/rtl/clock_gate.sv
build/eco/tree/rtl/sram_256x128.sv
build/eco/tree/rtl/serial_remainder.sv
build/eco/tree/rtl/gold_sequence.sv
build/eco/tree/rtl/symbol_buffer.sv
build/eco/tree/rtl/crs_estimator.sv
pdcch_fast/rtl/sfbc_combiner.sv
build/eco/tree/rtl/reg_deinterleaver.sv
build/eco/tree/rtl/llr_descrambler.sv
build/eco/tree/tb/models/fakeram_256x128.sv
build/eco/tree/tb/unit/icg_cell_model.sv
build/eco/tree/tb/unit/front_end_tb.sv
