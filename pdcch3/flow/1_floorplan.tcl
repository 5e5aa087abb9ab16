source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_checked_sdc $::env(FLOW_SDC)
stop_on_errors "SDC $::env(FLOW_SDC)"
source $rc_file
set block [ord::get_db_block]

# OUTLINE
# The L is the frozen bounding box less its northeast notch. Its height must be a whole number
# of row pairs and the notch must stand on the site grid, or rows and pins lose their alignment.
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL" && $site_master ne ""} break
}
set row_height [micron [$site_master getHeight]]
set site_width [micron [$site_master getWidth]]
set width $die_width
set height $die_height
set arm_x [expr {$width - $notch_width}]
set arm_y [expr {$height - $notch_height}]
foreach {name value step} [list H $height [expr {2 * $row_height}] "notch height" $notch_height $row_height \
        "notch x" [expr {$arm_x - $core_margin}] $site_width] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        stage_error [format "outline %s of %.3f um is off its %.3f um grid" $name $value $step]
    }
}
stop_on_errors "outline"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "outline W %.3f um H %.3f um, L area %.1f um2" $width $height $l_area]
puts [format "cells %.1f um2, macros %.1f um2, utilization %.2f%% (%.0f%% at the freeze)" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $l_area}] [expr {100.0 * $utilization}]]

set outline [list 0 0 $width 0 $width $arm_y $arm_x $arm_y $arm_x $height 0 $height]
set m $core_margin
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$arm_y - $m}] \
    [expr {$arm_x - $m}] [expr {$arm_y - $m}] [expr {$arm_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $tracks_file
set_routing_layers -signal $signal_layers

# MACROS
# Each macro is found by its instance and must have the master that its role expects.
set roles {pilot_table fakeram_256x128 llr_store fakeram_256x128 survivor fakeram_256x128 survivor_third fakeram_256x64}
set banks {}
set south {}
foreach inst [block_macros] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_symbol_buffer\..*u_bank\D*(\d+)} $name -> index] && $master eq "fakeram_256x128"} {
        dict set banks $index $inst
    } elseif {[regexp {^u_(\w+)\.u_macro$} $name -> role] && [dict exists $roles $role] && $master eq [dict get $roles $role]} {
        dict set south $role $inst
    } else {
        stage_error "macro $name ($master) has no place in the floorplan"
    }
}
stop_on_errors "macros"
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5} || [dict size $south] != [dict size $roles]} {
    puts "ERROR: expected six symbol buffer banks, pilot table, LLR store and both survivors"
    exit 1
}
set bank_master [[dict get $banks 0] getMaster]
set macro_width [micron [$bank_master getWidth]]
set macro_height [micron [$bank_master getHeight]]
set third_width [micron [[[dict get $south survivor_third] getMaster] getWidth]]
if {$height - 2 * $m < 2 * $macro_height} {
    puts [format "ERROR: H of %.3f um leaves no room between the bank row and the south macros" $height]
    exit 1
}

# Banks p and p + 3 hold the same word lane of both symbols and share one channel. The west bank
# of a pair is mirrored so that both pin edges face the channel, and the pairs abut back to back.
set pair_width [expr {2 * $macro_width + $bank_channel}]

# Macros snap to the M4 track pitch so that their pins stay on tracks, down at the north edge
# and up at the south edge to stay inside the rows.
set bank_y [expr {floor(($height - $m - $macro_height) / $pin_track_pitch) * $pin_track_pitch}]
set south_y [expr {ceil($m / $pin_track_pitch) * $pin_track_pitch}]
for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$m + $pair * $pair_width}]
    place_macro -macro_name [[dict get $banks $pair] getName] -location [list $x $bank_y] -orientation MY
    place_macro -macro_name [[dict get $banks [expr {$pair + 3}]] getName] \
        -location [list [expr {$x + $macro_width + $bank_channel}] $bank_y] -orientation R0
}

