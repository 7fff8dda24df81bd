# Flow settings

set build $::env(FLOW_BUILD)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist

# Floorplan
# The south row sets the width: five macros of 784.48 um, three gaps and the pin channel, with a strip of about
# 9 um at each end. The height is 757 rows, two macro rows of 626.7 um and a band of 1608.06 um between them,
# so that the placed cells (1.566 mm2) and the macros (4.916 mm2) fill 56% of the core.
set core_width 4050.24
set core_height 2861.46
set core_margin_x 4.80
set core_margin_y 3.78
set macro_gap 10.08
set channel_width 80.16
set south_start 8.64
set macro_halo 7.56
set north_row {u_mem_y0 u_mem_w0 u_mem_b0a u_mem_d0 u_mem_d1}
set south_row {u_mem_n0 u_mem_l1y u_mem_l1n u_mem_b0b u_mem_d2}

# Tracks
# Metal1 to Metal5 on the cell grid: 0.48 um across and 0.42 um up, so every cell pin sits on a track.
set track_x 0.48
set track_y 0.42

# Pins
set pin_spacing_tracks 2
set channel_pin_margin 5.04

# Power grid
# TopMetal1 straps are the block's supply pins. Each carries about 3 mA, so at 6 um wide and 90 um apart a strap
# fed at one end only drops under 15 mV, against 36 mV allowed on each rail.
# Metal5 straps in the band lie right over a rail of their own net, 11 rows apart, since a TopVia1 stack on a
# rail next to a strap of the other net has no room.
set rail_width 0.44
set top_strap_width 6.0
set top_strap_pitch 90.0
set band_strap_width 2.0
set band_strap_pitch 83.16
set band_strap_offset 10.34
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.62
set routing_adjustment 0.30
set signal_layers Metal2-Metal5

# Scan
set scan_chains 8
set lockup_latch sg13g2_dllrq_1

# Floorplan check
set utilization_target 56.0
set utilization_tolerance 3.0
