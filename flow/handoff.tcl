source [file join [file dirname [info script]] common.tcl]

# One mode and one corner a session, as the views and sign-off are timed.
set mode $::env(FLOW_HANDOFF_MODE)
set corner $::env(FLOW_HANDOFF_CORNER)
set handoff_dir $::env(FLOW_HANDOFF)
set report_dir $handoff_dir/reports
file mkdir $report_dir
set sdc_file [dict get [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] $mode]

# The TT session serves the leakage figure. The kit's TT libraries carry the names of the SS
# ones, and the kit has one set of extraction rules, so TT reads the SS parasitics.
set liberty_tt [lmap lib $liberty_ss { string map {_SS_ _TT_} $lib }]
set spef_file $build_dir/final_[expr {$corner eq "tt" ? "ss" : $corner}].spef

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set liberty_$corner] { read_liberty $lib }
read_db $build_dir/11_final.odb
check_supply_pins
stop_on_errors "input 11_final.odb"

set ::clock_tree_built 1
read_checked_sdc $sdc_file
stop_on_errors "SDC $sdc_file"
source $rc_file
read_spef $spef_file

# Worst slack, total negative slack and failing endpoints of every path group
proc group_table {path_delay} {
    set worst {}
    set tns {}
    set failing {}
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        dict set worst [$end path_group_name] [get_property $end slack]
        dict set tns [$end path_group_name] 0.0
        dict set failing [$end path_group_name] 0
    }
    foreach end [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set group [$end path_group_name]
        dict set tns $group [expr {[dict get $tns $group] + [get_property $end slack]}]
        dict incr failing $group
    }
    set lines [list [format "%-14s %12s %12s %9s" "path group" "WNS (ps)" "TNS (ps)" failing]]
    dict for {group slack} $worst {
        lappend lines [format "%-14s %12.1f %12.1f %9d" $group $slack [dict get $tns $group] [dict get $failing $group]]
    }
    join $lines \n
}

# The external delay of a port path is its budget. It stands in the full report only.
proc port_budget {side port} {
    with_output_to_variable text { report_checks $side $port -path_delay max -format full -digits 1 }
    if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*(?:input|output) external delay} $text -> delay]} {
        return [format %.1f [expr {abs($delay)}]]
    }
    return "-"
}

proc port_line {port} {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [lindex [find_timing_paths $side $port -path_delay max] 0]
    set hold [lindex [find_timing_paths $side $port -path_delay min] 0]
    if {$setup eq "" && $hold eq ""} {
        return [format "%-18s %-6s not timed in this mode" $name $direction]
    }
    set timed [expr {$setup ne "" ? $setup : $hold}]
    set clock [get_property $timed [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    set register [get_property $timed [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    format "%-18s %-6s %-9s %11s %11s %11s  %s" $name $direction \
        [expr {$clock eq "" ? "-" : [get_name $clock]}] [expr {$clock eq "" ? "-" : [port_budget $side $port]}] \
        [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
        [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}] [get_full_name $register]
}

# SUMMARY
set summary_file $report_dir/${mode}_${corner}_summary.rpt
set channel [open $summary_file.part w]
puts $channel "mode $mode, corner [string toupper $corner], constraints $sdc_file, parasitics [file tail $spef_file]\n"
puts $channel "SETUP\n[group_table max]\n"
puts $channel "HOLD\n[group_table min]\n"
foreach clock $clock_ports {
    puts $channel [format "mean arrival of %s at its registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $channel
report_clock_latency -digits 1 >> $summary_file.part
report_clock_skew -digits 1 >> $summary_file.part
report_clock_skew -hold -digits 1 >> $summary_file.part
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary_file.part
set channel [open $summary_file.part a]
puts $channel "\nPOWER\nLeakage is a figure of the layout. Internal and switching power assume the default activity."
close $channel
report_power -digits 4 >> $summary_file.part

# WORST PATHS
set paths_file $report_dir/${mode}_${corner}_paths.rpt
file delete $paths_file
set groups [lmap end [find_timing_paths -path_delay min_max -group_path_count 1] { $end path_group_name }]
foreach group {clk ring_clk acs_loop} {
    if {$group ni $groups} {
        set channel [open $paths_file a]
        puts $channel "path group $group: not in this mode\n"
        close $channel
        continue
    }
    foreach path_delay {max min} {
        report_checks -path_delay $path_delay -path_group $group -group_path_count 20 -format end -digits 1 >> $paths_file
        report_checks -path_delay $path_delay -path_group $group -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $paths_file
    }
}

# PORTS
# One line a port with its budget and its setup and hold slack, then the worst path of each
# port group in full.
set ports_file $report_dir/${mode}_${corner}_ports.rpt
set channel [open $ports_file w]
puts $channel [format "%-18s %-6s %-9s %11s %11s %11s  %s" port dir clock "budget (ps)" "setup (ps)" "hold (ps)" register]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] { dict set ports [get_full_name $port] $port }
set port_groups {}
foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name in $clock_ports} continue
    puts $channel [port_line [dict get $ports $name]]
    dict lappend port_groups [regsub {_.*} $name {}] [dict get $ports $name]
}
close $channel
dict for {prefix ports} $port_groups {
    foreach path_delay {max min} {
        foreach side {-from -to} direction {input output} {
            set chosen [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
            if {![llength $chosen]} continue
            report_checks $side $chosen -path_delay $path_delay -format full_clock -digits 1 >> $ports_file
        }
    }
}

# PINS AND MACROS
# Signal pins by edge, and the macros with their orientation. The supply pins are in the abstract.
if {$corner eq "ss" && $mode eq "func"} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [lmap value [notch_box] { micron $value }] notch_x0 notch_y0 notch_x1 notch_y1
    set channel [open $report_dir/pins.rpt w]
    puts $channel [format "%-18s %-7s %-5s %-14s %9s %9s %9s %9s" port dir layer edge x0 y0 x1 y1]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [box_um $box] x0 y0 x1 y1
                set edge inside
                foreach {name at} [list west [expr {abs($x0 - $die_x0)}] south [expr {abs($y0 - $die_y0)}] \
                        east [expr {abs($x1 - $die_x1)}] north [expr {abs($y1 - $die_y1)}] \
                        notch_west [expr {abs($x1 - $notch_x0)}] notch_south [expr {abs($y1 - $notch_y0)}]] {
                    if {$at < 0.001} {
                        set edge $name
                        break
                    }
                }
                puts $channel [format "%-18s %-7s %-5s %-14s %9.3f %9.3f %9.3f %9.3f" [$bterm getName] \
                    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $edge $x0 $y0 $x1 $y1]
            }
        }
    }
    close $channel
    set channel [open $report_dir/macros.rpt w]
    puts $channel [format "%-34s %-18s %9s %9s %s" instance master x y orientation]
    foreach inst [block_macros] {
        lassign [$inst getLocation] x y
        puts $channel [format "%-34s %-18s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [micron $x] [micron $y] [$inst getOrient]]
    }
    close $channel
}

# CONSTRAINTS AND PHYSICAL NETLIST
if {$corner eq "ss"} {
    write_sdc $handoff_dir/pdcch_top_$mode.sdc
}
if {$corner eq "ss" && $mode eq "func"} {
    write_verilog -include_pwr_gnd $handoff_dir/pdcch_top_physical.v
}

# The summary is written last, so that make sees the session as done only once all is written.
file rename -force $summary_file.part $summary_file
