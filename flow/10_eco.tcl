source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/9_route_detail.odb
set_thread_count $route_threads
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc extract_timing {} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/10_eco.spef
    read_spef $build_dir/10_eco.spef
}

proc timing_met {} {
    set hold [lmap scene {ss ff shift_ss shift_ff} { worst_slack -min -scene $scene }]
    expr {[worst_slack -max -corner ss] >= 0 && [tcl::mathfunc::min {*}$hold] >= 0}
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

extract_timing
report_corners 10_eco_before

# ECO ROUNDS
# Fillers come out so that new cells find room. Wires are destroyed only on nets whose pins
# changed or whose cells moved or were resized, and the router then completes them.
set rounds 0
for {set round 1} {$round <= $eco_rounds && ![timing_met]} {incr round} {
    incr rounds
    lassign [layout_state] cells_before nets_before
    remove_fillers
    global_route -start_incremental
    without_fence {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_timing -hold -hold_margin $hold_margin
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    detailed_placement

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
}

puts "ECO rounds: $rounds"
if {$rounds} {
    set violations [routing_violations $build_dir/reports/10_eco_drc.rpt]
    if {$violations > 0} { stage_error "$violations routing violations left, see reports/10_eco_drc.rpt" }
}
check_placement -verbose -report_file_name $build_dir/reports/10_eco_placement.rpt
run_hook FLOW_HOOK_ROUTE_DETAIL
report_corners 10_eco
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

finish_stage 10_eco {endpoints macros supply grid}
