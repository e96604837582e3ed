# Layout settings of release 1.4 (power recovery), read after flow/settings.tcl, which they override
#
# Release 1.4 keeps release 1.2's period, die, macros, pins and M8/M9 supply straps, and its power
# grid, so that the static drop is reported with the same grid.

# Floorplan check: the outline is held exactly, and the starting utilization is reported.
set outline_exact 1

# The ECO repairs setup to 20 ps, for at least 15 ps at SS after the final extraction.
set eco_setup_margin 20

# One buffer at each input pin, scan inputs included, so that the Liberty views see the same
# short port nets as the block.
set port_buffers_at_pins 1

# Placement spreads cells where global routing estimates congestion
# The channel at the east edge of u_line_buffer_0 and _1 (about x 95 to 99, y 166 to 200) is the
# tightest area of release 1.2's and the grade's routes (118%), where nets cross between logic west
# and east of the line buffers on M6. Two routes of this part left one track of overflow there.
set place_routability_driven 1
