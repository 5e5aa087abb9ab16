source [file join [file dirname [info script]] .. flow corners.tcl]

# The release database is read as it stands. Every cell in it keeps its place and master. The
# wires of the nets that the new cells join are routed again, and the router may also move a few
# wires next to them while it repairs spacing: the report lists every net whose wire changed.
set start_odb $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
load_corner_stage $start_odb
set_thread_count $route_threads
set db [ord::get_db]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set hold_scenes {ss ff shift_ss shift_ff}
set stage_start [clock seconds]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stage_error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { stage_error "no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} { stage_error "$inst/$pin is unconnected" }
    return $net
}

# Each net of the change, by name: an existing net is found, a new one is created.
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# START STATE
# Cells and nets are recorded so that the report can say what the change added and rerouted.
proc logic_masters {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set nets [$net getName] [expr {$wire eq "NULL" ? {} : [$wire getLength]}]
    }
    return $nets
}

proc extract_timing {} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco.spef
    read_spef $build_dir/eco.spef
}

proc summary {file} {
    report_power -scene ss -digits 6 > $file.power.txt
    set channel [open $file w]
    foreach scene {ss ff shift_ss shift_ff} {
        puts $channel [format "setup_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $channel [format "hold_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
    }
    close $channel
}

extract_timing
report_corners eco_before
summary $build_dir/reports/eco_before_summary.txt
set cells_start [logic_masters]
set wires_start [routed_nets]

# NEW REGISTERS
# Names follow synthesis of the changed RTL, so that the equivalence checks pair them. Each
# joins the clock leaf and scan enable net of the neighbour from the same group, and is placed
# next to it.
set flops {
    {u_config_ring.sleep_enable$_SDFFE_PP1P_} {u_config_ring.llr_shift\[4\]$_SDFFE_PP1P_}
        {D sleep_ctrl_next QN sleep_ctrl_enable_n}
    {u_config_sync.transfer\[49\]$_DFFE_PP_} {u_config_sync.transfer\[48\]$_DFFE_PP_}
        {D sleep_ctrl_transfer_next QN sleep_ctrl_transfer_n}
    {u_config_sync.pending\[49\]$_DFFE_PP_} {u_config_sync.pending\[48\]$_DFFE_PP_}
        {D sleep_ctrl_pending_next QN sleep_ctrl_pending_n}
    {u_config_sync.active\[49\]$_SDFFE_PP0P_} {u_config_sync.active\[48\]$_SDFFE_PP0P_}
        {D sleep_ctrl_active_next QN sleep_ctrl_active_n}
}

# NETS OF THE CHANGE
# Existing nets are taken from the release netlist by their function:
#   address bits: a3 _013894_, ~a2 _012069_, a1 _013892_, a0 _013891_, ~(a6 | a5 | a4) _015038_
#   frame state: ~take_byte _015051_, byte_count[0] _013889_, ~byte_count[1] _011678_,
#     ~addressed _012185_, write_frame _013900_, execute_write _029114_
#   ring reset: asserted _015779_, released _015780_, ~ring_in_data[0] _013543_
#   transfer load and hold net1469 net1471, pending hold and copy net2375 net1535,
#   active load and hold _029428_ net1534
#   next state of ring_out_data[0] _045157_, of sleep_req _045861_
set ring_out_bit {u_config_ring.ring_out_data\[0\]$_SDFFE_PP0P_}
set sleep_flop {u_verdict.sleep_req$_SDFFE_PP0P_}
set cells [list \
    sleep_ctrl_address_cell AND5x1_ASAP7_75t_L {A _013894_ B _012069_ C _013892_ D _013891_ E _015038_ Y sleep_ctrl_address_0b} \
    sleep_ctrl_write_cell AND3x1_ASAP7_75t_L {A sleep_ctrl_address_0b B _029114_ C _015780_ Y sleep_ctrl_write} \
    sleep_ctrl_hold_cell NOR2x1_ASAP7_75t_L {A _015779_ B sleep_ctrl_write Y sleep_ctrl_keep} \
    sleep_ctrl_next_cell AOI22x1_ASAP7_75t_L {A1 _013543_ A2 sleep_ctrl_write B1 sleep_ctrl_keep B2 sleep_ctrl_enable_n Y sleep_ctrl_next} \
    sleep_ctrl_value_cell INVx1_ASAP7_75t_L {A sleep_ctrl_enable_n Y sleep_ctrl_enable} \
    sleep_ctrl_read_n_cell OR5x1_ASAP7_75t_L {A _015051_ B _013889_ C _011678_ D _012185_ E _013900_ Y sleep_ctrl_read_n} \
    sleep_ctrl_read_cell INVx1_ASAP7_75t_L {A sleep_ctrl_read_n Y sleep_ctrl_read} \
    sleep_ctrl_read_bit_cell AND4x1_ASAP7_75t_L {A sleep_ctrl_read B sleep_ctrl_address_0b C sleep_ctrl_enable D _015780_ Y sleep_ctrl_read_bit} \
    sleep_ctrl_out_cell OR2x2_ASAP7_75t_L {A _045157_ B sleep_ctrl_read_bit Y sleep_ctrl_ring_out_next} \
    sleep_ctrl_transfer_value_cell INVx1_ASAP7_75t_L {A sleep_ctrl_transfer_n Y sleep_ctrl_transfer} \
    sleep_ctrl_transfer_next_cell AO22x1_ASAP7_75t_L {A1 net1469 A2 sleep_ctrl_enable B1 sleep_ctrl_transfer B2 net1471 Y sleep_ctrl_transfer_next} \
    sleep_ctrl_pending_value_cell INVx1_ASAP7_75t_L {A sleep_ctrl_pending_n Y sleep_ctrl_pending} \
    sleep_ctrl_pending_next_cell AO22x1_ASAP7_75t_L {A1 net2375 A2 sleep_ctrl_pending B1 sleep_ctrl_transfer B2 net1535 Y sleep_ctrl_pending_next} \
    sleep_ctrl_active_value_cell INVx1_ASAP7_75t_L {A sleep_ctrl_active_n Y sleep_ctrl_active} \
    sleep_ctrl_active_next_cell AO22x1_ASAP7_75t_L {A1 _029428_ A2 sleep_ctrl_pending B1 sleep_ctrl_active B2 net1534 Y sleep_ctrl_active_next} \
    sleep_ctrl_req_value_cell INVx1_ASAP7_75t_L {A _012331_ Y sleep_ctrl_req} \
    sleep_ctrl_req_next_cell OA21x2_ASAP7_75t_L {A1 sleep_ctrl_active A2 sleep_ctrl_req B _045861_ Y sleep_ctrl_req_next} \
]

# Where each new cell is placed first: beside the cell it feeds or the register it serves
set near [dict create \
    sleep_ctrl_address_cell $ring_out_bit sleep_ctrl_write_cell {u_config_ring.llr_shift\[4\]$_SDFFE_PP1P_} \
    sleep_ctrl_hold_cell {u_config_ring.llr_shift\[4\]$_SDFFE_PP1P_} sleep_ctrl_next_cell {u_config_ring.llr_shift\[4\]$_SDFFE_PP1P_} \
    sleep_ctrl_value_cell {u_config_ring.llr_shift\[4\]$_SDFFE_PP1P_} sleep_ctrl_read_n_cell $ring_out_bit sleep_ctrl_read_cell $ring_out_bit \
    sleep_ctrl_read_bit_cell $ring_out_bit sleep_ctrl_out_cell $ring_out_bit \
    sleep_ctrl_transfer_value_cell {u_config_sync.transfer\[48\]$_DFFE_PP_} sleep_ctrl_transfer_next_cell {u_config_sync.transfer\[48\]$_DFFE_PP_} \
    sleep_ctrl_pending_value_cell {u_config_sync.pending\[48\]$_DFFE_PP_} sleep_ctrl_pending_next_cell {u_config_sync.pending\[48\]$_DFFE_PP_} \
    sleep_ctrl_active_value_cell {u_config_sync.active\[48\]$_SDFFE_PP0P_} sleep_ctrl_active_next_cell {u_config_sync.active\[48\]$_SDFFE_PP0P_} \
    sleep_ctrl_req_value_cell $sleep_flop sleep_ctrl_req_next_cell $sleep_flop]

foreach {name cell pins} $cells {
    foreach {pin net} $pins {
        if {[string match sleep_ctrl_* $net]} continue
        find_net $net
    }
}
stop_on_errors "nets of the change"

# EDIT
# Fillers come out so that the new cells find free sites, and the router is told of the edits.
remove_fillers
global_route -start_incremental

set new_insts {}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
foreach {name neighbour pins} $flops {
    set reference [find_inst $neighbour]
    set inst [odb::dbInst_create $block $flop_master $name]
    foreach pin {CLK SE} { [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet] }
    foreach {pin net} $pins { [$inst findITerm $pin] connect [eco_net $net] }
    dict set near $name $neighbour
    lappend new_insts $inst
}

foreach {name master pins} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect [eco_net $net] }
    lappend new_insts $inst
}

