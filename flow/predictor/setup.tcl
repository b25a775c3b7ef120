# Predictor flow settings

set design_name predictor
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# Libraries
# The first threshold voltage named gives the flops, taps and tie cells.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set place_vts {R L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Timing
set corners {slow fast}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set asynchronous_inputs {core_rst_n ring_rst_n scan_enable}
set clock_wire_layer M5

# Synthesis
set synth_parameters [list TABLES $::env(TABLES)]
set synth_vt R
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9

# ABC maps for a target below the period, because the SRAM read, the clock to
# output and the uncertainty come out of every cycle that ABC does not see.
set synth_target_ps 850
set synth_abc_script flow/scripts/abc.script

# Scan
set scan_enable_port scan_enable
set scan_core_chains 7
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Floorplan
set core_utilization 0.48
set aspect_ratio [expr {2.0 / 3.0}]
set core_margin 1.08
set keepout_fraction_x 0.2
set keepout_fraction_y [expr {1.0 / 3.0}]
set macro_channel 11.0
set macro_row_fraction 0.36
set macro_halo 2.0
set tap_distance 25
set repeater_lane_height 5.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Placement
set place_density 0.62
set place_pad 1

# Spare cells
# A group holds what a metal-only fix in this logic is likely to need. The
# kit has no 2:1 mux cell, so AO22 with the inverter on the select stands
# in for it. Every spare is RVT, the logic's default, at drive x1 (x2 for
# the inverter, x4 for the buffer that a rebuffering fix needs).
set spare_prefix spare
set spare_tie TIELOx1_ASAP7_75t_R
set spare_types {
    inv INVx2_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}

# Spare group pitch
# A staggered grid of pitch P brings every point within P/2 of a group's
# centre in Manhattan distance, and a group's outer cells stand up to 3 um
# from its centre. Where macros and the keep-out leave a point beyond reach,
# placement adds a group. The hot box holds 90 % of the named cells of the
# index unit, resolve queue, training control, slot adders and select stage
# on the release 1.0 placement, where late fixes are likeliest.
set spare_pitch 44.0
set spare_hot_pitch 32.0
set spare_hot_boxes {{0.0 18.0 110.0 124.74}}
set spare_reach_um 25.0
set spare_hot_reach_um 20.0

# Repair margins
# On route-10-a the worst setup slack fell by 27 ps from the repaired global
# route to extraction, and three pins ended at 321 ps of slew against 320 ps.
set route_hold_margin_ps 10
set route_setup_margin_ps 30
set repair_slew_margin_pct 10
set repair_cap_margin_pct 10

# Routing
set route_iterations 64
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set physical_cells {TAPCELL* FILLER* DECAP*}
