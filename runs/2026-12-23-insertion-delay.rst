Insertion delay at the slow corner
==================================

The first whole sign-off left the latest clock pin at 355.2 ps at SS, 5.2 ps over the
350 ps limit, at ``u_line_buffer.fresh_q[75]``. That pin's clock was traced on the routed
database (``6_final.def`` and ``6_final.spef``, SS, midway between the early and the late
arrival, as the insertion check takes it):

.. code-block:: text

   clock_root                     BUFx24   in    4.4
   clock_pad5104                  BUFx4    in   80.7 slew 161.2  (net 13 pins, wire 48.7 ps)
   clock_pad5105                  BUFx4    in  131.4
   clock_pad5106                  BUFx4    in  157.9
   u_line_buffer.u_fresh_gate     ICGx1    in  184.3
   clkbuf_0__014447_              BUFx12   in  210.5
   clkbuf_1_0_0__014447_          BUFx6f   in  247.4  (wire 4.6 ps)
   clkbuf_2_2__f__014447_         BUFx12   in  286.5  (wire 4.1 ps)
   clkbuf_leaf_6__014447_         BUFx8    in  322.4
   u_line_buffer.fresh_q[75]      SDFHx1   in  355.2

Of the 355 ps, about 60 ps are wire, 49 of them on the trunk, and the rest is nine cells:
the root, three pads, the gate and four tree levels.

Three things made the clock late. First, the trunk rule gave only M5 and M6 a wide
width, but the router ran the trunk's 149 um north on M7, where the rule named no width.
The trunk extracted at 3.3 kohm, which cost 49 ps of wire and left a slew of 145 to 165 ps
at the arms and gates, so that every first cell behind it was slow as well (46 ps for an
arm, 51 ps for the first pad of the fresh register). Second, the balancing overshot. The
fresh group register has 128 flops behind its own gate and is one of the earliest
branches by nature (240 ps at placement against the latest branch at 311 ps). It got
int(70.7 / 23) = 3 BUFx4 pads at once, reckoned at 23 ps each, which took 80 ps by the
placement estimate and 104 ps routed. Pads were never taken back, so the fresh register
became the latest branch, and the slot gates were padded past the target the same way.
Third, the target itself was late. The latest branch by nature was the south-east tap,
whose tree was six levels deep, three of them single-fanout chains, 180 ps below the tap.
Without the SRAM buffers that hung in it, the same tree has four levels and 140 ps.
With BUFx16f macro buffers the deep trees moved to the south-west and north-east taps,
so the tree builder reacts to the buffers, not to the quadrant.

The fix is in the clock stage alone. The trunk rule now also gives M7 its first wide
width (0.16 um) with double spacing. The trunk then extracts at 1.9 kohm, and the slew at
the arms falls to 75 and 88 ps. This alone took the latest pin to 319.2 ps. Each SRAM
buffer (now BUFx12) hangs on the arm of its half as a branch of its own, so that the tap
trees hold registers only and have three or four levels. The balancing pads with BUFx2
(about 18 ps at SS, 30 ps at most behind the trunk), aims at the latest branch that has
no pad, adds in a round only as many pads as surely fit below that target, and takes back
a pad that overshoots. It settled in seven rounds with 97 pads, where it had used 37 BUFx4,
and it stops the stage with an error if it has not settled in twelve.

=============================  =================  =================  ==================
Figure                         d6d52b1            Trunk rule only    This change
=============================  =================  =================  ==================
Latest clock pin, SS           355.2 ps           319.2 ps           300.1 ps
Latest register, SS            355.2 ps           319.2 ps           288.5 ps
Register arrivals, SS          324.1 to 355.2 ps  288.4 to 319.2 ps  254.2 to 288.5 ps
Latest clock pin, TT and FF    272.1, 223.6 ps                       224.2, 180.3 ps
Port registers from the mean   15.1 ps            15.5 ps            17.1 ps
Setup slack, SS, sign-off      \+22.2 ps                             \+36.4 ps
Hold slack, FF, sign-off       \+8.2 ps                              \+3.9 ps
Clock latency, sign-off        325 ps                                293 ps
Clock skew, sign-off           32.1 ps                               38.2 ps
Clock slew, TT, sign-off       30.0 ps                               30.3 ps
Port skew, SS, sign-off        17.8 ps                               22.2 ps
Lane spread, expansion         24.6 ps            24.6 ps            25.2 ps
Lane spread, projection        14.0 ps            13.4 ps            15.1 ps
Router violations              0                  0                  0
Cell and macro area            18,807 um2                            18,896 um2
=============================  =================  =================  ==================

