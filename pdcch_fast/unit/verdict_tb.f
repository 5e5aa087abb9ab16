build/r12/tree/tb/unit/icg_cell_model.sv
build/r12/tree/rtl/clock_gate.sv
pdcch_fast/rtl/verdict.sv
build/r12/tree/tb/unit/verdict_tb.sv
