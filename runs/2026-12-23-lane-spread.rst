Lane slack spread
=================

The slice check failed on the routed build of commit 69457cf: the worst accumulate-path
setup slack of the expansion array's 16 lanes spread over 25.2 ps at SS, against the
specification's 25 ps. Across the builds of the insertion-delay work the spread had stayed
between 23.1 and 25.2 ps with no lane logic changed, and lane 8 was always the best lane,
so a cause was sought before anything was changed.

Cause
-----

The layout tool read the same routed layout at 17.9 ps, and its ECO lane rule, which acts
above 20 ps, did nothing. The slice check's own script was run in both timers on the same
files (``6_final.def``, ``6_final.spef``, the same Liberty set and constraints) and reported
lane 8's worst path in each. The paths were identical, cell for cell, and so were every
load and slew, but two arcs differed:

.. code-block:: text

   cell (pin)                  check's timer   layout tool's timer
   _088575_ OA33x2  A1 -> Y    47.72 ps        53.14 ps
   _088580_ OA331x1 A2 -> Y    55.92 ps        61.01 ps
   lane 8 slack                123.66 ps       112.90 ps

Both gates have two inputs on one net (``A1`` and ``B1`` of the OA33x2, ``A2`` and ``A3``
of the OA331x1). The layout tool times inputs that carry one signal as switching
together, and sign-off's timer and the slice check time each arc alone. With that
setting turned off, the layout tool gave lane 8 123.5 ps, lane 4 98.4 ps and lane 0
108.0 ps, within 0.1 ps of the check. Liberty, derates, parasitics and corner were the
same in both sessions.

Lane 8 is the best lane because its worst path is different logic. In the other lanes
it runs from ``accumulator_q[0]`` up the carry chain. In lane 8, synthesis folded the
``first_q`` select into the upper carry logic, so the path starts at ``first_q`` and
passes the two gates above, whose shared inputs only the layout tool charges for. The
lanes are the same module with no lane index inside, so the difference comes from
mapping sixteen flattened copies one by one.

Attempts
--------

1. **The ECO judges lanes as the check does.** The ECO stage now sources a tool hook
   that times shared inputs one at a time, and its lane rule raises every lane more than
   18 ps below its array's best. We aim 7 ps inside the limit because the spread moved
   by 2 ps between builds. Kept.
2. **Lanes mapped alike.** Synthesis kept ``expansion_lane`` and ``projection_lane`` as
   modules built once for all their copies and wrote the netlist flat. The lanes then
   had the same structure, but each copy was about 50 ps slower on its accumulate path,
   and the routed worst setup slack fell from 37.4 to 25.8 ps by the layout tool's
   timer. The spread after the ECO was 12.5 ps (expansion) and 18.5 ps (projection), no
   better than attempt 1, so this was not kept.

Results
-------

Worst accumulate-path setup slack by lane at SS, in ps, from ``make check-slices``. The
first two rows are the routed build of 69457cf, the next two the same routing after the
new ECO stage, and the last two the build with lanes mapped alike (attempt 2), which
went through the whole flow from synthesis with the new ECO stage.

.. code-block:: text

   lane                  0     1     2     3     4     5     6     7     8     9    10    11    12    13    14    15   spread
   expansion, before   108.0 113.8 107.9 107.1  98.4 107.8 100.3 110.5 123.7 110.3 119.9 102.3 112.0 109.4 106.8 107.0  25.2
   projection, before  102.2  98.8 100.3 104.7 111.7 113.9  99.7 103.6 103.2 100.2 103.2 100.7 109.3 113.4 107.3 103.4  15.1
   expansion, after    121.5 115.6 113.2 113.3 114.7 117.1 112.1 111.3 123.7 121.8 119.9 122.9 116.2 115.2 111.0 115.3  12.6
   projection, after   102.1 112.8 110.0 104.7 111.7 113.9 103.7 109.3 103.2 104.3 103.2 100.7 113.0 113.4 101.6 100.9  13.2
   expansion, alike     61.6  71.8  63.2  66.1  61.4  65.6  62.9  61.4  63.4  63.1  68.8  61.3  64.2  59.6  69.4  59.3  12.5
   projection, alike    87.4  70.1  69.2  74.9  76.2  68.9  81.6  81.6  71.0  77.6  69.4  74.6  76.9  73.7  79.1  73.9  18.5

The ECO raised the slow lanes and left the best one where it was (lane 8 stays at
123.7 ps). It resized or added 702 cells and routed 574 nets again, with no router
violation. Sign-off on the same layout (``signoff run signoff/peipus_se.toml --only
slack,clocks,electrical``, from a clone whose build pointed at it) held every figure:

=============================  ==============  ==============
Figure                         69457cf         New ECO stage
=============================  ==============  ==============
Setup slack, SS                \+36.4 ps       \+36.3 ps
Hold slack, FF                 \+3.9 ps        \+3.9 ps
Clock latency                  293 ps          293 ps
Clock skew                     38.2 ps         38.1 ps
Port skew                      22.2 ps         22.2 ps
Expansion spread               25.2 ps         12.6 ps
Projection spread              15.1 ps         13.2 ps
=============================  ==============  ==============

Hold at FF is still set by ``s_axis_tdata[22]`` into ``u_stream_in.slot[0].beat_q[22]``
at +3.9 ps, above the +2 ps at which port-input hold repair would be added. The other
sign-off checks, the insertion check and the hand-off views were not run on this layout;
the closing run covers them.