The first column is the flow of commit d6d52b1 (the first whole sign-off), the second
that flow with the wider trunk rule only, and the third the new clock stage, each built
with ``make final`` from the same synthesis. The insertion and lane figures come from
``make check-insertion`` and ``make check-slices``, the sign-off figures from ``signoff
run signoff/peipus_se.toml --only slack,clocks,electrical``, run from a clone whose
``build/`` pointed at the build. The middle column got no sign-off run. The area is
counted from the DEF over cells and macros without taps and fill, as the sign-off
command counts it, because its size check was not run.

.. code-block:: text

   PASS insertion slow: 300.1 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 17.1 ps of the mean (limit 30)
   PASS insertion typical: 224.2 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 11.0 ps of the mean (limit 30)
   PASS insertion fast: 180.3 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 10.8 ps of the mean (limit 30)
   FAIL slices: 0 of 2560 registers outside their column, expansion spread 25.2 ps, projection spread 15.1 ps (limit 25 ps)
   PASS  slack        36 of 36 items passed, 132 s
   PASS  clocks       10 of 10 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 131 s

The slice check now fails by 0.2 ps. The spread lies in the lanes' data paths, not in
their clocks. Every lane's worst accumulate path launches at about 300 ps and captures at
about 256 ps (late and early arrival), and the clock's only share is the reconvergence
credit, 31, 37 or 44 ps by the level of the expansion tree where launch and capture meet.
Without that difference the spread would be 25.7 ps. Lane 8 is the best lane in every
build read (123 to 127 ps). The layout tool's timer reads the same layout at 17.9
ps (lane 8 at 112.9 ps), because it times the OA33x2 and OA331x1 cells on lane 8's path
about 5 ps slower each than the check's timer, so the ECO's lane rule, which acts above
20 ps by the layout tool's timer, does not act. Across the builds of this work the spread
was 23.1 to 25.2 ps with no lane logic changed. A lane-levelling setup repair in the
clock stage gave 13.6 ps in one build and 21.2 and 28.8 ps in the next, so it was not
kept.

Hold at FF fell from +8.2 to +3.9 ps, on the path from ``s_axis_tdata[22]`` to
``u_stream_in.slot[0].beat_q[22]``. The slot registers now arrive up to 22 ps after the
mean, because the large gated trees route about 14 ps earlier than the placement
estimate says and the padded branches only about 6 ps earlier. The same difference,
together with 3 to 10 ps that the east arm's taps and macros route later, makes the
larger skew. Balancing on global-route parasitics, or on estimates from the extraction
rules, was tried and matched the routed delays worse. The other sign-off checks, the
hand-off views and the power figures were not run on this build. ``flow/6_eco.tcl`` and
``flow/settings.tcl`` are unchanged.

Whole sign-off on this layout
-----------------------------

A clean clone of commit 69457cf was built with ``make final views``, and
``signoff run signoff/peipus_se.toml --record`` then passed every check, which wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 145 s
   PASS  clocks       10 of 10 items passed, 361 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  drc          3 of 3 items passed, 710 s
   SIGNOFF PASS peipus_se: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` on the same build passed every own check but the slices:

.. code-block:: text

   PASS insertion slow: 300.1 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 17.1 ps of the mean (limit 30)
   FAIL slices: 0 of 2560 registers outside their column, expansion spread 25.2 ps, projection spread 15.1 ps (limit 25 ps)
