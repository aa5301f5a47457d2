# Top settings

# Floorplan
# The die follows the slice outline: the spine on the west, then two rows of two slices,
# all in the slice's own orientation with the pin edge west. The spine alone holds the top's
# logic, and its utilization is set on the synthesized area, leaving room for the scan flops,
# the scan enable tree and repair.
set site asap7sc7p5t
set core_margin 1.08
set slice_master acm_slice
set slice_channel_x 8.64
set slice_channel_y 8.64
set spine_gap 2.16
set spine_utilization 0.5

# Slice places
# Slice s stands in row s / 2 (0 north) and column s % 2 (0 next to the spine), as the
# egress streams 0 and 1 leave the north half of the west edge.
set slice_pattern {u_slice([0-9]+)}

# Spine SRAMs
# The job tables stand one above the other at the east side of the spine, their pins
# facing west. The directories stand in a column west of them, mirrored so that their pins
# face the same channel.
set job_master fakeram_256x64
set job_pattern {u_job_table_([ab])}
set directory_master fakeram_32x46
set directory_pattern {g_directory\[([0-9]+)\]}
set spine_channel 5.4
set sram_gap 1.08
set sram_halo {0.432 1.08}

# Pins
# Switch traffic enters and leaves the west edge, egress streams next to their slices and
# ingress in the middle beside the lookup. The ring, TAP and test pins stand on the north
# edge over the spine.
set west_layer M4
set north_layer M5
set pin_group_gap 8
set corner_clearance 2.16

# Name one stream's bits of each bus
proc stream_groups {kind stream} {
    set bit "$stream:$stream"
    if {$kind eq "egress"} {
        return [list egress$stream [list egr_valid\[$bit\] egr_ready\[$bit\] \
            egr_parent\[[expr {5 * $stream}]:[expr {5 * $stream + 4}]\] \
            egr_job\[[expr {8 * $stream}]:[expr {8 * $stream + 7}]\] \
            egr_chunk\[[expr {16 * $stream}]:[expr {16 * $stream + 15}]\] \
            egr_beat\[[expr {4 * $stream}]:[expr {4 * $stream + 3}]\] \
            egr_partial\[$bit\] \
            egr_data\[[expr {128 * $stream}]:[expr {128 * $stream + 127}]\]]]
    }
    return [list ingress$stream [list ing_valid\[$bit\] ing_ready\[$bit\] \
        ing_job\[[expr {8 * $stream}]:[expr {8 * $stream + 7}]\] \
        ing_chunk\[[expr {16 * $stream}]:[expr {16 * $stream + 15}]\] \
        ing_src\[[expr {5 * $stream}]:[expr {5 * $stream + 4}]\] \
        ing_beat\[[expr {4 * $stream}]:[expr {4 * $stream + 3}]\] \
        ing_data\[[expr {128 * $stream}]:[expr {128 * $stream + 127}]\]]]
}
set west_groups [concat \
    [stream_groups egress 0] [stream_groups egress 1] \
    [stream_groups ingress 0] [stream_groups ingress 1] \
    [list credits {crd_valid crd_ready crd_port*}] \
    [list core {clk rst_n}] \
    [list prune {port_down*}] \
    [stream_groups ingress 2] [stream_groups ingress 3] \
    [stream_groups egress 2] [stream_groups egress 3]]