# The changed next states of two existing registers
foreach {flop net} [list $ring_out_bit sleep_ctrl_ring_out_next $sleep_flop sleep_ctrl_req_next] {
    set d [[find_inst $flop] findITerm D]
    $d disconnect
    $d connect [eco_net $net]
}
global_connect

# The crossing constraints are built from the register lists, so they are read again to take
# in the new registers.
constrain_modes

# SCAN
# The ring pair goes after transfer[48] in the ring chain and the clk pair after pending[48].
# Two inverting flops keep the polarity of every flop behind them, so the end cells stay.
proc chain_insert {after first second} {
    set previous [[find_inst $after] findITerm QN]
    set net [$previous getNet]
    set next {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} {
        stage_error "$after feeds [llength $next] scan inputs"
        return
    }
    set next [lindex $next 0]
    $next disconnect
    [[find_inst $first] findITerm SI] connect $net
    [[find_inst $second] findITerm SI] connect [[[find_inst $first] findITerm QN] getNet]
    $next connect [[[find_inst $second] findITerm QN] getNet]
}
chain_insert {u_config_sync.transfer\[48\]$_DFFE_PP_} {u_config_sync.transfer\[49\]$_DFFE_PP_} \
    {u_config_ring.sleep_enable$_SDFFE_PP1P_}
