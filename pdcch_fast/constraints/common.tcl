# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the standard derate.
set sram_masters [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# RING CROSSING
# The two clocks are asynchronous. Every path between their registers goes through the
# req/ack synchronizers, the configured flag or the transfer register that the handshake
# qualifies, so each is bounded to one clk period instead of being timed or cut.
set clk_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 904.224 -ignore_clock_latency -from $ring_registers -to $clk_registers
set_max_delay 904.224 -ignore_clock_latency -from $clk_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $ring_registers
