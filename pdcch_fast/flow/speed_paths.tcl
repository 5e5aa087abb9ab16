source [file join [file dirname [info script]] corners.tcl]

set stage $::env(FLOW_STAGE)
if {![regexp {^(\d+)_} $stage -> number]} {
    puts "ERROR: no stage number in $stage"
    exit 1
}

# Stages from the clock tree on are timed with the propagated tree and both modes, and routed
# stages on their extracted wires.
if {$number >= 7} {
    load_corner_stage $build_dir/$stage.odb
} else {
    load_stage $build_dir/$stage.odb
}
if {$number >= 11} {
    read_spef $build_dir/final_ss.spef
} elseif {$number >= 9} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# With corners the search gives a path for each scene, so the worst is picked.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc path_line {channel name path} {
    if {$path eq ""} {
        stage_error "no path for $name"
        return
    }
    puts $channel [format "%-28s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report $build_dir/reports/${stage}_speed_paths.txt
set channel [open $report w]

# WORST PATHS
path_line $channel "worst setup" [worst_path]
puts $channel [format "%-28s %8.1f ps" "total negative slack" [total_negative_slack -max]]

# ACS LOOP OF EACH ENGINE
source pdcch_fast/constraints/acs_loop.tcl
path_line $channel acs_loop [worst_path -from $path_metrics -to $path_metrics]
foreach engine {g_engine[0].u_viterbi_engine g_engine[1].u_viterbi_engine} {
    set registers [lmap register $path_metrics {
        if {[string first $engine. [get_full_name $register]] != 0} continue
        set register
    }]
    path_line $channel "  $engine" [worst_path -from $registers -to $registers]
}

# PORT PATHS
path_line $channel "dci_ready to registers" [worst_path -from [get_ports dci_ready]]
path_line $channel "DCI outputs" [worst_path -to [get_ports {dci_valid dci_data[*]}]]
path_line $channel "sleep_req" [worst_path -to [get_ports sleep_req]]
path_line $channel "FFT inputs" [worst_path -from [get_ports {fft_*}]]
path_line $channel "subframe inputs" [worst_path -from [get_ports {sf_*}]]
close $channel

report_checks -from [get_ports dci_ready] -fields {fanout slew cap} -format full_clock_expanded \
    > $build_dir/reports/${stage}_dci_ready.txt

stop_on_errors "speed paths"
set channel [open $report]
puts [read -nonewline $channel]
close $channel
