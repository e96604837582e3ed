Release 1.1
===========

Release 1.1 readies the base layers for chip integration: hold margin for flat timing at
the NPU top, timing views that agree with the sign-off, spare cells for metal-only fixes,
design rules in the constraints, scan-shift timing views, and figures that say what was
measured. The RTL is the frozen one of 83e3fc4.

The closing run built the block from a clean clone of commit 768e2ac with an empty
``build/`` (a link to a new folder under ``/var/cache``), and ran on that one routed
database, at eight threads:

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"
   make handoff NUM_CORES=8
   make handoff-check NUM_CORES=8
   signoff run signoff/peipus_se.toml --release -j 8

``make signoff`` took 21.5 minutes, ``make handoff`` 6.5, ``make handoff-check`` 8.5 and the release run 23. The release run wrote into
``build/signoff``, the sign-off's default folder, after ``make handoff`` had copied the
sign-off's parasitics from it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run caught all 14 faults (``faults``: 14 of 14 items passed), the trunk fault
``insertion_slow_clock_trunk`` among them, and every own check and read-back passed.

A first closing run, on commit 17f294f, gave the same first verdict and failed the release
run on one fault: ``insertion_slow_clock_trunk`` could not be planted, since its script read
the resistor lines of ``clock_root_clk`` without the space that the sign-off's extraction
writes at their end (``no resistor of clock_root_clk found``). The sign-off rightly counted
that as no catch. Commit 768e2ac mends that script and changes nothing else. Its build gave
the same DEF, netlist, views, abstract and SPEF (the date line aside) as that of 17f294f,
and a GDS that KLayout's layout comparison finds identical, and the sign-off's figures of
the two runs are equal but for the RTL simulation time. On the layout of 17f294f the mended
fault scaled the 7 resistors of ``clock_root_clk`` by four and the insertion check failed at
SS with 376.7 ps against 350.

Hold margin
-----------

The sign-off read hold in release 1.0 at +15.3 ps at SS and +3.9 ps at FF, the same in
both modes. The worst path at FF ran from ``u_stream_in.slot[0].beat_q[80]`` to the write
data of ``u_weights_depthwise``, and the worst input port was ``s_axis_tdata[22]`` at
+4.0 ps at FF.

The flow's repair stopped short for three reasons. It timed the routed block on the layout
tool's own extraction, which reads about 9% more wire capacitance than the sign-off's and
read the wide clock trunk at its drawn width. With the same timer on the release-1.0
layout, that extraction gave hold at +27.8 ps at SS and +12.6 ps at FF, and the sign-off's
SPEF gave +15.3 and +2.4 ps. The ECO also read the constraints before the parasitics, so the
port budgets took their reference register from unrouted arrivals (another 10 ps at SS on
the input ports in that comparison). Its margin was 5 ps. Now ``flow/extract.tcl`` gives the
sign-off's SPEF byte for byte (compared on the DEF of release 1.0 and of this run, the date
line aside), the ECO reads it before the constraints, and it repairs hold to 12 ps.
The SRAMs' setup and hold requirements are derated by 10%, as their delays are, because
their views are typical only. That raised the write-data hold requirement from 50 to 55 ps.

==========================  ===============  ===============
Figure                      Release 1.0      Release 1.1
==========================  ===============  ===============
Hold, SS, both modes        +15.3 ps         +31.1 ps
Hold, FF, both modes        +3.9 ps          +13.2 ps
Worst input port, FF        +4.0 ps          +20.5 ps
Setup, SS                   +36.3 ps         +50.3 ps
==========================  ===============  ===============

The worst hold path at FF now runs from ``u_stream_in.slot[0].beat_q[16]`` to the write
data of ``u_weights_gate_expand``, and at SS from ``s_axis_tdata[69]`` to
``u_stream_in.slot[1].beat_q[69]``.

Views that agree with the sign-off
----------------------------------

