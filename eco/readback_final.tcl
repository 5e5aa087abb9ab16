source [file join [file dirname [info script]] .. build pdcch3 scripts corners.tcl]

# The spliced DEF is the layout of the change. It is read as it stands, timed and extracted, and
# the hand-off files come from it. The DEF itself is not written again.
set final_def $::env(ECO_FINAL_DEF)
define_corners ss ff
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty_ss { read_liberty -corner ss $lib }
foreach lib $liberty_ff { read_liberty -corner ff $lib }
read_def $final_def

# SUPPLY PORTS LAST
# The DEF lists the supply ports first, while release 2.0's database made them after the signal
# ports, and the abstract follows that order. Each is made again, with its pins, so that the
# abstract comes out as release 2.0's.
set block [ord::get_db_block]
foreach name [list $power_net $ground_net] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_error "no supply port $name"
        continue
    }
    set net [$bterm getNet]
    set io_type [$bterm getIoType]
    set sig_type [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        lappend pins [list [$bpin getPlacementStatus] [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
    }
    puts "supply port $name made again with [llength $pins] pins"
}
stop_on_errors "supply ports"
check_macros
check_supply_pins
stop_on_errors "input $final_def"
set ::clock_tree_built 1
constrain_modes
set_clock_wires

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
foreach corner {ss ff} {
    write_spef $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
    read_spef -corner shift_$corner $build_dir/final_$corner.spef
}
report_corners 12_readback
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $build_dir/reports/final_setup_ss.rpt
report_checks -path_delay max -corner ss -format full_clock -fields {capacitance slew} >> $build_dir/reports/final_setup_ss.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $build_dir/reports/final_hold_$corner.rpt
    report_checks -path_delay min -corner $corner -format full_clock -fields {capacitance slew} >> $build_dir/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt

# RING READ PATHS
# Every path through a gate of the change, in both modes, with the worst of each listed.
set changed_pins {}
foreach line [split [string trim [read [open $::env(ECO_CHANGES)]]] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign $line cell pin
    lappend changed_pins [get_pins [string map {\\ {}} $cell]/$pin]
}
set changed_pins [lsort -unique $changed_pins]
set channel [open $build_dir/reports/readback_paths.txt w]
foreach scene {ss ff shift_ss shift_ff} {
    foreach delay {max min} {
        set path [find_timing_paths -through $changed_pins -path_delay $delay -scenes $scene -group_path_count 1]
        puts $channel [format "%-9s %-5s %8.1f ps  %s -> %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
report_checks -through $changed_pins -path_delay max -corner ss -format full_clock -fields {capacitance slew} \
    > $build_dir/reports/readback_setup_ss.rpt
foreach corner {ss ff} {
    report_checks -through $changed_pins -path_delay min -corner $corner -format full_clock -fields {capacitance slew} \
        > $build_dir/reports/readback_hold_$corner.rpt
}

# HAND-OFF FILES
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc -mode func $build_dir/final.sdc
set channel [open $build_dir/final_stream.args w]
puts $channel [join [concat --tech $lyt_file --top $top --empty ^fakeram \
    [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] { list --lef $lef }] \
    [lmap gds $cell_gds { list --cells $gds }]]]
close $channel

finish_stage 12_readback {endpoints macros supply grid}
