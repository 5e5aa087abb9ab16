source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with both loaded the fast view takes the slow clock-to-output
# and hides hold at the next level.
set corner $::env(FLOW_VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set liberty_$corner] { read_liberty $lib }
read_db $build_dir/11_final.odb
check_supply_pins
stop_on_errors "input 11_final.odb"

# The port drivers are the next level's own cells, so the views are written from constraints
# without the driving cell, which would otherwise enter every arc.
read_checked_sdc $views_dir/pdcch_top.sdc
stop_on_errors "SDC $views_dir/pdcch_top.sdc"
source $rc_file
read_spef $build_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -library_name pdcch_top_$corner -cell_name $top $views_dir/pdcch_top_$corner.lib

# ABSTRACT
# The abstract blocks each layer over the whole bounding box. Every such rectangle is split into
# the two that make up the L, so that the next level keeps the notch.
if {$corner eq "ss"} {
    set lef_file $views_dir/pdcch_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    lassign [box_um [[ord::get_db_block] getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [lmap value [notch_box] { micron $value }] notch_x0 notch_y0 notch_x1 notch_y1
    set channel [open $lef_file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set inside_obs 0
    set written {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set inside_obs 1 }
        if {$inside_obs && [regexp {^\s*END\s*$} $line]} { set inside_obs 0 }
        if {$inside_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {[boxes_overlap [list $x0 $y0 $x1 $y1] [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]]} {
                if {abs($x0 - $die_x0) > 0.001 || abs($y0 - $die_y0) > 0.001 || abs($x1 - $die_x1) > 0.001 || abs($y1 - $die_y1) > 0.001} {
                    stage_error "abstract obstruction $x0 $y0 $x1 $y1 reaches into the notch"
                }
                lappend written [format "%sRECT  %s %s %s %s ;" $indent $die_x0 $die_y0 $notch_x0 $die_y1]
                lappend written [format "%sRECT  %s %s %s %s ;" $indent $notch_x0 $die_y0 $die_x1 $notch_y0]
                continue
            }
        }
        lappend written $line
    }
    set channel [open $lef_file w]
    puts $channel [join $written \n]
    close $channel
    stop_on_errors "abstract $lef_file"
}