In the release-1.0 GDS the trunk is drawn 0.160 um wide on M6 and M7 (KLayout, the M7 run
at x = 46.928 um and the M6 runs of the arms). The trunk net ``clock_root_clk`` extracts at
1,899 ohm in the layout tool's SPEF and 4,321 ohm in the sign-off's, and the arms at 1,147
and 1,690 ohm against 4,021 and 4,359 ohm. The kit's rules list one width per layer (0.032
um on M6 and M7), and the sign-off's extraction reads every wire at it. In release 1.1 the
trunk is drawn at 0.032 um, and on the same build both extractions read ``clock_root_clk``
at 4,139 and 4,181 ohm. A default-width trunk driven by one buffer left a 147 ps edge at the
arms at SS, so a second BUFx24 now repeats the trunk in the middle band.

The views are written from the sign-off's extraction. The Liberty read-back compares each
view's port slacks with the block's own on the sign-off's SPEF of the same run:

==========  ==============================  =================================
View        Slacks more than 3 ps apart     Largest difference
==========  ==============================  =================================
SS          6 of 564                        -5.5 ps, ``s_axis_tvalid`` hold
TT          6 of 564                        -9.5 ps, ``s_axis_tdata[25]`` hold
FF          2 of 564                        -7.3 ps, ``s_axis_tdata[25]`` hold
==========  ==============================  =================================

The ``scan_shift`` views give the same figures of 566 slacks. Release 1.0's views, on the
layout tool's SPEF, read input hold at FF 11.7 ps kinder than the sign-off.

No view reads a port more than 5 ps kinder than the block, which is the read-back's limit.
The aim of 3 ps either way was missed at the ports listed in the read-back's logs. The
model cannot remove clock reconvergence pessimism and so reads these ports harsher than
the block; the largest difference is 9.5 ps harsher at ``s_axis_tdata[25]`` (TT), and the one port read kinder by more than 3 ps is ``scan_in[7]`` hold at SS, by 3.7 ps.

Insertion delay on the sign-off's parasitics: release 1.0 333.8 / 263.1 / 221.6 ps at SS,
TT and FF (its own check gave 300.1 / 224.2 / 180.3 on the flow's SPEF); release 1.1
323.4 / 245.9 / 201.3 ps, on the SPEF that the views use too.

Spare cells
-----------

702 LVT spare cells in 39 groups (1.0% of the placed cells), as in the spare-cell record:
23 groups on a grid over the core and four by each of the sequencer, the input stream,
the pooling and gate unit and the output packing. Utilization 58.63% without and 58.92%
with them. The ``structure`` check flags nothing on them, so no ``[[allow]]`` entry was
added, since an entry that waives nothing would mislead. The metal-only ECO trial and its
verdict are in their own record.

Design rules and scan-shift views
---------------------------------

Each mode's SDC sets a maximum transition of 250 ps on data and 100 ps on the clock and a
maximum fanout of 24, which the layout repairs to, and ``[timing]`` of the sign-off
configuration holds the SDC to setting them. The electrical check: PASS, 19 of 19 items.
The hand-off set holds ``peipus_se_scan_shift_{slow,typical,fast}.lib``, read back like
the functional views.

DRC coverage
------------

The sign-off's own draw and draws with ``--seed 1`` to ``--seed 4`` (each
``signoff run signoff/peipus_se.toml --only drc --seed N -j 3`` with its own ``--out``, on the
build of 17f294f, whose GDS equals that of 768e2ac) each read 68 of the 336 windows of
10 um, and found no violation (stock markers aside). Identified by the extent of their V0
and V1 shapes in each window's GDS, the five draws covered 178 distinct windows; the other
158 windows were not checked by the deck.

Scale latency
-------------

``make check-scale-latency`` measures every scale of twelve sampled reads and reports the
worst: 7 cycles, the worst of 12 sampled reads, each read measured. Its fault (four more registers on the scale path) prints ``FAIL
scale_latency: 11 cycles``.

