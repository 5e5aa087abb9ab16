build/eco/tree/tb/unit/icg_cell_model.sv
build/eco/tree/rtl/clock_gate.sv
pdcch_fast/rtl/verdict.sv
build/eco/tree/tb/unit/verdict_tb.sv