# The survivor stands at the inside corner with its pins facing the pair in the short arm. The
# third survivor stands back to back with it, its pins facing west into the third unit, and the
# LLR store faces the same rows from their west side. The pilot table stands under the
# back-to-back join of the first two pairs, clear of the channel mouths.
set survivor_x [expr {$arm_x - $macro_width}]
set third_x [expr {$survivor_x - $third_width}]
set llr_x [expr {$third_x - $third_unit_width - $macro_width}]
set pilot_x [expr {$m + $pair_width - $macro_width / 2.0}]
place_macro -macro_name [[dict get $south survivor] getName] -location [list $survivor_x $south_y] -orientation MY
place_macro -macro_name [[dict get $south survivor_third] getName] -location [list $third_x $south_y] -orientation R0
place_macro -macro_name [[dict get $south llr_store] getName] -location [list $llr_x $south_y] -orientation MY
place_macro -macro_name [[dict get $south pilot_table] getName] -location [list $pilot_x $south_y] -orientation MY
if {$llr_x < $pilot_x + $macro_width} {
    stage_error [format "LLR store at %.3f um overlaps the pilot table" $llr_x]
}

# KEEP-OUTS
# Rows in a gap under the limit would get no tap cell, so every such gap between two macros,
# or between a macro and an edge of the rows, is closed by a hard placement blockage. Edges
# are taken as boxes of no width, so one test covers both kinds of gap.
set macro_boxes [lmap inst [block_macros] { box_um [$inst getBBox] }]
set edge_boxes {}
foreach {x0 y0} $core {x1 y1} [concat [lrange $core 2 end] [lrange $core 0 1]] {
    lappend edge_boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
set keepouts {}
foreach low [concat $macro_boxes $edge_boxes] {
    foreach high [concat $macro_boxes $edge_boxes] {
        if {$low eq $high || ($low ni $macro_boxes && $high ni $macro_boxes)} continue
        lassign $low x0 y0 x1 y1
        lassign $high u0 v0 u1 v1
        if {$u0 - $x1 > 0 && $u0 - $x1 < $keepout_limit && $v0 < $y1 && $y0 < $v1} {
            lappend keepouts [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        }
        if {$v0 - $y1 > 0 && $v0 - $y1 < $keepout_limit && $u0 < $x1 && $x0 < $u1} {
            lappend keepouts [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
        }
    }
}
set keepouts [lsort -unique [lmap box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
    set box
}]]
foreach keepout $keepouts {
    puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$keepout]
    create_blockage -region $keepout
}

# NOTCH
# The die polygon already leaves the notch without rows. Routing obstructions on every layer
# also keep wires, vias and straps out of it for tools that read only the bounding box. They
# stand back from the inner edges by notch_inset so that pins on those edges keep their spacing.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set inset [dbu $notch_inset]
foreach layer_name $routing_obstruction_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {$notch_x0 + $inset}] [expr {$notch_y0 + $inset}] $notch_x1 $notch_y1
}

# REGIONS
# Only registers keep their names through synthesis, so a gate joins a region when every
# register, macro or port that its output reaches belongs there.
proc member {inst patterns ports} {
    global membership
    if {[dict exists $membership $inst]} { return [dict get $membership $inst] }
    set master [$inst getMaster]
    set inside 0
    if {[$master isSequential] && ![$master isBlock]} {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} { set inside 1 }
        }
    } elseif {![$master isBlock]} {
        dict set membership $inst 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set inside 1
            foreach bterm [[$iterm getNet] getBTerms] {
                if {![string_match_any $ports [$bterm getName]]} { set inside 0 }
            }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                if {![member [$load getInst] $patterns $ports]} { set inside 0 }
            }
            if {!$inside} break
        }
    }
    dict set membership $inst $inside
    return $inside
}

