source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports
set stage_errors {}

proc stage_error {message} {
    global stage_errors
    puts "ERROR: $message"
    lappend stage_errors $message
}

proc load_libraries {} {
    global tech_lef cell_lefs macro_lefs liberty_ss threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $liberty_ss { read_liberty $lib }
}

# STA only warns on a query that matches nothing, so the query commands are wrapped while the
# SDC is read and every empty match without -quiet is counted as a stage error.
proc read_checked_sdc {file {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_checked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                stage_error "SDC query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    set status [catch {read_sdc {*}$options $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_checked_$query ::$query
    }
    if {$status} { stage_error "SDC $file: $message" }
}

proc stop_on_errors {what} {
    global stage_errors
    if {[llength $stage_errors]} {
        puts "ERROR: $what failed with [llength $stage_errors] errors"
        exit 1
    }
}

proc load_stage {odb {constrain 1}} {
    load_libraries
    read_db $odb
    check_macros
    check_supply_pins
    stop_on_errors "input $odb"
    if {$constrain} { constrain_stage }
}

proc constrain_stage {} {
    global rc_file dont_use
    read_checked_sdc $::env(FLOW_SDC)
    stop_on_errors "SDC $::env(FLOW_SDC)"
    source $rc_file
    set_dont_use $dont_use
}

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_um {box} {
    list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
}

proc block_macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# The notch is the part of the die's bounding box that the die polygon leaves out.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            lappend inner $x $y
        }
    }
    if {[llength $inner] != 2} { return {} }
    lassign $inner x y
    set x_low [expr {$x - [$die xMin] < [$die xMax] - $x ? [$die xMin] : $x}]
    set x_high [expr {$x_low == $x ? [$die xMax] : $x}]
    set y_low [expr {$y - [$die yMin] < [$die yMax] - $y ? [$die yMin] : $y}]
    set y_high [expr {$y_low == $y ? [$die yMax] : $y}]
    list $x_low $y_low $x_high $y_high
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# STAGE CHECKS
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set notch [notch_box]
    set grid [expr {max(1, [dbu [micron [[ord::get_db_tech] getManufacturingGrid]]])}]
    set boxes {}
    foreach inst [block_macros] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_error "macro $name is not fixed ([$inst getPlacementStatus])"
            continue
        }
        set bbox [$inst getBBox]
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        lassign $box x0 y0 x1 y1
        if {$x0 < [lindex $die_box 0] || $y0 < [lindex $die_box 1] || $x1 > [lindex $die_box 2] || $y1 > [lindex $die_box 3]} {
            stage_error "macro $name lies outside the die"
        }
        if {$notch ne {} && [boxes_overlap $box $notch]} {
            stage_error "macro $name reaches into the notch"
        }
        if {$x0 % $grid || $y0 % $grid} {
            stage_error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[boxes_overlap $box $other_box]} { stage_error "macros $name and $other overlap" }
        }
        lappend boxes $name $box
    }
    puts "macros checked: [expr {[llength $boxes] / 2}]"
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { stage_error "$open supply pins are unconnected" }
}

proc check_endpoints {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_unconstrained.txt
    check_setup -unconstrained_endpoints -verbose > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {unconstrained endpoint} $text]} {
        stage_error "unconstrained endpoints, see $report"
    }
}

proc check_grid {} {
    global power_net ground_net build_dir
    foreach net [list $power_net $ground_net] {
        file delete $build_dir/reports/grid_$net.rpt
        if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt} message]} {
            stage_error "power grid of $net: $message"
        }
    }
}

proc finish_stage {stage {checks {endpoints macros supply}} {def 0}} {
    global stage_errors build_dir
    foreach check $checks {
        switch $check {
            endpoints { check_endpoints $stage }
            macros { check_macros }
            supply { check_supply_pins }
            grid { check_grid }
        }
    }
    if {[llength $stage_errors]} {
        puts "ERROR: stage $stage failed with [llength $stage_errors] errors"
        write_db $build_dir/$stage.failed.odb
        exit 1
    }
    if {$def} {
        global tap_cell
        write_def $build_dir/$stage.def
        write_verilog -remove_cells $tap_cell $build_dir/$stage.v
    }
    write_db $build_dir/$stage.odb
    puts "stage $stage done"
}

# REPORTS
proc logic_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW}} continue
        set inst
    }
}

proc slvt_share {} {
    global slvt_suffix
    set all 0
    set slvt 0
    foreach inst [logic_instances] {
        incr all
        if {[string match *$slvt_suffix [[$inst getMaster] getName]]} { incr slvt }
    }
    expr {$all ? double($slvt) / $all : 0.0}
}

proc report_stage {stage} {
    global build_dir
    set report $build_dir/reports/$stage.rpt
    set cell_area 0.0
    set cells [logic_instances]
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    set channel [open $report w]
    puts $channel "cells [llength $cells]"
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "slvt_share_pct %.2f" [expr {100.0 * [slvt_share]}]]
    puts $channel [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
    puts $channel [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    close $channel
    foreach group {acs_loop} {
        report_checks -path_group $group -format end -group_path_count 5 >> $report
    }
    report_checks -path_delay max -group_path_count 1 -format full >> $report
    report_checks -path_delay max -group_path_count 10 -format end >> $report
    puts "--- $stage"
    set channel [open $report]
    puts [join [lrange [split [read $channel] \n] 0 4] \n]
    close $channel
}

# FENCE
# Repair and placement add cells that join no group. Those standing in the short arm fence join
# it before legalization, or the exclusive fence would push them out of the short arm.
proc join_fence {} {
    set block [ord::get_db_block]
    set group [$block findGroup short_arm]
    if {$group eq "NULL"} {
        stage_error "no short arm fence"
        return
    }
    set boxes [lmap box [[$group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "cells joining the short arm fence: $joined"
}
