source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_scan_swap.odb

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage 4_place_global

# THIRD UNIT FENCE
# The fence only steers global placement. Later repairs put their cells in no group, and
# legalization would push those out of any fence but the short arm's, which the stages rejoin.
# The unit's cells keep their places when it goes.
set block [ord::get_db_block]
set group [$block findGroup third_unit]
if {$group eq "NULL"} {
    stage_error "no third unit fence"
} else {
    set region [$group getRegion]
    puts "third unit fence removed after global placement, [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

finish_stage 4_place_global
