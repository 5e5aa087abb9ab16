source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/10_eco.odb

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same SPEF.
extract_parasitics -ext_model_file $rcx_rules
foreach corner {ss ff} {
    write_spef $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
    read_spef -corner shift_$corner $build_dir/final_$corner.spef
}
report_corners 11_final
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $build_dir/reports/final_setup_ss.rpt
report_checks -path_delay max -corner ss -format full_clock -fields {capacitance slew} >> $build_dir/reports/final_setup_ss.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $build_dir/reports/final_hold_$corner.rpt
    report_checks -path_delay min -corner $corner -format full_clock -fields {capacitance slew} >> $build_dir/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt

# HAND-OFF FILES
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc -mode func $build_dir/final.sdc

# The GDS merge reads the same technology, cells and macros as the flow.
set channel [open $build_dir/final_stream.args w]
puts $channel [join [concat --tech $lyt_file --top $top --empty ^fakeram \
    [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] { list --lef $lef }] \
    [lmap gds $cell_gds { list --cells $gds }]]]
close $channel

finish_stage 11_final {endpoints macros supply grid}
