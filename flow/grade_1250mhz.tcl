# Layout settings of the 1.25 GHz grade, read after flow/settings.tcl, which they override
#
# The grade keeps release 1.2's die, macros, pins and M8/M9 supply straps; the period comes
# from its own constraints (constraints/peipus_se_1250mhz_func.sdc).

# Floorplan check: the outline is held exactly, and the starting utilization is reported.
set outline_exact 1

# Hold repair in LVT only: SLVT is for late data paths alone.
set hold_repair_dont_use {*_ASAP7_75t_SL}

# One buffer at each input pin, scan inputs included, so that the Liberty views see the same
# short port nets as the block.
set port_buffers_at_pins 1
