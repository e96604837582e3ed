Release 1.5: nets across the line buffer column
===============================================

Before the compact macro map was fixed, we counted the nets that cross the line buffer column in
release 1.4's routed database. The database is a build of commit 20e4828 (``make lp-final``, 6
threads, clean clone), whose ``6_final.def`` has release 1.4's SHA-256 (d8dbcf2615ef824a...).
``scripts/crossing_count.py`` merges each net's horizontal wires by layer and track and counts a
net where one wire spans the column's whole width (x 89.35 to 97.71 um). The bands follow the
macros of the column, from the bottom of the core.

======================================  ===============  ==========  ===========  ======
Band                                    y (um)           M4          M6           Nets
======================================  ===============  ==========  ===========  ======
under the column, beside south memories 0 to 86.16       0 / 1795    260 / 1346   260
open rows under ``u_line_buffer_2``     86.16 to 97.20   8 / 230     20 / 172     28
over ``u_line_buffer_2``                97.20 to 130.80  0 / 700     173 / 525    173
between line buffers 2 and 1            130.80 to 131.76 0 / 19      3 / 14       3
over ``u_line_buffer_1``                131.76 to 165.36 0 / 699     93 / 524     93
between line buffers 1 and 0            165.36 to 166.32 0 / 20      3 / 15       3
over ``u_line_buffer_0``                166.32 to 199.92 0 / 699     187 / 524    187
======================================  ===============  ==========  ===========  ======

Each cell gives the nets that cross on that layer over the horizontal tracks of the layer in the
band. No wire crosses on M2, and none above the top line buffer. 743 nets cross in all (a net that
crosses in two bands counts once).

The window under ``u_line_buffer_2`` carries only 28 nets (8 on M4, 20 on M6), 3.8% of the
crossings. Every other crossing already runs on M6 over a macro, and the M6 tracks over the three
line buffers are a third used (453 of 1,573). In the compact core the window closes, so its 28
nets must cross on M6 as well, which leaves the column's M6 crossing at about 31% of its tracks
before the power straps. The count therefore did not call for a column with open rows under it,
and the first try kept the plan's first cut. What does limit the compact map is local: the M6
tracks in front of the memories' pin sides, where the crossings meet the pin escapes (see the
global route tries).

Not counted: vertical wires (the column runs north to south), and nets that cross in pieces on
different layers with a via over the column, which the merge by layer and track misses. Over a
line buffer no via can land below M5, so such a net would have to change between M6 tracks over
the macro; none was looked for.
