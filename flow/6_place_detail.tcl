source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/5_scan_stitch.odb
set block [ord::get_db_block]

# CLOCK GATES
# Each gate moves to the centre of its loads ahead of legalization, so gated clock nets stay short.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
}
puts "clock gates moved to their loads: $moved"

# DESIGN REPAIR
# The functional constraints hold scan_en at 0, and repair leaves a net under case analysis
# unbuffered. The analysis is lifted while the design is repaired, so scan_en gets its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports $scan_enable_port]
join_fence
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# SLVT is only offered while the share is under the specification's cap. Cells that repair
# makes SLVT beyond it go back to LVT, those with the most slack first.
if {[slvt_share] >= $slvt_limit} { set_dont_use *$slvt_suffix }
repair_timing -setup -setup_margin $setup_margin
join_fence
detailed_placement
estimate_parasitics -placement

set logic [logic_instances]
set excess [expr {int(ceil(([slvt_share] - $slvt_limit) * [llength $logic]))}]
if {$excess > 0} {
    set ranked {}
    foreach inst $logic {
        set name [[$inst getMaster] getName]
        if {![string match *$slvt_suffix $name]} continue
        set lvt [[ord::get_db] findMaster [string range $name 0 end-[string length $slvt_suffix]]$lvt_suffix]
        if {$lvt eq "NULL"} continue
        set slack 1e30
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst $lvt]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $item slack inst lvt
        $inst swapMaster $lvt
    }
    puts "SLVT cells returned to LVT: [expr {min($excess, [llength $ranked])}]"
    set_dont_use *$slvt_suffix
    join_fence
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    join_fence
    detailed_placement
}

improve_placement
check_placement -verbose -report_file_name $build_dir/reports/6_place_detail_placement.rpt
estimate_parasitics -placement
report_stage 6_place_detail
if {[slvt_share] > $slvt_limit} { stage_error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * [slvt_share]}]] }

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/6_place_detail_congestion.rpt

finish_stage 6_place_detail {endpoints macros supply} 1
