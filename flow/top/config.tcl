# Top layout settings

# outline
# Tiles sit on a 0.432 um grid in x (sites and M5 tracks) and the rows' 2.16 um grid in y
# (rows and M4 tracks). South tiles are mirrored, so they take the M4 track offset instead.
set channel_width 10.0
set spine_width 12.0
set edge_margin 3.5
set core_margin 1.08
set site asap7sc7p5t
set tile_x_step 0.432
set tile_y_step 2.16
set track_pitch 0.048
set track_offset 0.012

# notches and hubs
set notch_halo 0.54
set output_room 16.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 24
set tap_halo {1.08 0.54}

# pins
set pin_pitch 0.24
set pin_length 0.3
set side_layer M4
set north_layer M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m7_strap {width 0.544 spacing 1.6 pitch 5.4 offset 2.7}
set m8_strap {width 1.92 spacing 1.28 pitch 6.4 offset 5.4}
set m9_strap {width 1.92 pitch 4.0 offset -6.0}
set m9_per_bump 4
set bump_pitch 50.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set place_density 0.55

# clock tree
# The slow-corner slew aim keeps the typical clock pin slew under 60 ps, and the skew limit leaves
# the port registers well inside 5% of the core period.
set clock_buffers {4 6f 8 12f 16f 24}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 75
