# Arete-DM flow settings

# Kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_256x32 fakeram_256x64}
set vt_flavours {L R SL}

set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# Liberty by corner, macros last because the first file sets the units
set liberty_dates {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {slow SS fast FF typical TT} {
    set libs {}
    foreach flavour $vt_flavours {
        set vt ${flavour}VT
        dict for {group date} $liberty_dates {
            set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.$suffix
        }
    }
    foreach master $macro_masters {
        lappend libs $platform_dir/lib/NLDM/$master.lib
    }
    set liberty($corner) $libs
}
set flow_corners {slow fast}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the fractional-drive cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Synthesis
set synth_threads 8
set synth_slvt_share_max 0.35

# Floorplan
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
# Macro corners snap to 2.16 um in y so that the SRAM pins sit on M4 tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16
set core_margin 2.16
# The outline is fixed at RTL freeze. Its derivation is in the implementation plan, Floorplan.
set core_width 193.75
set core_height 271.25
set band_south 15.0
set band_west 7.0
set band_east 4.0
set band_centre 24.0
set tile_columns 3
set tile_rows 4
set macro_halo_x 2.0
set macro_halo_y 2.0
set pin_channel_min 20.0

# Pins
set pin_layers_west {M4 M6}
set pin_layers_east {M4 M6}
set pin_layers_south {M5}
set clock_pin_offset 3.0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7

# Power grid, widths and pitches in um
set grid_rail_width 0.018
set grid_rail_pitch 0.54
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.128 pitch 21.6 offset 2.0}
set grid_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set grid_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114

# Region guides by instance name, as starting places for global placement
set lane_pattern {g_lane\\?\[([0-9]+)\\?\]}
set region_guides {
    south  {u_axil_slave.* u_regs.* u_loader.* u_clock_reset.* u_tx_histogram.* u_rx_counters.*}
    west   {u_tx_gearbox.* u_tx_dispatch.* u_rx_collector.* u_rx_gearbox.*}
    east   {u_tx_collector.* u_rx_dispatch.*}
    centre_west {u_top_fwd.*}
    centre_east {u_top_inv.*}
}
# Regions that hold their cells through placement, as region name and instance patterns
set region_fences {}

# Scan
set scan_chain_count 32
set scan_sync_pattern {*sync*}

# Spares
# A pitch of 0 inserts none, as in A0. Groups stand at the centres of a grid of about this pitch in um.
set spare_pitch 0
set spare_reach 30.0
set spare_prefix spare
# Every spare is LVT because a metal-only fix cannot change a cell's threshold flavour, and LVT is the
# fastest flavour that the Vt mix leaves unrestricted.
set spare_cells {
    INVx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Placement
set guide_passes 6
set guide_fanout_max 32
set place_density 0.62
set place_setup_margin 0.0
# Transition limit for the placement's repairs, in ps, where it differs from the constraints' limit
set place_max_transition ""
set layout_threads 8

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's default estimate.
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_sink_buffer BUFx8_ASAP7_75t_SL
set cts_cluster_size 24
set cts_cluster_diameter 20
set cts_ndr root_only
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_SL
# The SRAM edge leads its address flops by this much, and the buffer is taken to add about 25 ps.
set sram_clock_lead 15
set sram_buffer_delay 25
# The divider runs off the clock pin through a buffer at the corner and one beside it.
set divider_pattern {u_clock_reset.divided*}
set divider_corner_buffer BUFx16f_ASAP7_75t_SL
set divider_local_buffer BUFx4_ASAP7_75t_SL
set divider_cell DFFHQNx2_ASAP7_75t_SL
set axil_mux_cell AO22x2_ASAP7_75t_SL
# The divider's data loads take chains of buffers, at most 24 each, until its paths have this much hold
# slack, in ps.
set divider_data_buffer BUFx2_ASAP7_75t_R
set divider_data_buffers_max 24
set divider_data_hold_aim 5
# Delay buffers before the divider bring the AXI registers' mean to within this many ps of the core mean.
set divider_delay_buffer BUFx2_ASAP7_75t_SL
set divider_delay_buffers_max 6
set axil_offset_stop 8
# The forwarded AXI clock pin gets delay buffers until it meets the AXI registers' mean.
set forward_delay_buffer BUFx2_ASAP7_75t_SL
set forward_offset_max 15
set forward_buffers_max 12

# Balance the gated sub-trees against each other once the tree is built
set clock_balance 0

# Delay the clock of registers that capture failing setup paths after the tree (off here): at most
# skew_capture_paths paths, a skew_capture_buffer taken as skew_capture_delay ps, and a register is
# refused when its onward setup slack or its inputs' hold slack is under that delay plus the margin
set clock_skew_capture 0
set skew_capture_paths 2000
set skew_capture_buffer BUFx2_ASAP7_75t_SL
set skew_capture_delay 15
set skew_capture_margin 5

# Post-tree repair
set cts_setup_margin 5
# B0 adds 5 ps of hold uncertainty, so A0 keeps part of it in hand.
set cts_hold_margin 5
set cts_hold_buffer_percent 12
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# The lower layers keep more capacity in hand, because the cell pins and the followpin rails crowd them.
set route_layer_adjustments {M2 0.45 M3 0.30 M4-M7 0.20}
set route_setup_margin 0
set output_port_buffer BUFx4_ASAP7_75t_SL
set route_hold_margin 4
set route_iterations 64
# Every threshold flavour has its own implant, so each gets its own fillers.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells {TAPCELL* FILLER* DECAP*}

# Targets the floorplan check holds the layout to
set target_utilization_max 0.62
set target_halo_min_x 2.0
set target_halo_min_y 2.0
set target_region_utilization_max 0.80
set target_scan_chain_spread 0.10
# The clock check holds each spare flop to its tile's mean within half the skew limit, which still tells
# a spare flop at the lane registers' gate depth from one a gate level (60 to 75 ps) early.
set target_spare_clock_offset_max 30.0

# Add the settings of the layout tool's own commands
if {[info exists ::env(FLOW_TOOL_SETUP)] && $::env(FLOW_TOOL_SETUP) ne ""} {
    source $::env(FLOW_TOOL_SETUP)
}

# A trial can override any of these from a file of its own
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