chain_insert {u_config_sync.pending\[48\]$_DFFE_PP_} {u_config_sync.pending\[49\]$_DFFE_PP_} \
    {u_config_sync.active\[49\]$_SDFFE_PP0P_}
stop_on_errors "edits"

# The chain report gains the two pairs behind their predecessors
set channel [open $start_chains]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set inserts [dict create \
    {u_config_sync.transfer\[48\]$_DFFE_PP_} {{u_config_sync.transfer\[49\]$_DFFE_PP_} {u_config_ring.sleep_enable$_SDFFE_PP1P_}} \
    {u_config_sync.pending\[48\]$_DFFE_PP_} {{u_config_sync.pending\[49\]$_DFFE_PP_} {u_config_sync.active\[49\]$_SDFFE_PP0P_}}]
set chains {}
set found 0
foreach line $lines {
    if {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
        continue
    }
    if {![regexp {^\s+\d+ (\S+) \S+$} $line -> name]} {
        stage_error "unread line in $start_chains: $line"
        continue
    }
    set members [lindex $chains end 1]
    lappend members $name
    if {[dict exists $inserts $name]} {
        lappend members {*}[dict get $inserts $name]
        incr found
    }
    lset chains end 1 $members
}
if {$found != 2} { stage_error "the chain report places $found of the 2 predecessors" }
set channel [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
    lassign $chain header members
    regsub {length \d+} $header "length [llength $members]" header
    puts $channel $header
    set position 0
    foreach name $members {
        puts $channel "  $position $name [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
    }
}
close $channel

# PLACEMENT
# New cells start on their neighbour and are legalized with every other cell locked.
foreach inst $new_insts {
    set reference [find_inst [dict get $near [$inst getName]]]
    $inst setLocation {*}[$reference getLocation]
    $inst setPlacementStatus PLACED
}
proc place_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sleep_ctrl_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $::cells_start [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_fence
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new
stop_on_errors "placement"

# ROUTING
# Wires of every net whose pins changed go, and the router completes them.
proc reroute {} {
    global build_dir bottom_layer top_layer route_end_iteration filler_cells cells_start
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cells_start [$inst getName]]} continue
        foreach net [nets_of [list $inst]] { dict set changed [$net getName] $net }
    }
    set destroyed 0
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "nets of new cells: [dict size $changed], wires destroyed: $destroyed"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iteration -verbose 1
    filler_placement $filler_cells
    global_connect
    extract_timing
}
reroute

