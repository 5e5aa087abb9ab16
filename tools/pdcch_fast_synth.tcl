# ARGUMENTS
set out_dir [lindex $argv 0]
set include_options {}
set rtl_files {}
foreach word [lrange $argv 1 end] {
    if {[string match +incdir+* $word]} {
        lappend include_options -include [string range $word 8 end]
    } else {
        lappend rtl_files $word
    }
}
if {![llength $rtl_files]} {
    error "no RTL files given"
}

set_thread_count 4

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' Liberty, which is in ns, comes last.
set lib_dir $::env(ASAP7_LIB_DIR)
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# The RVT buffers are read only for the port drivers that the constraints name.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# BARRED CELLS
# Flops are limited to those with a scan twin, so that layout can swap every one of them.
# DFFASRHQNx1 stays allowed for the two reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# The clock_gate wrapper instantiates ICGx1, and synthesis infers no clock gates of its own.
unset_dont_use ICGx1_ASAP7_75t_L

# REGISTERS
# Registers keep their names, polarity and count, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_reset_inputs {rst_n ring_rst_n}
read_rtl -top pdcch_fast_top {*}$include_options {*}$rtl_files
read_sdc -read_dir /opt/signoff pdcch_fast/constraints/func.sdc

# A late derate 5% above the sign-off one leaves room for what placement and the clock tree
# lose. The reports below go back to the sign-off derate.
set_timing_derate -late 1.10 -cell_delay
synthesize -effort high -stages $out_dir/stages
set_timing_derate -late 1.05 -cell_delay

write_netlist $out_dir/pdcch_fast_top.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 -format end > $out_dir/worst_endpoints.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt

source pdcch_fast/constraints/acs_loop.tcl
report_checks -from $path_metrics -to $path_metrics > $out_dir/acs_loop.txt

# Each engine's loop is also reported alone.
set engines {g_engine[0].u_viterbi_engine g_engine[1].u_viterbi_engine}
set engine_slacks {}
foreach engine $engines {
    set registers [lmap register $path_metrics {
        if {[string first $engine. [get_full_name $register]] != 0} continue
        set register
    }]
    set report $out_dir/acs_loop_[regsub -all {[^a-z0-9]+} $engine _].txt
    report_checks -from $registers -to $registers > $report
    set slack none
    set channel [open $report]
    regexp {(-?[0-9.]+)\s+slack} [read $channel] -> slack
    close $channel
    lappend engine_slacks $engine [llength $registers] $slack
}

# The path from dci_ready to the verdict's queue and output register
report_checks -from [get_ports dci_ready] -path_count 4 > $out_dir/dci_ready.txt
set ready_slack none
set report [open $out_dir/dci_ready.txt]
regexp {(-?[0-9.]+)\s+slack} [read $report] -> ready_slack
close $report

# SUMMARY
set cell_count 0
set plain_count 0
set slvt_count 0
set register_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr plain_count
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_count
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr register_count
    }
}

set acs_slack none
set report [open $out_dir/acs_loop.txt]
regexp {(-?[0-9.]+)\s+slack} [read $report] -> acs_slack
close $report

set summary [open $out_dir/summary.txt w]
puts $summary "pdcch_fast_top at SS (0.63 V, 100 C); slacks with ideal clocks, fan-out wires and 5% derates\n"
puts $summary [format "%-34s %s" "standard cells" $cell_count]
puts $summary [format "%-34s %s" "without buffers and ties" $plain_count]
puts $summary [format "%-34s %s" "flip-flops" $register_count]
puts $summary [format "%-34s %s" "SRAM macros" $macro_count]
puts $summary [format "%-34s %.1f" "standard-cell area (um2)" $cell_area]
puts $summary [format "%-34s %.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-34s %.1f%% (%d cells)" "SLVT share of standard cells" \
    [expr {100.0 * $slvt_count / $cell_count}] $slvt_count]
puts $summary [format "%-34s %.1f" "worst setup slack at SS (ps)" [worst_slack -max]]
puts $summary [format "%-34s %s" "acs_loop slack at SS (ps)" $acs_slack]
puts $summary [format "%-34s %s" "acs_loop registers" [llength $path_metrics]]
puts $summary [format "%-34s %s" "dci_ready slack at SS (ps)" $ready_slack]
foreach {engine count slack} $engine_slacks {
    puts $summary [format "%-34s %s (%d registers)" "  $engine" $slack $count]
}
puts $summary "\nworst endpoints"
set report [open $out_dir/worst_endpoints.txt]
puts -nonewline $summary [read $report]
close $report
puts $summary ""
close $summary