Outline and pins
----------------

The outline and the LAYER and RECT of each of the 284 signal pins in the abstract LEF of
release 1.1 equal those of release 1.0's abstract (whose SHA-256 matched its manifest),
line for line. The read-back of the LEF against the GDS passed.

Manifest
--------

.. code-block:: text

   Peipus-SE (peipus_se) hand-off views
   
   Commit: 768e2acaaab7fe357b8b8162730f7a2c8af20ca0
   Working tree: clean
   Build: build/peipus_se/results
   Build inputs that differ from this checkout: none

          bytes  sha256                                                            file
       82747250  253524ba8a64e1b6b71df90ee6e129dc79c7d7333a5d90fbcdf9cef6d6532268  peipus_se.gds
          46965  c8d14a0b165586397b97b5cf271a08673a037855af1aa4eb5f79a935bb050616  peipus_se.lef
       96365167  55dd71d8123fb7586e1a37bc0ba5cd85e348bd97f90ef45129c17594c5b16ac6  peipus_se.spef
        8842824  8ebe860c696331d34926c3b4c4b2449c8af127cf908ea40cdcdaab2c16a7e811  peipus_se.v
         768296  92679fd41c7033d075013b2d5a5f443067c040b9580a83acaf28fc13c84777d8  peipus_se_fast.lib
          90198  a45027a78c7c4b161092f6c7e122901e5a3148c1122ad9333a31937fe779778b  peipus_se_func_fast.sdc
          90063  8418889a9913d3762acd3a1ed58525f3b516260f666c26d9e25877cdbbf4bef9  peipus_se_func_slow.sdc
          90219  ef45c4f0d4588933d58ee99a960ce67862fe442d1dc745150184b30d7cd63076  peipus_se_func_typical.sdc
         770743  a5841f5caf7da417961275fb1d4072d3db968cb54fbdc8999cb88ebf65e7c225  peipus_se_scan_shift_fast.lib
          90648  0c3e52fb84c804affc1c77bb99d8d892fc574da18420f2b8f5fd5608661ec5ce  peipus_se_scan_shift_fast.sdc
         770119  89358ca4140f1ea9663ab04319ca79d5a1ceb1e543118f65d0d4f60bdbed88d5  peipus_se_scan_shift_slow.lib
          90652  8514f63ac6f8511a63cdd35a318db8abb047c21aefa3865f985e3d115878f01f  peipus_se_scan_shift_slow.sdc
         784014  2a41725370d31202e496bfbd336aa2db1a3f8b165966d7a3f45d7f79f0954cf4  peipus_se_scan_shift_typical.lib
          90669  78e08e8c38e6cf70e1c5791b947f4ad5ea86fd815566bb97d6e0724fc2869117  peipus_se_scan_shift_typical.sdc
         767668  4f59c6379f064b99cb4abda45a0020c32e31d879452b59a49c17fce73df7437c  peipus_se_slow.lib
         781572  0c97c5534a9dc8d2b6ce0dfac609aba0e2acce7f365a4593ba8705ff6966aa99  peipus_se_typical.lib
        1057644  8ffd2a54c005561ea1c25b8b28fcde41dd8e6b82b72cb6698c74e6515a068172  scan_chains.tsv
           2649  1d02dbdc6331dfc1390db4d2c764f1c94a8af8947522cda4c5edc0d4f8840a4a  scan_chains.txt
           1381  27a7440164d20a0660c1c546824b3e32450f3dbe4ed333b5adcbc6e76b106f6e  slice_map.tcl
           6292  ed5c640113f39a1c77983a9c1be4431eb394b37c1c3f4b8a7acf4a3b104b403f  slices.tcl

Not checked
-----------

The SRAM views are typical only, so SRAM paths, power and IR drop are estimates. Dynamic
IR drop was not analysed. The metal-only ECO trial (its own record) was not timed by the
sign-off. Flat timing at the NPU top was not run.
