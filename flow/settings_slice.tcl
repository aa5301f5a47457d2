# Slice settings

# Floorplan
# The outline follows the synthesized area until the RTL is frozen, and then stands as
# outline_frozen {width height} in microns.
set outline_utilization 0.54
set outline_aspect 1.5
# Frozen with the RTL, at 54% of the synthesized cells and SRAMs.
set outline_frozen {113.184 169.02}
set core_margin 1.08
set site asap7sc7p5t

# Partial-sum banks
# Bank 0 is the north row and bank 1 the south row, way 0 the west column. Every SRAM has its
# pins on the west edge, so each column keeps a channel on its west side for the pin wiring
# and the hold buffers of the macro inputs.
set sram_master fakeram_256x64
set sram_banks 2
set sram_ways 4
set sram_bank_pattern {g_bank\[([0-9]+)\]}
set sram_way_pattern {g_macro\[([0-9]+)\]}
set sram_channel 4.32
set sram_halo {0.432 1.08}
set sram_orientation {R0 MX}

# M6 corridors
# The top's buses to the far slice cross this slice on M6. Two corridors of a sixth of the
# height each, with a band of M6 supply straps between them, keep the M5 straps that feed the
# middle of the slice under 30 um long.
set corridor_share [expr {1.0 / 3}]
set corridor_count 2
set corridor_band 5.4
set corridor_layer M6

# Pins
# Groups run north to south along the west edge, in the order of the spine's units.
set pin_layer M4
set pin_edge west
set pin_group_gap 4
set pin_groups {
    ring {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_ready ring_out_data*}
    test {scan_en test_mode scan_in* scan_out* bist_start bist_done bist_fail}
    free {free_valid free_ready free_ctx* free_gen* free_job* free_chunk*}
    prune {tmo_valid tmo_ctx* tmo_gen* port_down*}
    core {clk rst_n}
    accumulate {acc_valid acc_ready acc_ctx* acc_gen* acc_src* acc_beat* acc_job* acc_chunk* acc_parent* acc_partial acc_live* acc_data*}
    egress {egr_valid egr_ready egr_parent* egr_job* egr_chunk* egr_beat* egr_partial egr_data*}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.312
set m5_pitch 3.456
set m6_width 0.288
set m6_pitch 2.7
set sram_m5_width 0.312
set sram_m5_pitch 3.456

# Spare cells
# One group of 28 cells on each point of a 28 um grid where it fits, moved by at most half a
# pitch. The SRAMs keep their pin channels free: groups stay a channel's width from them.
set spare_prefix spare
set spare_pitch 28
set spare_region {}
set spare_units {}
set spare_macro_halo {4.32 1.08}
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
set routing_layers M2-M6
set partition_masters {}
set place_density 0.62
# Layout stages hold slews to 280 ps, 87.5% of the cells' 320 ps limit, for what detailed
# routing adds to the global routes' estimate: up to 9% on the top's repaired nets (run r34).
set layout_max_slew 280
# The outputs' port buffer: a BUFx3 some 78 um from its pin drove egr_data at 370 ps in the
# slice and 330 ps into the top's egress registers (run r34).
set output_port_buffer BUFx6f_ASAP7_75t_L
# Output port buffers go to their pins after timing-driven placement (run r34).
set output_buffers_at_pins 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Clock tree
# SLVT buffers and clock gates, the only SLVT cells, bring the insertion delay to about 185 ps
# at SS (222 ps with LVT buffers and the RVT gates of synthesis), which also shrinks the
# derated spread between registers that hold repair pays for. The SRAMs leave the tree
# builder's sinks and are hung on the register tree afterwards, each about 30 ps before the
# flops around it, since every SRAM input needs 50 ps of hold.
set clock_root_buffer BUFx12_ASAP7_75t_SL
# At 1 GHz the tree of BUFx4 to BUFx12 stood five stages of 30 to 40 ps deep, 200.2 ps in the
# clock report (run r34b). With BUFx16f and BUFx24 as well, the stronger stages bring it to
# 186.2 ps with 30.0 ps of skew in the clock report, and sign-off reads 183.6 ps and 28.5 ps
# (run r37).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
set clock_gate_master ICGx2_ASAP7_75t_SL
set clock_wire_layer M5
# The builder spends skew on data paths up to its bound: at 40 the 1 GHz slice came out at
# 201.6 ps with 39.8 ps of skew, at 20 at 189.7 ps with 28.0 ps (run r33).
set clock_skew 20
set clock_routing_layers M2-M6
set clock_ndr half
set macro_clock_pins {clk}
set sram_clock_advance 30
set macro_clock_candidates 24
set setup_margin 20
set route_setup_margin 10
set hold_margin 10
# The routed slice needs no hold repair after extraction.
set eco_hold_margin ""
set eco_setup_margin 0
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_buffers 0

# Routing
set route_threads 8
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# Abstract
# The top reaches each M4 pin within this distance of the west edge.
set pin_reach 0.2
set async_reset_ports {rst_n ring_rst_n}
