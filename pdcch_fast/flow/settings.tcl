# PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]
set lib_dir $platform_dir/lib/NLDM
set liberty_ss [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_2*.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_220123.lib] \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set top pdcch_fast_top
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# The RVT library is read only for the port driver (BUFx2_ASAP7_75t_R) and must never be placed.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set lvt_suffix _ASAP7_75t_L
set slvt_suffix _ASAP7_75t_SL

# FLOORPLAN
# The outline was frozen at the RTL freeze, sized for 52% utilization by the netlist of the
# freeze with H rounded to whole row pairs as in release 1.0. The floorplan stage only reports
# the utilization that a new netlist gives in it.
set die_width 273.780                  ;# bounding box
set die_height 182.520                 ;# 338 row pairs
set notch_width 91.260                 ;# northeast corner, W/3 x H/2
set notch_height 91.260
set utilization 0.52                   ;# at the freeze
set frozen_netlist_area 21662.9        ;# cells and macros at the freeze, um2
set aspect_ratio 1.5                   ;# bounding box W / H
set core_margin 0.54                   ;# two rows, 10 sites
set macro_master fakeram_256x128
set bank_channel 14.04                 ;# 260 sites
set dematch_channel 20.52              ;# LLR store pins to survivor back, 380 sites
set keepout_limit 14.0
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 2.0
set pin_track_pitch 0.048              ;# M4 and M5
set pin_track_offset 0.012
set pin_plan_lef eco/views/pdcch_top.lef   ;# release 1.1's abstract
# A backslash is lost when Tcl reads a list, so the dots of these patterns are bracketed.
set short_arm_cells {u_viterbi_engine[.] ^u_verdict[.] ^u_survivor[.]}
set short_arm_ports {dci_* sleep_req}
set short_arm_density_limit 0.40
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set notch_inset 0.2
set routing_obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_clk_chains 8
set scan_ring_chain 8                  ;# scan_in[8] / scan_out[8]
set scan_band 5.4                      ;# height of one serpentine band
set scan_exempt {DFFASRHQNx1}            ;# reset synchronizers, bypassed by test_mode
set scan_inverter INVx2_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set scan_enable_port scan_en
set clock_ports {clk ring_clk}

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.8                      ;# rails beside macros reach a strap within 11 um
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 21.6
set m8_offset 5.4
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 5.4
set macro_m5_width 0.12
set macro_m5_pitch 5.4
set macro_m5_offset 1.0
set macro_grid_halo 1.0
set macro_via_rows 7                   ;# 0.52 um pads on M6 and M7
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set supply_width_limits {M4 0.48 M6 0.64 M7 0.64}  ;# um across the layer, from the deck

# GLOBAL PLACEMENT
set place_density 0.60

# DETAILED PLACEMENT AND REPAIR
set slvt_limit 0.28
set setup_margin 0
set max_wire_length 200

# CORNERS
# Hold is repaired at SS and FF together. The fakeram views are typical only and serve both.
set liberty_ff [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_FF_nldm_2*.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,SLVT}_FF_nldm_220123.lib] \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
    $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set rcx_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25                    ;# ps, within the port register window
set cts_max_sink_slew 50               ;# ps at SS, under the 60 ps clock pin limit at TT
set cts_cluster_size 20
set cts_cluster_diameter 30            ;# um
set clock_wire_layer M5
set port_buffer BUFx4_ASAP7_75t_L
set hold_margin 8

# GLOBAL ROUTE
set clock_layers M4-M7
set route_adjustment 0.25
set congestion_iterations 100

# DETAILED ROUTE AND FILL
set route_threads $threads              ;# shares the machine with other builds
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $tap_cell $filler_cells]

# ECO
set eco_rounds 2
set eco_hold_margin 10                 ;# ps, the hold margin and 2 ps for sign-off's own extraction
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_setup_reserve 40          ;# ps, about twice that buffer's delay at SS
set eco_hold_passes 4

# FINAL AND VIEWS
set lyt_file $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
