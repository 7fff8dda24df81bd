# Flow settings

set build $::env(FLOW_BUILD)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist

# Floorplan
# The outline is set at RTL freeze from the routed cell area of run route-1 (1.716 mm2 of cells and 4.916 mm2
# of macros), at 56% utilization and 1.5:1. That is a core of 11.84 mm2, 743 rows high. Both macro rows are
# centered, and the south row has the pin channel after its second macro.
set core_width 4216.80
set core_height 2808.54
set core_margin_x 4.80
set core_margin_y 3.78
set macro_gap 10.08
set channel_width 80.16
set south_start 91.68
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
set rail_width 0.44
set top_strap_width 6.0
set top_strap_pitch 90.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Feed points
# The SoC's TopMetal2 straps run across the block at the platform's pitch, VDD and VSS alternating, and feed the
# TopMetal1 straps where they cross them.
set soc_strap_pitch 75.6
set soc_strap_offset 13.6

# Placement
# The cells fill about a quarter of the band. At a density of 0.62 they gathered in a few dense islands, and at
# 0.40 they spread over the middle of the band, with setup 0.74 ns better at global route.
set place_density 0.40
set routing_adjustment 0.30
set signal_layers Metal2-Metal5

# Spare cells
# Each cluster holds the gates of a likely metal fix (a register bit with enable, a comparator bit, a mux in a data
# path, an inverted or gated control signal). Sites are chosen until every control register lies within 120 um of
# one, and every cell and every point of the rows within 170 um. The rest of the 150 um and 200 um reach that the
# final check allows is left for legalization. The rows are covered as well because the clock tree's upper buffers
# land in the gaps between groups of cells: in trial spare-1, with cells alone covered, one landed 201 um from its
# nearest cluster. The inputs of the NAND, AND-OR and OR-AND gates are tied high and all others low, which gives
# one tie-high and two tie-low cells a cluster within the fanout limit.
set spare_masters {
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
  sg13g2_mux2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_dfrbp_1
}
set spare_tied_high {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_reach 200.0
set spare_site_reach 170.0
set spare_control_reach 150.0
set spare_control_site_reach 120.0
set spare_bin 20.0
set spare_control {u_regs.* u_shadow.* u_sequencer.* u_plan.* u_lead_plan.* u_linestore.u_mem_* u_chroma.* u_axis_out.*}

# Scan
set scan_chains 8
set lockup_latch sg13g2_dllrq_1

# Floorplan check
set utilization_target 56.0
set utilization_tolerance 3.0

# Repair
# The kit's own flow keeps these out of synthesis and repair.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fanout_limit 8
set hold_margin 0.06
set repair_margin 20
set output_buffer sg13g2_buf_4

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set clock_wire_layer Metal5
set far_sink_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set cfg_delay_buffer sg13g2_buf_4
set cfg_stage_delay 0.125
set balance_buffer sg13g2_buf_4
set balance_stage_delay 0.125

# SRAM clock branch
# The clock report allows 0.9 to 1.2 ns. A target of 1.05 ns gave 1.189 ns in run signoff-4, so the target is
# set 0.1 ns below the middle of the window. A branch buffer every 400 um at most is estimated at 0.15 ns when the
# tap is chosen.
set sram_advance 0.95
set sram_advance_tolerance 0.06
set sram_branch_buffer sg13g2_buf_8
set sram_branch_span 400
set sram_stage_delay 0.15

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Post-route repair
# The routed wires are extracted with the kit's rules, and the capacitance is scaled by 1.12 for the slow corner
# and 0.88 for the fast one, the maximum and minimum RC corners. The small margins cover the new wires.
set extraction_scale {slow 1.12 fast 0.88}
set post_route_margin 10
set max_transition 1.2
set slew_buffer sg13g2_buf_4
set post_route_hold_margin 0.01
