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

# Global routing keeps 5% of M4 to M7 for the detailed router instead of 10%
# At 10% the first route of this part left one track of overflow on one M6 edge at (97, 179), in
# the tightest area of release 1.2's layout too (118% there), where the router still had free tracks.
set upper_layer_adjustment 0.05
