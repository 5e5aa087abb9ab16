source [file join [file dirname [info script]] corners.tcl]

load_corner_stage $build_dir/7_cts.odb

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
# Overflow stops the stage here, since detailed routing would only turn it into shorts.
global_route -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build_dir/reports/8_route_global_first.rpt
estimate_parasitics -global_routing
report_corners 8_route_global_before_repair

# REPAIR ON GLOBAL ROUTES
without_fence { repair_design }
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/8_route_global_incremental.rpt

estimate_parasitics -global_routing
if {[slvt_share] >= $slvt_limit} { set_dont_use *$slvt_suffix }
without_fence {
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/8_route_global_incremental.rpt

# FINAL ROUTE
# Incremental updates keep the routes of untouched nets, so the edges that the hold buffers
# crowd stay over capacity (41 in run 14). The repaired placement is routed again in full.
global_route -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build_dir/reports/8_route_global_congestion.rpt

check_placement -verbose -report_file_name $build_dir/reports/8_route_global_placement.rpt
run_hook FLOW_HOOK_ROUTE_GLOBAL
estimate_parasitics -global_routing
report_corners 8_route_global
report_macro_clocks 8_route_global
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

finish_stage 8_route_global
