set design rockwood
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7

# kit views
set flavours {LVT RVT SLVT}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set site asap7sc7p5t

# power intent
set power_intent constraints/rockwood.upf

# synthesis
set synth_corner SS
set clock_period_ps 1250
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set slvt_share_max 0.35

# scan
set scan_flop_map {DFFHQNx1 SDFHx1}
set scan_skip {*/u_stage1 */u_stage2}
set scan_max_length 2000
# synthesis names a flop with a synchronous reset or set this way (with an enable: $_SDFFE_); a chain's last
# flop is one of them whose reset input comes from a reset synchronizer's last stage, since a synchronous
# set can also be a functional clear (release 1.2 base: chain 5 ended on u_row_map1's hit_way[1], whose
# set is the compare strobe, and its scan output stayed unknown after reset)
set scan_tail {*$_SDFF*}
set reset_sources {*_reset/u_sync/u_stage2}
# chains by domain and clock, as numbered on the scan ports
set scan_chains {
    VDD_SW core_clk {0 1 2 3 4 5}
    VDD    core_clk {6}
    VDD    ring_clk {7}
}

# floorplan
# core outline (um), fixed at the first synthesis's 53% utilization; the die goal is the specification's
set core_size {417.42 82.62}
set die_area_max 37000.0
set core_margin 2.16
set aon_west_width 24.0
set aon_band_height 4.32
set east_feed_width 10.8
set macro_halo 1.0
set pin_layers {M4 M5}
set routing_layers {M2 M7}
# pin edge room, for about five hold buffers a macro input
set pin_channel {fakeram7_64x256 7.0 fakeram_256x64 8.0 fakeregfile_128x64 5.0 fakeregfile_64x64 8.0}
set back_gap 2.0
# macros west to east, by instance pattern and the side their pins face
set macro_rows {
    u_analysis/u_recombine/*u_macro     east
    u_analysis/u_uf0/u_row_nodes/u_macro  east
    u_analysis/u_uf0/u_col_nodes/u_macro  west
    u_analysis/u_faults0/*u_macro       east
    u_analysis/u_row_map0/u_ram/u_macro east
    u_analysis/u_col_map0/u_ram/u_macro west
    centre                              {}
    u_analysis/u_col_map1/u_ram/u_macro east
    u_analysis/u_row_map1/u_ram/u_macro west
    u_analysis/u_faults1/*u_macro       west
    u_analysis/u_uf1/u_col_nodes/u_macro  east
    u_analysis/u_uf1/u_row_nodes/u_macro  west
}
set pin_sides {
    fail_*   north centre
    result_* south west
    ring_*   west  {}
    power_*  west  {}
    scan_*   west  {}
    core_*   west  {}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set supply_volts 0.7
set bump_pitch 50.0
set bump_size 16.0
set rail_width 0.018
# M5 strap centres (the offset is the first centre) on the M3 track grid (36 nm): the M2 to M5 via stacks put an M3 pad under each strap every
# 0.54 um, and off the grid each pad took one more M3 track from the router (1,216 of the 1,378 M3 spacing
# markers after the first route's first iteration were against these pads)
set strap_m5 {width 0.12 spacing 0.096 pitch 2.7 offset 0.297}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.5 pitch 5.4 offset 1.0}
set mesh_m8 {width 1.6 spacing 0.4 pitch 4.0}
set mesh_m9 {width 1.6 spacing 0.4 pitch 4.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set activity 0.2
set ir_limit_pct 2.4
set macro_power_mw {fakeram7_64x256 1.5 fakeram_256x64 1.5 fakeregfile_128x64 1.0 fakeregfile_64x64 1.0}

# placement
# spare groups: grid pitch over the analysis domain (x, y), pitch along the band, and the mix a group, by the
# netlist's most used cells; each tie-low cell holds at most spare_tie_loads inputs
set spare_pitch {40.0 40.0}
set spare_band_pitch 60.0
set spare_flavour RVT
set spare_mix {BUFx2 4 INVx1 4 NAND2x1 3 NOR2x1 3 AND2x2 2 AO21x1 2 AOI21x1 2 OAI21x1 2 XOR2x2 1 XNOR2x2 1 TIEHIx1 1 TIELOx1 1 SDFHx1 3}
set spare_tie_loads 12
set place_density 0.62
set repair_passes 10
set place_corner SS

# clock tree and repair: leaf clusters, leaf buffers moved to their flops beyond this distance (um); setup
# margin over the estimate (global route read 47.6 ps better than the extracted wires at the 90th percentile
# of the first pass's worst 300 endpoints); hold margin, in ps
set cts_cluster_size 16
set cts_cluster_diameter 30
set leaf_move_distance 10.0
# longest clock leaf wire from its buffer, um, and the most loads on one signal net in repair
set clock_leaf_max_wire 35
set repair_max_fanout 24
set setup_margin 60
set hold_margin 10
set timing_mode func
