source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_scan_swap.odb

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage 4_place_global

finish_stage 4_place_global
