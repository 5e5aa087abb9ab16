# PIN PLAN
# Every pin keeps the name, edge, layer and order that it has in the abstract named by
# pin_plan_lef. Its place along the edge scales with the outline and is rounded to the nearest
# track, which keeps the order, and the perpendicular coordinate stays on the new edge. In an
# outline of the plan's own size every pin lands where the plan has it. A floorplan stage
# sources this file after its macros and supply nets are placed.
set plan_file $pin_plan_lef
set channel [open $plan_file]
set plan_text [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $plan_text -> plan_width plan_height]} {
    stage_error "no SIZE in the pin plan $plan_file"
}
stop_on_errors "pin plan"
set scale_x [expr {$width / $plan_width}]
set scale_y [expr {$height / $plan_height}]
set plan_arm_x [expr {$plan_width - $notch_width / $scale_x}]
set plan_arm_y [expr {$plan_height - $notch_height / $scale_y}]

proc on_track {value} {
    global pin_track_pitch pin_track_offset
    expr {round(($value - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}
}

proc near {a b} { expr {abs($a - $b) < 0.001} }

set placed_pins 0
foreach {match name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $plan_text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $body -> layer x0 y0 x1 y1]} {
        stage_error "pin $name has no rectangle in the pin plan"
        continue
    }
    if {[llength [get_ports -quiet $name]] != 1} {
        stage_error "pin $name of the pin plan is not a port of $top"
        continue
    }
    set pin_w [expr {$x1 - $x0}]
    set pin_h [expr {$y1 - $y0}]
    set center_x [on_track [expr {($x0 + $x1) / 2.0 * $scale_x}]]
    set center_y [on_track [expr {($y0 + $y1) / 2.0 * $scale_y}]]
    if {[near $y0 0]} {
        set location [list $center_x [expr {$pin_h / 2.0}]]
    } elseif {[near $x0 0]} {
        set location [list [expr {$pin_w / 2.0}] $center_y]
    } elseif {[near $x1 $plan_arm_x] && $y0 >= $plan_arm_y} {
        set location [list [expr {$arm_x - $pin_w / 2.0}] $center_y]
    } elseif {[near $y1 $plan_arm_y] && $x0 >= $plan_arm_x} {
        set location [list $center_x [expr {$arm_y - $pin_h / 2.0}]]
    } elseif {[near $x1 $plan_width]} {
        set location [list [expr {$width - $pin_w / 2.0}] $center_y]
    } elseif {[near $y1 $plan_height]} {
        set location [list $center_x [expr {$height - $pin_h / 2.0}]]
    } else {
        stage_error "pin $name of the pin plan lies on no edge"
        continue
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_w $pin_h]
    incr placed_pins
}
set port_count [llength [get_ports *]]
puts "pins placed from the pin plan: $placed_pins of $port_count ports"
if {$placed_pins != $port_count} { stage_error "the pin plan places $placed_pins of $port_count ports" }
stop_on_errors "pins"
