1.25 GHz grade: power grid over the SRAMs
==========================================

The first route at 800 ps failed the static drop: 2.05% on VDD at ``u_line_buffer_0``
(14.4 mV, limit 2%). The four line buffers draw about 8.5 mW each in 282 um2, and the
weight memories about 7 mW each. A line buffer's supply pins are M4 bars across the macro,
which the SRAM grid reaches with M5 straps at 2.7 um, and those feed the core grid's M6
straps at 5.4 um and M7 straps at 10.8 um. The drop was worst along the line buffer column
(x 90 to 100 um, y 110 to 190 um) and small elsewhere (3.0 mV on average).

Trials
------

We replayed the sign-off's own drop analysis on that routed layout with each grid rebuilt,
keeping the sign-off's instance powers and its sources on the seven M9 pin straps. The
replay of the unchanged grid gave the sign-off's 2.05% exactly.

=======================================  ==========  ==================================================
Grid                                     VDD drop    Note
=======================================  ==========  ==================================================
as release 1.2                           2.05%       sign-off's figure reproduced
M5 over the whole core at 2.7 um         2.03%
M5 over the SRAMs at 1.35 um             1.77%       kept
M6 over the whole core at 2.7 um         1.52%       global route then overflowed by one track at the
                                                     line buffers' pins (x 97 um, y 166 um)
M6 over the SRAMs at 2.7 um              none        the macro grid's M6 cut the core straps and left
                                                     ``u_pool_scale`` unconnected (PSM-0069)
=======================================  ==========  ==================================================

Both the M5 straps over the macros and the M6 straps carry the line buffers' current to M7,
and halving either pitch shortened the worst path, while M5 away from the macros carries
little of it. Halving M6 everywhere helped most but took the horizontal tracks that reach the line buffers' pins
on their east edge, where the router had no spare. The grade's grid therefore has M5 straps
at 1.35 um over every SRAM and line buffer (``sram_m5_strap_pitch``). M5 over the macros is
used by few signal wires, and the core grid, M7, M8 and M9 are as in release 1.2, so the
block's supply pins are unchanged.

Result
------

The grade rebuilt with that grid (and with the input buffers at the pins) read 1.77% on VDD
(12.4 mV) and 1.65% on VSS in the sign-off's ``ir`` check, 14% less than 2.05%. Power was
107.5 mW with 1.40 mW of leakage. The figures of the signed-off grade are in its release
record.
