source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/8_route_global.odb
set_thread_count $route_threads

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/9_route_detail_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration -verbose 1
set violations [routing_violations $build_dir/reports/9_route_detail_drc.rpt]
if {$violations > 0} { stage_error "$violations routing violations left, see reports/9_route_detail_drc.rpt" }

# FILL
# Fillers go in after routing because they carry only the rails, and every row gap must be
# filled for the deck.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/9_route_detail_placement.rpt
run_hook FLOW_HOOK_ROUTE_DETAIL

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_route_detail.spef
read_spef $build_dir/9_route_detail.spef
report_corners 9_route_detail
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

finish_stage 9_route_detail {endpoints macros supply grid}
