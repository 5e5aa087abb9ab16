source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/9_route_detail.odb
set_thread_count $route_threads
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set hold_scenes {ss ff shift_ss shift_ff}
set stage_start [clock seconds]

proc extract_timing {} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/10_eco.spef
    read_spef $build_dir/10_eco.spef
}

proc setup_met {} {
    global setup_margin
    expr {min([worst_slack -max -scene ss], [worst_slack -max -scene shift_ss]) >= $setup_margin}
}

proc hold_met {} {
    global eco_hold_margin hold_scenes
    expr {[tcl::mathfunc::min {*}[lmap scene $hold_scenes { worst_slack -min -scene $scene }]] >= $eco_hold_margin}
}

# Endpoints under the hold margin, by name, with pin and worst slack
proc hold_short {} {
    global eco_hold_margin hold_scenes
    set short {}
    foreach scene $hold_scenes {
        foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            set slack [get_property $end slack]
            if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
                dict set short $name [list $pin $slack]
            }
        }
    }
    return $short
}

# Each net is known by its pins, and each cell by its master and place, so that a round can
# tell which wires no longer fit.
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    list $cells $nets
}

# HOLD BUFFERS
# Each endpoint under the hold margin whose setup slack can pay for it gets a delay buffer in
# front of its pin, pass after pass, until none is short or none can take another. This costs a
# cell an endpoint, where the repair also pads paths that meet the margin narrowly. Ports and
# endpoints without that setup slack are left to the repair.
proc pad_hold_short {} {
    global eco_hold_buffer eco_hold_setup_reserve eco_hold_passes
    set padded 0
    for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
        set inserted 0
        dict for {name found} [hold_short] {
            set pin [lindex $found 0]
            if {[get_property $pin is_port] || [get_property $pin slack_max] < $eco_hold_setup_reserve} continue
            insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer -buffer_name eco_hold -net_name eco_hold
            incr inserted
        }
        if {!$inserted} break
        incr padded $inserted
    }
    return $padded
}

proc write_hold_short {file} {
    global eco_hold_margin eco_hold_setup_reserve
    set short [hold_short]
    set channel [open $file w]
    puts $channel [format "%-72s %8s %8s  %s" endpoint hold_ps setup_ps reason]
    dict for {name found} $short {
        lassign $found pin slack
        set setup [get_property $pin slack_max]
        if {[get_property $pin is_port]} {
            set reason "output port"
        } elseif {$setup < $eco_hold_setup_reserve} {
            set reason "setup slack under the reserve"
        } else {
            set reason "left after the last round"
        }
        puts $channel [format "%-72s %8.1f %8.1f  %s" $name $slack $setup $reason]
    }
    close $channel
    puts "endpoints under the hold margin of $eco_hold_margin ps: [dict size $short], see [file tail $file]"
}

# Total power at SS, default activity
proc total_power {file} {
    report_power -scene ss -digits 6 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        stage_error "no total power in $file"
        return 0.0
    }
    return $total
}

# Logic cells by name, with master and area
proc logic_cells {} {
    set cells {}
    foreach inst [logic_instances] {
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [$master getName] [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]]
    }
    return $cells
}

extract_timing
report_corners 10_eco_before
set power_start [total_power $build_dir/reports/10_eco_power_before.txt]
set cells_start [logic_cells]

# ECO ROUNDS
# Fillers come out so that new cells find room. Cells that the repairs leave alone are locked
# while new and resized ones are legalized, so that the routes around them stay. Wires are
# destroyed only on nets whose pins changed or whose cells moved or were resized, and the router
# then completes them.
set rounds 0
for {set round 1} {$round <= $eco_rounds && !([setup_met] && [hold_met])} {incr round} {
    incr rounds
    set round_start [clock seconds]
    lassign [layout_state] cells_before nets_before
    remove_fillers
    global_route -start_incremental
    set padded 0
    without_fence {
        repair_design
        if {![setup_met]} { repair_timing -setup -setup_margin $setup_margin }
        unset_case_analysis [get_ports {scan_en test_mode}]
        set padded [pad_hold_short]
        if {![hold_met]} { repair_timing -hold -hold_margin $eco_hold_margin }
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    puts "ECO round $round: $padded hold buffers at endpoints"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    lassign [layout_state] cells_after nets_after
    set touched {}
    dict for {name state} $cells_after {
        if {[string match FILLER* [lindex $state 0]]} continue
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            lappend touched [$block findInst $name]
        }
    }
    set changed [nets_of $touched]
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend changed [$block findNet $name]
        }
    }
    set destroyed 0
    foreach net [lsort -unique $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO round $round: [llength $touched] cells changed, $destroyed wires destroyed"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iteration -verbose 1
    filler_placement $filler_cells
    global_connect
    extract_timing
    puts [format "ECO round %d: %d s, setup %.1f ps, hold %s ps" $round [expr {[clock seconds] - $round_start}] \
        [worst_slack -max -scene ss] [join [lmap scene $hold_scenes { format "%s %.1f" $scene [worst_slack -min -scene $scene] }] ", "]]
}

puts "ECO rounds: $rounds"
if {$rounds} {
    set violations [routing_violations $build_dir/reports/10_eco_drc.rpt]
    if {$violations > 0} { stage_error "$violations routing violations left, see reports/10_eco_drc.rpt" }
}
check_placement -verbose -report_file_name $build_dir/reports/10_eco_placement.rpt
run_hook FLOW_HOOK_ROUTE_DETAIL

# WHAT THE ROUNDS ADDED
set cells_end [logic_cells]
set added_count 0
set added_area 0.0
set hold_count 0
set hold_area 0.0
dict for {name cell} $cells_end {
    if {[dict exists $cells_start $name]} continue
    lassign $cell master area
    incr added_count
    set added_area [expr {$added_area + $area}]
    if {[regexp {^(hold|eco_hold)} $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set removed_count [llength [lmap name [dict keys $cells_start] { if {[dict exists $cells_end $name]} continue; set name }]]
set power_end [total_power $build_dir/reports/10_eco_power.txt]
set channel [open $build_dir/reports/10_eco_cells.txt w]
puts $channel "rounds $rounds"
puts $channel "cells_added $added_count"
puts $channel [format "cells_added_area_um2 %.2f" $added_area]
puts $channel "hold_buffers_added $hold_count"
puts $channel [format "hold_buffers_area_um2 %.2f" $hold_area]
puts $channel "cells_removed $removed_count"
puts $channel [format "power_ss_before_mw %.3f" [expr {1e3 * $power_start}]]
puts $channel [format "power_ss_after_mw %.3f" [expr {1e3 * $power_end}]]
puts $channel "run_time_s [expr {[clock seconds] - $stage_start}]"
close $channel
puts [format "ECO added %d cells (%.2f um2), %d of them hold buffers (%.2f um2), and removed %d" \
    $added_count $added_area $hold_count $hold_area $removed_count]
puts [format "power at SS: %.3f mW before the ECO, %.3f mW after" [expr {1e3 * $power_start}] [expr {1e3 * $power_end}]]
write_hold_short $build_dir/reports/10_eco_hold_short.txt

report_corners 10_eco
report_macro_clocks 10_eco
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

finish_stage 10_eco {endpoints macros supply grid}
