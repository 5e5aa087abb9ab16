source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/6_place_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]

# MASTERS
set cluster {}
foreach kind $spare_kinds {
    set master [$db findMaster $kind$lvt_suffix]
    if {$master eq "NULL"} { stage_error "no spare master $kind$lvt_suffix" }
    lappend cluster $kind $master
}
set tie_master [$db findMaster $spare_tie$lvt_suffix]
if {$tie_master eq "NULL"} { stage_error "no tie master $spare_tie$lvt_suffix" }
stop_on_errors "spare masters"

set cluster_width [$tie_master getWidth]
foreach {kind master} $cluster { incr cluster_width [expr {[$master getWidth] + [dbu $spare_gap]}] }

# AREAS TO AVOID
# Macros count with their halo, and a channel is any gap narrower than spare_channel_limit
# between two macros that face each other. Placement blockages cover the short gaps already.
# Every area grows by spare_clearance, because legalization shifts a cluster by up to a micron.
set avoid {}
set macro_boxes {}
foreach inst [block_macros] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend avoid [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channel_limit [dbu $spare_channel_limit]
set channels 0
foreach low $macro_boxes {
    foreach high $macro_boxes {
        lassign $low x0 y0 x1 y1
        lassign $high u0 v0 u1 v1
        if {$u0 > $x1 && $u0 - $x1 < $channel_limit && $v0 < $y1 && $y0 < $v1} {
            lappend avoid [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
            incr channels
        }
        if {$v0 > $y1 && $v0 - $y1 < $channel_limit && $u0 < $x1 && $x0 < $u1} {
            lappend avoid [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
            incr channels
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend avoid [notch_box]
set clearance [dbu $spare_clearance]
set avoid [lmap box $avoid {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
puts "spare cells avoid [llength $macro_boxes] macros, $channels macro channels and [llength [$block getBlockages]] blockages"

proc clear_of {box boxes} {
    foreach other $boxes {
        if {[boxes_overlap $box $other]} { return 0 }
    }
    return 1
}

# GRID
# A cluster stands at each grid point whose row has room for it, clear of the areas above.
# Where the point itself is blocked, the nearest clear place within a quarter pitch is taken.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc cluster_place {x y} {
    global rows avoid cluster_width site_width
    foreach row $rows {
        lassign $row x0 y0 x1 y1 orient
        if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1} continue
        set left [expr {$x0 + (($x - $cluster_width / 2 - $x0) / $site_width) * $site_width}]
        set box [list $left $y0 [expr {$left + $cluster_width}] $y1]
        if {$left >= $x0 && $left + $cluster_width <= $x1 && [clear_of $box $avoid]} {
            return [list $left $y0 $orient]
        }
        return {}
    }
    return {}
}

set offsets {}
for {set step 0} {$step * $row_height <= $pitch_y / 4} {incr step} {
    foreach dy [lsort -unique [list $step [expr {-$step}]]] {
        for {set shift 0} {$shift * $cluster_width <= $pitch_x / 4} {incr shift} {
            foreach dx [lsort -unique [list $shift [expr {-$shift}]]] {
                lappend offsets [list [expr {$dx * $cluster_width}] [expr {$dy * $row_height}]]
            }
        }
    }
}
set clusters {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        foreach offset $offsets {
            lassign $offset dx dy
            set place [cluster_place [expr {$x + $dx}] [expr {$y + $dy}]]
            if {$place ne {}} {
                lappend clusters $place
                break
            }
        }
    }
}
puts "spare clusters: [llength $clusters] on a grid of $spare_pitch_x x $spare_pitch_y um"

# CLUSTERS
# The cells are placed side by side on the grid point and legalized below. Every input is tied
# low by the cluster's own tie cell, outputs stay open, and dont_touch keeps repair and buffer
# removal away from cells and tie nets.
set spare_count 0
set spares {}
set tie_nets {}
foreach item $clusters {
    lassign $item x y orient
    set tag [format "%s_x%03d_y%03d" $spare_prefix [expr {int([micron $x])}] [expr {int([micron $y])}]]
    set tie [odb::dbInst_create $block $tie_master ${tag}_tie]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set low [odb::dbNet_create $block ${tag}_low]
    $low setSigType SIGNAL
    [$tie findITerm L] connect $low
    set x [expr {$x + [$tie_master getWidth] + [dbu $spare_gap]}]

    foreach {kind master} $cluster {
        set inst [odb::dbInst_create $block $master ${tag}_[string tolower $kind]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $low
            }
        }
        lappend spares $inst
        set x [expr {$x + [$master getWidth] + [dbu $spare_gap]}]
        incr spare_count
    }
    lappend tie_nets $low
}
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# LEGALIZATION
# Cells under a cluster give way, and spares in the short arm join its fence first.
join_fence
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/6_spares_placement.rpt

set moved 0
set worst 0.0
foreach item $clusters {
    lassign $item x y orient
    set tag [format "%s_x%03d_y%03d" $spare_prefix [expr {int([micron $x])}] [expr {int([micron $y])}]]
    lassign [[$block findInst ${tag}_tie] getLocation] tx ty
    set shift [micron [expr {abs($tx - $x) + abs($ty - $y)}]]
    if {$shift > 0} { incr moved }
    set worst [expr {max($worst, $shift)}]
}
puts [format "spare cells: %d in %d clusters, %d tie cells, %d clusters moved by legalization, worst %.2f um" \
    $spare_count [llength $clusters] [llength $clusters] $moved $worst]

set target [expr {int(ceil($spare_share * [llength [logic_instances]]))}]
if {$spare_count < $target} {
    stage_error "$spare_count spare cells, under $spare_share of the placed cells ($target)"
}

estimate_parasitics -placement
report_stage 6_spares
finish_stage 6_spares
