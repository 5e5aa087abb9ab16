source [expr {[info exists ::env(CLOCK_SETTINGS)] ? $::env(CLOCK_SETTINGS) : "flow/settings.tcl"}]

set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set spef_variable CLOCK_SPEF_[string toupper $corner]
set spef_file [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
set port_window_pct $::env(CLOCK_PORT_WINDOW_PCT)
set port_window_ps $::env(CLOCK_PORT_WINDOW_PS)
set skew_limit_pct $::env(CLOCK_SKEW_LIMIT_PCT)
set macro_offset_limit_ps $::env(CLOCK_MACRO_OFFSET_PS)
set tree_fanout_limit $::env(CLOCK_TREE_FANOUT)
set failures 0

proc miss {text} {
    global failures
    puts "  MISS $text"
    incr failures
}

# Database names escape brackets, the timer's do not.
proc timer_name {inst pin} {
    string map {\\ {}} "[$inst getName]/$pin"
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# LIBRARIES AND LAYOUT
set_thread_count 4
switch $corner {
    slow { set liberty $liberty_ss }
    fast { set liberty [lmap lib $liberty_ss { string map {_SS_ _FF_} $lib }] }
    default {
        puts "clock-skew: unknown corner $corner"
        exit 1
    }
}
foreach lib $liberty { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_def $def_file} message]} {
    puts "clock-skew: cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]

# TREE PRESENCE
# Clock nets are followed from each port through buffers, inverters and clock gates. A net that
# still drives more sinks than a leaf cluster can is taken as a clock without a tree.
proc clock_nets {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set nets [list $root]
    set buffers 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {![regexp {^(BUF|INV|ICG|HB)} $name]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
            if {![string match ICG* $name]} { incr buffers }
        }
    }
    list $nets $buffers
}

set no_tree 0
foreach port $clock_ports {
    lassign [clock_nets $port] nets buffers
    set widest 0
    set widest_net ""
    foreach net $nets {
        set sinks [llength [$net getITerms]]
        if {$sinks > $widest} {
            set widest $sinks
            set widest_net [$net getName]
        }
    }
    puts "$port: $buffers clock buffers, [llength $nets] clock nets, widest $widest_net with $widest pins"
    if {$buffers == 0 || $widest > $tree_fanout_limit} {
        puts "clock-skew: $port has no clock tree in $def_file (limit $tree_fanout_limit pins a net)"
        incr no_tree
    }
}
if {$no_tree} {
    puts "FAIL clock-skew ($corner): no clock tree"
    exit 1
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Late rise arrivals at every sink, so that all spreads below compare like with like.
set period [dict create]
set arrival [dict create]
set sink_clock [dict create]
foreach clock $clock_ports {
    dict set period $clock [get_property [get_clocks $clock] period]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        dict set arrival $name [get_property $pin arrival_max_rise]
        dict set sink_clock $name $clock
    }
}

set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins [timer_name $inst clk]
}

# PORT REGISTERS
# The cone of each timed port is followed through combinational cells to the first or last
# registers. Test and reset inputs are held or bounded apart, so they have no budget.
set exempt [concat $clock_ports {rst_n scan_en test_mode}]
proc port_registers {bterm} {
    set block [ord::get_db_block]
    set found {}
    set visited [dict create]
    set nets [list [$bterm getNet]]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm clk] }
                if {$clock_pin ne "NULL"} { lappend found [timer_name $inst [[$clock_pin getMTerm] getName]] }
                continue
            }
            foreach next [$inst getITerms] {
                if {$output ? [$next isInputSignal] : [$next isOutputSignal]} { lappend nets [$next getNet] }
            }
        }
    }
    return $found
}

set port_sinks [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $exempt || [$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [port_registers $bterm] {
        if {[dict exists $sink_clock $pin]} { dict lappend port_sinks [dict get $sink_clock $pin] $pin }
    }
}

# FIGURES AND BOUNDS
puts ""
puts "corner $corner, [expr {$spef_file eq "" ? "placement estimate" : "SPEF $spef_file"}], DEF $def_file"
foreach clock $clock_ports {
    set clock_period [dict get $period $clock]
    set pins [dict keys [dict filter $sink_clock value $clock]]
    set register_pins [lmap pin $pins { if {$pin in $macro_pins} continue; set pin }]
    set values [lmap pin $register_pins { dict get $arrival $pin }]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    set skew_limit [expr {$skew_limit_pct / 100.0 * $clock_period}]
    set register_mean [mean $values]
    puts [format "%s: %d registers, insertion min %.1f ps max %.1f ps mean %.1f ps, skew %.1f ps (limit %.1f)" \
        $clock [llength $values] $earliest $latest $register_mean $skew $skew_limit]
    if {$skew > $skew_limit} { miss [format "%s register skew %.1f ps over %.1f ps" $clock $skew $skew_limit] }

    foreach pin $macro_pins {
        if {![dict exists $sink_clock $pin] || [dict get $sink_clock $pin] ne $clock} continue
        set offset [expr {[dict get $arrival $pin] - $register_mean}]
        puts [format "  macro %s %.1f ps, %+.1f ps from the register mean (limit %.0f)" $pin \
            [dict get $arrival $pin] $offset $macro_offset_limit_ps]
        if {abs($offset) > $macro_offset_limit_ps} { miss [format "%s offset %+.1f ps" $pin $offset] }
    }

    if {![dict exists $port_sinks $clock]} {
        miss "$clock has no register on a port path"
        continue
    }
    set port_pins [lsort -unique [dict get $port_sinks $clock]]
    set port_values [lmap pin $port_pins { dict get $arrival $pin }]
    set port_mean [mean $port_values]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_pins value $port_values {
        if {abs($value - $port_mean) >= abs($worst)} {
            set worst [expr {$value - $port_mean}]
            set worst_pin $pin
        }
    }
    set window [expr {min($port_window_pct / 100.0 * $clock_period, $port_window_ps)}]
    puts [format "  port registers %d, mean %.1f ps, farthest %s %+.1f ps (window %.1f)" \
        [llength $port_pins] $port_mean $worst_pin $worst $window]
    if {abs($worst) > $window} { miss [format "%s port register %s %+.1f ps from the mean" $clock $worst_pin $worst] }
}

puts ""
foreach check {-setup -hold} {
    if {[catch {report_clock_skew $check} message]} { puts "report_clock_skew $check: $message" }
}

if {$failures} {
    puts "FAIL clock-skew ($corner): $failures bounds missed"
    exit 1
}
puts "PASS clock-skew ($corner)"