proc string_match_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc make_region {name type box patterns ports} {
    global membership
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    lassign $box x0 y0 x1 y1
    set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    set membership {}
    set count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [member $inst $patterns $ports]} {
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    puts [format "region %s: %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $name $count $cell_area $region_area \
        [expr {100.0 * $cell_area / $region_area}]]
    if {$count == 0} { stage_error "no cell matches the patterns of region $name" }
}

# The engines, the survivor's read register and the verdict fill the short arm alone, so their
# fence is exclusive and is made first.
make_region short_arm EXCLUSIVE [list $arm_x $m [expr {$width - $m}] [expr {$arm_y - $m}]] \
    $short_arm_cells $short_arm_ports

# The third engine, its de-rate-matcher and its survivor's read register fill the rows between
# the LLR store and the third survivor.
make_region third_unit EXCLUSIVE [list [expr {$llr_x + $macro_width}] $m $third_x [expr {$south_y + $macro_height}]] \
    $third_unit_cells {}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set stray_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout]} {
            odb::dbInst_destroy $inst
            incr stray_taps
            break
        }
    }
}
puts "taps removed from keep-outs: $stray_taps"

# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# PINS
# A build that keeps an earlier release's pin plan names its abstract in pin_plan_lef.
if {[info exists pin_plan_lef]} {
    source [file join [file dirname [info script]] pin_plan.tcl]
} else {
    # Pins keep clear of macros that touch an edge, since the macros block M1 to M4 there.
    set die_edge_pins {}
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set margin $pin_edge_margin
        set low_x [expr {max(0.0, $x0 - $margin)}]
        set high_x [expr {min($width, $x1 + $margin)}]
        if {$y0 < $keepout_limit} { lappend die_edge_pins -exclude [format "bottom:%.3f-%.3f" $low_x $high_x] }
        if {$x0 < $keepout_limit} { lappend die_edge_pins -exclude [format "left:%.3f-%.3f" [expr {$y0 - $margin}] $height] }
        if {$y1 > $height - $keepout_limit} { lappend die_edge_pins -exclude [format "top:%.3f-%.3f" $low_x $high_x] }
    }
    set_io_pin_constraint -pin_names [get_ports {fft_*}] \
        -region [format "left:%.3f-%.3f" $pin_edge_margin [expr {$bank_y - $pin_edge_margin}]]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
        -region [format "bottom:%.3f-%.3f" [expr {$arm_x + 0.5}] [expr {$arm_x + $corner_span}]]
    set_io_pin_constraint -pin_names [get_ports {dci_*}] \
        -region [format "bottom:%.3f-%.3f" [expr {$arm_x + $corner_span + 0.5}] [expr {$width - $pin_edge_margin}]]
    set_io_pin_constraint -pin_names [get_ports {ring_* scan_* test_*}] \
        -region [format "bottom:%.3f-%.3f" $pin_edge_margin [expr {$width / 2.0}]]

    # Subframe and sleep pins sit on the inner edges of the L, which face the notch.
    set sf_ports [lsort [lmap port [get_ports {sf_*}] { get_name $port }]]
    set step [expr {($height - $arm_y - 2 * $pin_edge_margin) / ([llength $sf_ports] + 1)}]
    set y [expr {$height - $pin_edge_margin}]
    foreach port $sf_ports {
        set y [expr {$y - $step}]
        set track [expr {round($y / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
        place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [expr {$arm_x - 0.1}] $track] -pin_size {0.2 0.024}
    }
    set x [expr {round(($arm_x + $width) / 2.0 / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
    place_pin -pin_name sleep_req -layer $pin_layer_vertical -location [list $x [expr {$arm_y - 0.1}]] -pin_size {0.024 0.2}

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$die_edge_pins
}

# REPORT
report_design_area
set channel [open $build_dir/reports/outline.txt w]
puts $channel [format "width_um %.3f\nheight_um %.3f\nl_area_um2 %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f" \
    $width $height $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $channel

finish_stage 1_floorplan
