# The router may lend upper layers closer tracks as a last resort, which hides overflow from the
# routes themselves. The placement is therefore routed again on the tracks alone.
if {![check_routability -keep_to_tracks -report_file $build_dir/reports/route_global_crowded.rpt]} {
    stage_error "the global routes overflow on the tracks, see reports/route_global_crowded.rpt"
}
