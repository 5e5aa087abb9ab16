source [file join [file dirname [info script]] .. pdcch3 flow settings.tcl]

# Only the nets of the change are ordinary nets in the scratch DEF. Every other net is special
# wiring there, so the router treats it as fixed metal and never reroutes it.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set routable 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr routable }
}
puts "routable nets: $routable"

# ROUTING
# New wires go on M2 and M3, with pin access on M1. Routed up to M4, they broke the M4 rule on
# the parallel run of wires on adjacent tracks (M4.S.5) in two places, which the router does not
# know, and the nets are short enough for two layers.
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1
write_def $::env(ECO_ROUTED_DEF)
