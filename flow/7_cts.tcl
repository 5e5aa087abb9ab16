source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/6_place_detail.odb 0
set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT BUFFERS
# Sign-off wants a buffer or inverter between each switching input and any other logic, so an
# input that reaches gates directly gets a buffer at its pin. scan_en and test_mode are held by
# case analysis in both modes and keep their own trees.
set buffered {}
without_fence {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports || $name in {scan_en test_mode}} continue
        set direct 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} { set direct 1 }
        }
        if {!$direct} continue
        lassign [centre [$bterm getBBox]] x y
        insert_buffer -net $name -buffer_cell $port_buffer -location [list [micron $x] [micron $y]] \
            -buffer_name port_buffer -net_name ${name}_buffered
        lappend buffered $name
    }
}
puts "input ports buffered: [llength $buffered] ($buffered)"
detailed_placement

# CLOCK TREE
# SRAM clock pins and the registers that capture their read data stand behind clock gates. The
# builder balances the branches behind gates against the rest of the tree, so the macros stay
# on the nets that synthesis gave them. Buffers only, so that every net of the tree carries the
# clock upright.
without_fence {
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters \
        -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean register arrival, so the constraints are read again.
set ::clock_tree_built 1
constrain_modes
set_clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
# Hold is repaired with scan_en and test_mode free, so that the chains and the reset bypass of
# the shift mode are padded too.
if {[slvt_share] >= $slvt_limit} { set_dont_use *$slvt_suffix }
without_fence {
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/7_cts_placement.rpt
estimate_parasitics -placement

report_corners 7_cts
report_macro_clocks 7_cts
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

finish_stage 7_cts
