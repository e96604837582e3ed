# Layout settings of release 1.5 (area recovery), read after flow/settings.tcl, which they override

# Floorplan
# The die is counted on the placement grid: 2,627 sites by 693 rows give a core of 141.858 x
# 187.11 um, and with release 1.2's margin of 2.16 um a die of 146.178 x 191.43 um (27,983 um2,
# height over width 1.310). At 693 rows line buffer 2 stands at y 86.4, clear of the 86.16 um top
# of the south memories. The depthwise region needs 15 + 8.36 + 15 = 38.4 um, and u_pool_scale
# stands only where an M5 track runs 18 nm inside its pins, every 0.864 um in x, so the region
# keeps 39.1 um (38.4 of it fitted u_pool_scale 0.12 um too far east). The lane arrays get the rest.
set core_sites 2627
set core_rows 693
set die_width [expr {$core_sites * 0.054 + 2 * $core_margin}]
set die_height [expr {$core_rows * 0.27 + 2 * $core_margin}]
set depthwise_region_width 39.1

# The first map left the strips under the line buffer column and east of u_weights_gate_expand to
# blockages (1,311 um2), and its global route kept one track of overflow on M6 at the pin side of
# u_weights_expansion, with the depthwise lanes spilling west over the column. Abutting the south
# memories gives those rows back to placement.
set south_memories_abut 1

# Floorplan check: the outline goals in place of an exact die or a starting utilization
set outline_goal_area 28000
set outline_goal_aspect {1.28 1.32}

# One buffer at each input pin, scan inputs included, so that the Liberty views see the same
# short port nets as the block.
set port_buffers_at_pins 1

# Bit slices: the columns share the width between the stream logic's 13.4 um and the memory,
# 2.905 um each in this core (a 46.5 um array), where release 1.2 has 3.5 um (56 um)
set slice_stream_width 13.4

# Placement
# The open rows end about 64% full, against 52% in release 1.4, so the target density stands
# above that fill, and placement spreads cells where global routing estimates congestion.
set place_density 0.70
set place_routability_driven 1

# The ECO repairs setup to 20 ps, for at least 15 ps at SS after the final extraction.
set eco_setup_margin 20
