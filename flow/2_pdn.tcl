source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/1_floorplan.odb

# CORE GRID
# The rails reach M8 and M9 through M7 straps. Stacks from the rails straight to M9 are refused
# wherever they would pass an M8 strap (PDN-0179), which left every rail under M8 floating.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}

# A stack as tall as the M8 strap leaves 1.6 um M6 pads, which break the deck's limit on M6
# width (M6.W.2), so the stacks from M5 are kept to a few rows of cuts.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $macro_via_rows

pdngen
global_connect

# PAD WIDTHS
# The technology LEF gives no maximum width, so the deck's limits are checked here on every
# strap, fill and via pad of the grid. M5 is left out because the core stacks' M5 pads are those
# of the stock ASAP7 grid, whose M5.W.2 markers sign-off does not judge.
set block [ord::get_db_block]
set wide_shapes {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set shapes [list $sbox]
            } elseif {[$sbox getBlockVia] ne "NULL"} {
                set shapes [[$sbox getBlockVia] getBoxes]
            } else {
                set shapes [[$sbox getTechVia] getBoxes]
            }
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || ![dict exists $supply_width_limits [$layer getName]]} continue
                set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$shape getDY] : [$shape getDX]}]
                if {[micron $across] > [dict get $supply_width_limits [$layer getName]] + 1e-6} {
                    dict set wide_shapes [format "%s %.3f um" [$layer getName] [micron $across]] 1
                }
            }
        }
    }
}
foreach wide [dict keys $wide_shapes] { stage_error "supply shape over the width limit: $wide" }

finish_stage 2_pdn {endpoints macros supply grid}
