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

# ACS LOOP OF EACH ENGINE
# The acs_loop group spans the three engines. Each engine's own loop is reported beside it.
# With corners the search gives a path for each scene, so the worst is picked.
proc worst_path {registers} {
    set worst {}
    foreach path [find_timing_paths -from $registers -to $registers -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

source constraints/acs_loop.tcl
set report $build_dir/reports/${stage}_engine_loops.txt
set channel [open $report w]
puts $channel [format "%-32s %5d registers %8.1f ps" acs_loop [llength $path_metrics] \
    [get_property [worst_path $path_metrics] slack]]
foreach engine {g_engine[0].u_viterbi_engine g_engine[1].u_viterbi_engine u_engine_third} {
    set registers [lmap register $path_metrics {
        if {[string first $engine. [get_full_name $register]] != 0} continue
        set register
    }]
    if {![llength $registers]} {
        stage_error "no path metric registers in $engine"
        continue
    }
    set path [worst_path $registers]
    puts $channel [format "%-32s %5d registers %8.1f ps, worst from %s" $engine [llength $registers] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $channel
stop_on_errors "engine loops"
set channel [open $report]
puts [read -nonewline $channel]
close $channel
