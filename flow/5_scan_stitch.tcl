source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/4_place_global.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each flop's clock is traced back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex $inputs 1]
        } else {
            return {}
        }
    }
    return {}
}

set flops {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $clock_ports} {
        stage_error "scan flop [$inst getName] has no clock from $clock_ports"
        continue
    }
    dict set flops $inst $port
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D cone, within a few gates, starts at a flop of the other clock is the first
# stage of a crossing. Such flops may sit inside a chain but never at its end.
proc crosses_domain {inst flops} {
    set own [dict get $flops $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $flops $source]} {
                if {[dict get $flops $source] ne $own} { return 1 }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return 0
}

set first_stages {}
dict for {inst port} $flops {
    if {[crosses_domain $inst $flops]} { dict set first_stages $inst 1 }
}
puts "crossing first stages: [dict size $first_stages]"

# ORDER
# Flops are ordered in serpentine bands of scan_band height, so consecutive flops are
# neighbours. The clk flops are cut into vertical strips of equal count, one a chain. Each chain
# climbs the west half of its strip and comes back down the east half, so both of its ends lie
# near the south edge, where the scan ports are.
proc serpentine {insts band upward} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(floor([micron $y] / $band))}]
        if {!$upward} { set row [expr {-$row}] }
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }
}

proc by_x {insts} {
    set keyed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
    lmap item [lsort -index 0 -integer $keyed] { lindex $item 1 }
}

proc chain_end_legal {chain first_stages} {
    set last [lindex $chain end]
    if {![dict exists $first_stages $last]} { return $chain }
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stages [lindex $chain $i]]} {
            set swap [lindex $chain $i]
            return [lreplace [lreplace $chain $i $i $last] end end $swap]
        }
    }
    return {}
}

set clk_flops [by_x [lmap {inst port} $flops { if {$port ne "clk"} continue; set inst }]]
set ring_flops [lmap {inst port} $flops { if {$port ne "ring_clk"} continue; set inst }]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_clk_chains}]
    set last [expr {($chain + 1) * $count / $scan_clk_chains - 1}]
    set strip [lrange $clk_flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [serpentine [lrange $strip 0 [expr {$half - 1}]] $scan_band 1]
    set east [serpentine [lrange $strip $half end] $scan_band 0]
    lappend chains $chain clk [concat $west $east]
}
lappend chains $scan_ring_chain ring_clk [serpentine $ring_flops $scan_band 1]

# STITCH
# The netlist ties each scan_out low, through port buffers. Cells left driving nothing once the
# chains take the ports are removed, back to the tie cell.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_error "no port $name"
        return NULL
    }
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block $name] }
    $bterm getNet
}

proc remove_dangling {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { remove_dangling [$driver getInst] }
    }
}

# SDFH has only QN, so every flop inverts the shifted data. A chain of odd length ends in an
# inverter and one of even length in a buffer, so every chain passes data uninverted from
# scan_in to scan_out and no port shares a net with functional loads.
set inverter_master [[ord::get_db] findMaster $scan_inverter]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $build_dir/reports/scan_chains.txt w]
foreach {index clock chain} $chains {
    set chain [chain_end_legal $chain $first_stages]
    if {![llength $chain]} {
        stage_error "chain $index is empty or holds only crossing first stages"
        continue
    }
    set in_net [port_net "scan_in\[$index\]"]
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dangling $driver
        } else {
            stage_error "scan_out\[$index\] also drives [[$iterm getInst] getName]"
        }
    }

    set previous $in_net
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$inst getName]_scan_out"] }
        set previous [$qn getNet]
    }
    set inverted [expr {[llength $chain] % 2}]
    set end_master [expr {$inverted ? $inverter_master : $buffer_master}]
    set end_cell [odb::dbInst_create $block $end_master "scan_out_driver_$index"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $end_cell setLocation $x $y
    $end_cell setPlacementStatus PLACED

    puts $report "chain $index clock $clock scan_in\[$index\] scan_out\[$index\] length [llength $chain] end_inverter $inverted"
    set position 0
    foreach inst $chain {
        puts $report "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
    }
    puts "chain $index ($clock): [llength $chain] flops, end inverter $inverted"
}
close $report

# LEGALIZATION
# The global placement can leave cells across the notch edge and over keep-outs, so the
# stitched design is legalized before it is written for the checks.
global_connect
join_fence
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/5_scan_stitch_placement.rpt
estimate_parasitics -placement
report_stage 5_scan_stitch

finish_stage 5_scan_stitch {endpoints macros supply} 1
