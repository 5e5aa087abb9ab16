source [file join [file dirname [info script]] common.tcl]

# Stages from the clock tree on time setup at SS and hold at SS and FF in one session, in the
# functional and the shift mode.
proc load_corner_stage {odb {tree_built 1}} {
    global tech_lef cell_lefs macro_lefs liberty_ss liberty_ff threads
    define_corners ss ff
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $liberty_ss { read_liberty -corner ss $lib }
    foreach lib $liberty_ff { read_liberty -corner ff $lib }
    read_db $odb
    check_macros
    check_supply_pins
    stop_on_errors "input $odb"
    set ::clock_tree_built $tree_built
    constrain_modes
    set_clock_wires
}

# The shift mode clocks rst_n, so only its constraints check the release of rst_n at the reset
# synchronizer (removal), which the functional ones cut. Repairs see both modes, and commands
# that name no scene stay in the functional one.
proc constrain_modes {} {
    global liberty_ss liberty_ff rc_file dont_use
    read_checked_sdc $::env(FLOW_SDC) func
    read_checked_sdc $::env(FLOW_SHIFT_SDC) shift
    stop_on_errors "SDC $::env(FLOW_SDC) and $::env(FLOW_SHIFT_SDC)"
    if {"shift_ss" ni [lmap scene [get_scenes] { $scene name }]} {
        define_scene shift_ss -mode shift -liberty $liberty_ss
        define_scene shift_ff -mode shift -liberty $liberty_ff
    }
    set_mode func
    source $rc_file
    set_dont_use $dont_use
}

proc set_clock_wires {} {
    global clock_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
}

proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        puts "hook $name: $::env($name)"
        uplevel #0 [list source $::env($name)]
    }
}

# Setup at SS, hold at both corners, the clock tree and the cell mix, appended to the stage report.
proc report_corners {stage} {
    global build_dir
    set report $build_dir/reports/$stage.rpt
    report_stage $stage
    set channel [open $report a]
    foreach corner {ss ff} {
        puts $channel [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $channel [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $channel [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $channel [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
        puts $channel [format "hold_wns_shift_%s_ps %.1f" $corner [worst_slack -min -scene shift_$corner]]
    }
    close $channel
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report
    report_checks -path_delay min -corner ff -format full_clock >> $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    puts [join [lsearch -all -inline -regexp $lines {^(setup|hold)_}] \n]
}

proc offset_from {values reference} {
    if {![llength $values]} { return - }
    format %+.1f [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values] - $reference}]
}

# SRAM clock arrivals against the register mean, with their launch and capture registers and
# the hold at their inputs
proc report_macro_clocks {stage} {
    global build_dir
    set clock_pins [dict create]
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [$pin instance]
        dict set clock_pins [get_full_name $cell] $pin
        if {[get_property $cell is_macro]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
        }
    }
    set report $build_dir/reports/${stage}_macro_clocks.txt
    set channel [open $report w]
    puts $channel [format "%-36s %8s %8s %8s %8s %8s  %s" macro clock_ps offset launch capture slew "hold ss/ff/shift_ss/shift_ff"]
    foreach inst [block_macros] {
        set name [string map {\\ {}} [$inst getName]]
        set cell [get_cells $name]
        set clock_pin [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : ""}]
        if {$clock_pin eq "" || ![llength [get_property $clock_pin clocks]]} {
            stage_error "macro $name has no clock"
            continue
        }
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        set registers [dict get $arrivals $clock]
        set register_mean [expr {[tcl::mathop::+ 0.0 {*}$registers] / [llength $registers]}]
        set arrival [get_property $clock_pin arrival_max_rise]
        set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {$pin eq $clock_pin} continue
            set pin
        }]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set launch {}
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            set owner [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $owner]} { lappend launch [get_property [dict get $clock_pins $owner] arrival_max_rise] }
        }
        set capture {}
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            set owner [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $owner]} { lappend capture [get_property [dict get $clock_pins $owner] arrival_max_rise] }
        }
        set hold [lmap scene {ss ff shift_ss shift_ff} {
            format %.1f [get_property [find_timing_paths -path_delay min -to $inputs -scenes $scene -group_path_count 1] slack]
        }]
        puts $channel [format "%-36s %8.1f %+8.1f %8s %8s %8.1f  %s" $name $arrival [expr {$arrival - $register_mean}] \
            [offset_from $launch $register_mean] [offset_from $capture $register_mean] \
            [get_property $clock_pin slew_max_rise] [join $hold /]]
    }
    close $channel
    set channel [open $report]
    puts [read -nonewline $channel]
    close $channel
}

# Signal nets on the pins of the given instances.
proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict values $nets
}

# The tree builder and the repairs place no cell of their own inside a fence, so the short arm's
# leaf buffers would stand outside its west edge and drag their nets across it. The fence is
# lifted while the script runs and put back with its members and every new cell inside it.
proc without_fence {script} {
    set block [ord::get_db_block]
    set group [$block findGroup short_arm]
    if {$group eq "NULL"} {
        stage_error "no short arm fence"
        return
    }
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set type [$region getRegionType]
    set members [lmap inst [$group getInsts] { $inst getName }]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region

    uplevel 1 $script

    set region [odb::dbRegion_create $block short_arm]
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    $region setRegionType $type
    set group [odb::dbGroup_create $region short_arm]
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $group addInst $inst }
    }
    join_fence
}

# The router takes the notch for an obstruction, so a port on either inner edge of the L shows
# a short and an end-of-line marker against it that no wire can mend. Only markers of that form,
# lying on a notch edge, are left out of the count, and each is listed in the log.
proc routing_violations {report} {
    set block [ord::get_db_block]
    lassign [lmap value [notch_box] { micron $value }] x0 y0 x1 y1
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count 0
    set notch_markers 0
    foreach {-> type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        incr count
        if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> u0 v0 u1 v1]} continue
        set nets [regexp -all -inline {net:\S+} $sources]
        if {[llength $nets] != 1 || ![regexp {obstruction:(\s|$)} $sources]} continue
        if {[$block findBTerm [string range [lindex $nets 0] 4 end]] eq "NULL"} continue
        set on_west_edge [expr {abs($u0 - $x0) < 0.01 && abs($u1 - $x0) < 0.01 && $v0 >= $y0 && $v1 <= $y1}]
        set on_south_edge [expr {abs($v0 - $y0) < 0.01 && abs($v1 - $y0) < 0.01 && $u0 >= $x0 && $u1 <= $x1}]
        if {$on_west_edge || $on_south_edge} {
            puts "notch edge marker: $type, $sources, $box"
            incr notch_markers
        }
    }
    puts "router markers: $count, of which at ports on the notch edges: $notch_markers"
    expr {$count - $notch_markers}
}
