# Layout settings of the 1.25 GHz grade, read after flow/settings.tcl, which they override
#
# The grade keeps release 1.2's die, macros, pins and M8/M9 supply straps; the period comes
# from its own constraints (constraints/peipus_se_1250mhz_func.sdc).

# Floorplan check: the outline is held exactly, and the starting utilization is reported.
set outline_exact 1

# The ECO repairs setup to 20 ps, for at least 15 ps at SS after the final extraction.
set eco_setup_margin 20

# Trees below the taps and gates may skew by 30 ps
# Held to 20 ps, the trees over the scattered registers of some quadrants and gated arrays
# took five or six levels, and balancing raised every branch to the deepest, 370 ps at SS
# against the 350 ps limit. At 30 ps no tree took more than four levels, and the branches
# met at 336 ps on the same placement.
set tree_max_skew 30

# One buffer at each input pin, scan inputs included, so that the Liberty views see the same
# short port nets as the block.
set port_buffers_at_pins 1

# Power grid: M5 straps over the SRAMs at half the pitch
# At 800 ps the static drop reached 2.05% at u_line_buffer_0, the densest load of the block.
# On that layout, M5 straps over the SRAMs and line buffers at 1.35 um took it to 1.77%, and M6
# straps at 2.7 um over the whole core to 1.52%, but those left the router without a track at
# the line buffers' pins. M5 over the whole core took off only 0.02 points. M8 and M9, the
# block's supply pins, stay.
set sram_m5_strap_pitch 1.35