# HOLD
# Each endpoint under the margin whose setup slack can pay for it gets a delay buffer in front
# of its pin, and another routing round follows. The general repair is not run, because it
# resizes and buffers cells of the release far from the change.
proc hold_short {} {
    global eco_hold_margin hold_scenes
    set short {}
    foreach scene $hold_scenes {
        foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            dict set short [get_full_name $pin] $pin
        }
    }
    return $short
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set short [hold_short]
    puts "hold round $round: [dict size $short] endpoints under $eco_hold_margin ps"
    if {![dict size $short]} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        break
    }
    remove_fillers
    global_route -start_incremental
    dict for {name pin} $short {
        if {[get_property $pin is_port] || [get_property $pin slack_max] < $eco_hold_setup_reserve} continue
        insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer -buffer_name sleep_ctrl_hold_buffer -net_name sleep_ctrl_hold_net
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    place_new
    reroute
}

unset_case_analysis [get_ports {scan_en test_mode}]
set short [hold_short]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[dict size $short]} { stage_error "[dict size $short] endpoints under the hold margin: [dict keys $short]" }
set violations [routing_violations $build_dir/reports/eco_drc.rpt]
if {$violations > 0} { stage_error "$violations routing violations left, see reports/eco_drc.rpt" }
check_placement -verbose -report_file_name $build_dir/reports/eco_placement.rpt
run_hook FLOW_HOOK_ROUTE_DETAIL

# WHAT THE CHANGE ADDED
set cells_end [logic_masters]
set wires_end [routed_nets]
set added {}
set moved 0
set resized 0
dict for {name state} $cells_end {
    if {[string match FILLER* [lindex $state 0]]} continue
    if {![dict exists $cells_start $name]} {
        set inst [$block findInst $name]
        lappend added [format "%-48s %-24s %8.3f %8.3f" $name [lindex $state 0] [micron [lindex $state 1]] [micron [lindex $state 2]]]
        continue
    }
    set before [dict get $cells_start $name]
    if {[lindex $before 0] ne [lindex $state 0]} { incr resized }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} { incr moved }
}
# Nets whose wire changed, marked with the new cells they join
set joined {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_start [$inst getName]]} continue
    foreach net [nets_of [list $inst]] { dict set joined [$net getName] 1 }
}
set rerouted {}
dict for {name length} $wires_end {
    if {![dict exists $wires_start $name] || [dict get $wires_start $name] ne $length} {
        lappend rerouted [format "%-40s %s" $name [expr {[dict exists $joined $name] ? "joins a new cell" : "moved by the router"}]]
    }
}
set channel [open $build_dir/reports/eco_cells.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "cells_moved $moved"
puts $channel "cells_resized $resized"
puts $channel "nets_with_new_wire_length [llength $rerouted]"
puts $channel "run_time_s [expr {[clock seconds] - $stage_start}]"
puts $channel [join $added \n]
puts $channel [join $rerouted \n]
close $channel
puts "ECO: [llength $added] cells added, $moved moved, $resized resized, [llength $rerouted] nets with a new wire length"
if {$moved} { stage_error "$moved existing cells moved" }

report_corners eco
summary $build_dir/reports/eco_summary.txt
report_macro_clocks eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_limits.rpt
set channel [open $build_dir/reports/eco_new_nets.rpt w]
foreach net [get_nets sleep_ctrl_*] {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    puts $channel [format "%-28s %-36s slew %6.1f ps" [get_full_name $net] [get_full_name $driver] \
        [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]]
}
close $channel
report_checks -through [get_pins -of_objects [get_cells sleep_ctrl_*]] -path_delay max -corner ss -format full_clock \
    -fields {capacitance slew} > $build_dir/reports/eco_new_logic_setup.rpt
foreach corner {ss ff} {
    report_checks -through [get_pins -of_objects [get_cells sleep_ctrl_*]] -path_delay min -corner $corner -format full_clock \
        > $build_dir/reports/eco_new_logic_hold_$corner.rpt
}

# HAND-OFF FILES
foreach corner {ss ff} {
    write_spef $build_dir/final_$corner.spef
}
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc -mode func $build_dir/final.sdc
set channel [open $build_dir/final_stream.args w]
puts $channel [join [concat --tech $lyt_file --top $top --empty ^fakeram \
    [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] { list --lef $lef }] \
    [lmap gds $cell_gds { list --cells $gds }]]]
close $channel

finish_stage 12_sleep_ctrl {endpoints macros supply grid}