set north_groups {
    tap {tck trst_n tms tdi tdo}
    test {scan_en test_mode scan_in* scan_out*}
    ring {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_ready ring_out_data*}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Bumps at a 50 um pitch, VDD and VSS alternating, land on M9. M9 and M8 straps spread the
# current, and M7 straps join them to the slices' M6 straps and the spine's own grid.
set rail_width 0.018
set m5_width 0.312
set m5_pitch 3.456
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set sram_m5_width 0.312
set sram_m5_pitch 3.456
set slice_grid_halo {0.432 0.54 0.432 0.54}
set bump_pitch 50.0
set bump_pad 16.0
set bump_points 3

# M8 and M9 resistance
# The platform gives these layers none, which stops the grid analysis, so they take the
# extraction rules' figures.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Spare cells
# The spine holds every group: a grid of 20 um by 28 um, and one group beside each unit that
# an MBIST, TAP or register change reaches first. Groups keep out of the channels between the
# lookup's SRAMs and stay 8 um clear of the slices, where the buses to them leave the spine.
# With groups in those channels, global routing overflowed over the job tables.
set spare_prefix spare
set spare_pitch {20 28}
set spare_region {0 0 40 349.38}
set spare_units {u_tap u_mbist_control u_registers u_station u_lookup}
set spare_macro_halo {4.32 2.7}
set spare_group {
    dff   SDFHx1_ASAP7_75t_R  4
    nor   NOR2x1_ASAP7_75t_R  4
    or    OR2x2_ASAP7_75t_R   3
    and   AND2x2_ASAP7_75t_R  2
    nand  NAND2x1_ASAP7_75t_R 2
    ao21_ AO21x1_ASAP7_75t_R  2
    ao22_ AO22x1_ASAP7_75t_R  1
    oa21_ OA21x2_ASAP7_75t_R  2
    oa22_ OA22x2_ASAP7_75t_R  1
    inv   INVx1_ASAP7_75t_R   2
    xor   XOR2x2_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   2
    tielo TIELOx1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_row_width 4.6
set spare_group_height 1.62
set spare_search_step 0.54
# Every place in the standard-cell area lies within this distance of a group.
set spare_reach 30

# Placement
set routing_layers M2-M7
set partition_masters [list $slice_master]
set place_density 0.6
# Layout stages hold slews to 280 ps, 87.5% of the cells' 320 ps limit, for what detailed
# routing adds to the global routes' estimate: up to 9% on the top's repaired nets (run r34).
set layout_max_slew 280
# The outputs' port buffer: the default
set output_port_buffer ""
# Output port buffers stay where timing-driven placement puts them.
set output_buffers_at_pins 0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Clock tree
# The SRAMs leave the tree builder's sinks and are hung on the register tree afterwards, about
# 30 ps before the spine's flops. The slices' clk and ring_clk pins stay on the trees, and the
# builder reaches each of them earlier than the top's registers by the mean latency of the
# slice's flops, which the slice's own clock report gives.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
# The builder spends skew on data paths up to its bound: at 40 the 1 GHz top came out at
# 376.7 ps with 47.0 ps of skew, at 20 at 348.3 ps with 30.9 ps (run r34).
set clock_skew 20
# Clock wires are routed on M4 to M7, near the M5 figure that the tree is built with. Left on
# M2 and M3, as the router chose, they made the spine's tree 50 to 60 ps later than built.
set clock_routing_layers M4-M7
# The trunks take no wider rule. At the slices' pins the doubled spacing of the trunks left
# shorts on M5 and M6 that detailed routing could not clear.
set clock_ndr none
set macro_clock_pins {clk ring_clk}
set sram_clock_advance 30
# The spine's tree comes out later once routed than the builder's estimate, by more than the
# trunks to the slice pins do: 24 ps for clk and 4 ps for ring_clk in run r29. The slice pins
# are asked that much later, so that the slices' flops meet the spine's in the routed top.
set block_clock_allowance {clk 24 ring_clk 4}
set macro_clock_candidates 16
# The chains are stitched again once the tree is built, each clock leaf's flops together. Of the
# next scan_restitch_window leaves on a serpentine of 10 um strips, the cheapest is taken, and a
# leaf clocked later than the last one costs 10 um of wire and 20 um for each ps more. Arrivals
# are read at FF, where hold repair binds. Stitched by place alone, the chains crossed between
# leaves 4,513 times, and every hold buffer on a shift sat on such a crossing. A window of 3
# left 107 hold buffers on the top's own paths and 54,048 cells, one of 6 left 121 and 54,709,
# with setup at SS within 2 ps (run r39).
set scan_restitch 1
set scan_restitch_corner FF
set scan_restitch_pitch 10.0
set scan_restitch_window 3
set scan_restitch_rise_step 10.0
set scan_restitch_rise_cost 20.0
# A new link longer than this gets a buffer for each such length, so that no flop drives it alone.
set scan_restitch_reach 40.0
set scan_restitch_buffer BUFx2_ASAP7_75t_R
# Setup repair aims 50 ps above zero after the tree: global routing takes 30 to 70 ps off the
# spine's worst paths, which repair on the global routes could not win back from 20. Repair on
# the global routes aims half as far.
set setup_margin 50
set route_setup_margin 25
# Hold repair aims 5 ps above zero. With a skew bound of 40 ps that left +3.4 ps at sign-off on
# ring_in_data into the stations; with the bound at 20 ps it leaves +9.0 ps in the flow. A margin
# of 8 ps put two hold buffers on egr_ready and ing_valid behind their input buffers, which
# left +9.3 ps of setup at sign-off, and 360 buffers on the top's own paths (run r34).
set hold_margin 5
# After extraction, each endpoint under 6 ps of hold gets up to three BUFx2 before its pin, and
# keeps at least the release's +20 ps of setup. The 6 ps are 1 ps over the goal of +5 ps, for the
# 0.5 ps by which sign-off read below the flow in run r34i. Run r35c put two buffers there.
set eco_hold_margin 6
set eco_setup_margin 20
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_buffers 3
# After extraction, the driver of each pin over the layout's slew limit is sized up (run r40).
set eco_slew_repair 1

# Routing
# Signals stay on M2 to M7, as M8 and M9 carry the grid. Buses to the far slices cross the
# near slices on M6 through the corridors that the slice's abstract leaves open.
set route_threads 8
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
