Hand-off views and their read-back
==================================

The views for the NPU core integrator were collected with ``make handoff`` from the build
of the closing run (a clean clone of commit 1f82a23, ``make signoff`` with ``--record``,
record of release 1.0), and read back with ``make handoff-check`` on the same build. No
layout stage was run again. The GDS, abstract LEF, Liberty views, netlist and SPEF are
byte copies of the build's own files. The stand-alone constraints and the scan chain
description are written from the routed layout and the netlist by
``scripts/handoff_sdc.tcl`` and ``scripts/handoff_scan_chains.tcl``. ``make handoff``
took 7.5 minutes and ``make handoff-check`` 5.5 minutes at eight threads.

Views
-----

=================================  ======================================================
File                               Contents
=================================  ======================================================
``peipus_se.gds``                  Layout with the kit's cells merged in
``peipus_se.lef``                  Abstract with pins and obstructions
``peipus_se_CORNER.lib``           Liberty at SS, TT and FF, mode ``func``
``peipus_se.v``                    Routed scan-inserted netlist
``peipus_se.spef``                 Parasitics of the routed layout
``peipus_se_MODE_CORNER.sdc``      Stand-alone constraints, ``func`` and ``scan_shift``
                                   at each corner
``slices.tcl``, ``slice_map.tcl``  Slice script and slice map
``scan_chains.txt``, ``.tsv``      Chains, their ports and lengths, every flop in shift
                                   order with its polarity
``manifest.txt``                   Source commit, working tree, size and sha256 of each
                                   file
=================================  ======================================================

Stand-alone constraints
-----------------------

The project's SDC counts the port budgets from the mean clock arrival at the registers. It sources
the sign-off command's SDC procedures, which pick the register whose clock pin lies nearest
the mean and name it in every port delay as a reference pin. An integrator has no such
file, so the delivered files carry plain numbers that count from the clock port
``core_clk``. OpenSTA takes the late arrival at a reference pin for ``-max`` delays and the
early arrival for ``-min`` delays, at launch and at capture alike. This was seen on the
routed block of commit 69457cf at SS, where the input ``core_rst_n`` launches from the
reference pin's late arrival on the setup path and from its early arrival on the hold
path:

.. code-block:: text

   42.91  290.29 ^ clkbuf_leaf_19__014446_/Y (BUFx12_ASAP7_75t_L)
    1.36  291.65 ^ u_line_buffer.second_q[4][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  360.00  651.65 v input external delay
  ...
   35.58  250.03 ^ clkbuf_leaf_19__014446_/Y (BUFx12_ASAP7_75t_L)
    0.99  251.01 ^ u_line_buffer.second_q[4][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.00  251.01 ^ input external delay

``scripts/handoff_sdc.tcl`` therefore reads the routed DEF and SPEF at one corner with the
project's SDC, as sign-off does, writes the constraints out with OpenSTA's ``write_sdc``,
and replaces each reference pin by its arrival. The late arrival is added to every
``-max`` input delay and taken from every ``-max`` output delay, and the early arrival
likewise for ``-min``. The arrivals differ by corner, so each mode gets one file per
corner. The SPEF must be read before the SDC, so that the reference register is picked on
the routed clock tree. In a first try the SDC came first, and the procedures picked
``u_pool_gate.active_q[0]`` at SS, whose midpoint lay 3.4 ps from the mean (7.2 ps at FF).

======  ==============================================  =====  =====  =====  ======  ======  ============  =======
Corner  Reference register                              Early  Late   Mean   In max  In min  Out max       Out min
======  ==============================================  =====  =====  =====  ======  ======  ============  =======
SS      ``u_expansion_requantizer.product_11_q[17]``    252.8  289.9  271.3  649.9   252.8   110.1, 160.1  -252.8
TT      ``u_line_buffer.second_q[0][35]``               188.2  218.0  203.1  578.0   188.2   182.0, 232.0  -188.2
FF      ``u_stream_out.head_data_q[93]``                153.5  175.4  164.4  535.4   153.5   224.6, 274.6  -153.5
======  ==============================================  =====  =====  =====  ======  ======  ============  =======

These are the ``func`` files, in ps. The budgets are 360 ps on inputs and 400 ps on
outputs (450 ps on ``done`` and ``irq``, the second output figure), and every ``-min``
budget is 0. The ``scan_shift`` files have the same reference registers and arrivals,
with 3,000 ps on both sides (at SS 3,289.9 ps in and 2,710.1 ps out). The mean is that of
the registers the mode clocks, and each reference register lies midway between its early
and late arrival within 0.01 ps of it.

In mode ``scan_shift`` the committed SDC holds ``scan_en`` at 1. That sets SE of the ten
ICGx1 gates to 1, and the kit's ICG model then has only a conditional arc with the
falling edge, so OpenSTA passes no rising edge through a gate and the flops behind the
gates have no check. The delivered ``scan_shift`` files therefore leave ``scan_en`` free,
so that every flop is timed. On the first hand-off build the files still held it, and the
netlist check found 16,022 endpoints without a check in that mode; it fails on such files
and passes on these.

The arrivals rest on the flow's SPEF, which is the one delivered. The sign-off command
extracts its own parasitics, and on its extraction of the same build the mean arrival is
later, with other reference registers (means in ps):

======  ===========  ===============  ====================================================  ====
Corner  Flow's SPEF  Sign-off's SPEF  Sign-off's reference register                         Gap
======  ===========  ===============  ====================================================  ====
SS      271.3        292.7            ``u_line_buffer.previous_q[7][51]``                   21.4
TT      203.1        228.2            ``u_depthwise_array.lane[11].u_lane.product_q[10]``   25.1
FF      164.4        191.8            ``u_line_buffer.second_q[5][32]``                     27.4
======  ===========  ===============  ====================================================  ====

On the sign-off's extraction every input delay of the delivered files would be 21 to 27 ps
larger, and every output delay as much smaller. The gap lies almost all in the clock
trunk. Its net from the clock root extracts at 4.3 kohm in the sign-off's SPEF and at
1.9 kohm in the flow's. Its wires in the DEF, 149 um on M7, 82 um on M6 and 16 um below,
carry a rule of five times the minimum width, and with the platform's resistance per
length they come to 3.2 kohm at the minimum width and 0.9 kohm at the rule's width,
before vias. The sign-off's figure is thus close to minimum-width wires, and the kit's
extraction rules list a resistance for the minimum width of each layer only. Of six other
nets compared in both SPEFs, five agree within 2% in resistance, and the short net from
the ``core_clk`` pin reads 198 ohm against 147 ohm. Setting the cut layers' resistance as
the sign-off's extraction script does, before the flow's extraction, changed no byte of
the flow's SPEF, so the vias are not the cause.

The same gap shows at the ports. At FF the sign-off gives ``s_axis_tdata[22]`` a hold
slack of +4.0 ps, and the Liberty model and the block on the flow's SPEF give +15.7 and
+15.8 ps. The integration notes tell the integrator to time input hold against the
sign-off's figure.

Read-back
---------

==============================  ==========  ================================================================
Check                           Result      Figures
==============================  ==========  ================================================================
LEF against GDS                 PASS        outline 157.356 x 203.31 um, 284 signal pins, VDD and VSS on M8
                                            and M9, 317 pin boxes found as pin shapes with their labels
Liberty, SS                     PASS        564 port slacks within 5 ps, largest -3.67 ps (``scan_in[6]``
                                            setup), +3.28 ps (``scan_in[5]`` hold)
Liberty, TT                     PASS        564 port slacks within 5 ps, largest -3.80 ps (``scan_in[5]``
                                            setup), +3.35 ps (``scan_in[5]`` hold)
Liberty, FF                     PASS        564 port slacks within 5 ps, largest -3.44 ps (``scan_in[5]``
                                            setup), +3.02 ps (``scan_in[5]`` hold)
Netlist and SDC, func           PASS        864 commands at each corner, none unmatched, ``check_setup`` clean
Netlist and SDC, scan_shift     PASS        863 commands at each corner, none unmatched, ``check_setup`` clean
==============================  ==========  ================================================================

The LEF check reads the abstract with its own small parser, so an unknown statement fails
it, and takes the layer numbers from the kit's technology file. Each LEF pin box must be a
pin shape of the same size in the GDS with the pin's label on it, and every label in the
GDS must be a LEF pin.

The Liberty check builds a top with one instance of the model and the netlist's ports,
reads the delivered ``func`` SDC of the corner, and compares the worst setup and hold slack
at every port bit with the routed block's own (DEF and SPEF with the project's SDC, one
OpenSTA session per corner). The model's clock-to-output arcs carry no derate, so the
SDC's derates must act on the instance as they do on the block's cells. With them, outputs
agree within 0.8 ps. With the derates taken off the instance (a first try), every output
came out about 23 ps better in the model. The tolerance is 5 ps, 0.6% of the period. The
model gives each input pin one capacitance where the block drives the routed input net,
and the inputs differ most: all twelve port bits that differ by more than 1.6 ps at SS are
``scan_in`` bits. These were not traced further. ``scan_en`` has no arc in the model and
no path in the block, because ``func`` holds it at 0. Worst port slacks in the model are
+63.2 ps setup (``s_axis_tvalid``, SS) and +15.1 ps hold (``s_axis_tdata[49]``, FF).

Scan chains
-----------

The eight chains were traced in the netlist from ``scan_in[i]`` through buffers and
inverters to ``scan_out[i]``. They hold 13,513 flops (seven chains of 1,689 and one of
1,690), in the same order as the flow's stitch table, and every scan flop of the netlist
is on a chain. Every flop is an SDFH with only QN, so the data is inverted at each of
them, and any inverters between two flops cancel in pairs. A bit shifted through a whole
chain leaves it inverted on chains 0 to 6 and true on chain 7.

Deliberate faults
-----------------

Each read-back check has a fault in the sign-off configuration (``[[fault]]`` with
``release = true``), which damages a copy of a view and requires the check to fail with a
given message. The release run plants them all; its record lists what each caught.

==================================  ================================================  ====================================
Fault                               Damage                                            Check must print
==================================  ================================================  ====================================
``handoff_lef_pin_moved``           ``done`` moved 0.5 um east in the LEF             ``no pin shape of that size there in
                                                                                      the GDS``
``handoff_liberty_arc_missing``     setup arc of ``irq_clear`` removed (SS)           ``irq_clear has no setup arc``
``handoff_liberty_delay_slow``      clock-to-output of ``done`` 10 ps longer (SS)     ``done setup slack``
``handoff_sdc_unknown_port``        ``irq_clear`` named ``irq_clr`` (func, SS)        ``port 'irq_clr' not found``
``handoff_sdc_sources_helper``      the SDC procedures sourced again (func, FF)       ``it sources another file``
==================================  ================================================  ====================================

Manifest
--------

.. code-block:: text

   Commit: 1f82a235bcff443af42e73aa7c01daf5f64967d0
   Working tree: clean
   Build: build/peipus_se/results
   Build inputs that differ from this checkout: none

          bytes  sha256                                                            file
       81641730  3f4a1db4bf9d5b484e48de4f5ddde80469458c9faac9aaff44fd3beb1de3e082  peipus_se.gds
          46965  c8d14a0b165586397b97b5cf271a08673a037855af1aa4eb5f79a935bb050616  peipus_se.lef
       68252126  c671028084fc5be1d52d0d463a60b7911f7f0de1d896ba88c74c3610c59bc0f6  peipus_se.spef
        8669970  45b8803ed3a7aad352def00508280988eaa82671261b6abc43c81af90ea79828  peipus_se.v
         744578  55ea7ffc6937378264465d91285aad147fc3232295a427733984bfa2bf6478b7  peipus_se_fast.lib
          89479  ee992081dad20b257d3cf5aee80bb01ec904687e8fbaf7653f976527aad112d3  peipus_se_func_fast.sdc
          89491  30666e9ea4f47d04891ba74a7dcc3e57a7885210dfeb31536650d52b062d4fff  peipus_se_func_slow.sdc
          89481  47d0bd665e0bb337c4375e65403b9271f40b86d6f6192f73b9f7bfcf1a395103  peipus_se_func_typical.sdc
          89929  24e18acda39b19f6444984e249c25fef2be233d7269f7956ac0c14aebd2838ef  peipus_se_scan_shift_fast.sdc
          89941  82226050324221f10b17f61cd6b61d4c33de06d5f94fbea4798631b7417b1f4c  peipus_se_scan_shift_slow.sdc
          89931  851a75a92feb6ec5f37b76e91fbed87a954599f98644ea9301912db4ebebab27  peipus_se_scan_shift_typical.sdc
         746337  f8b1960b85be5f710e256c7937eaba540acab040bbfe6b8e9dd5e882a2dd6011  peipus_se_slow.lib
         762171  78020d6c276cc4fb19a79ba14a61f33d7f8619b2507368c38a4e6925e2a08c4f  peipus_se_typical.lib
        1057644  61dfe1a7380bb0028209ba3790e1e82f7da6918823d3e031ded8b1d6f9d867c6  scan_chains.tsv
           2635  d5bb59a08847975e522d69e3f75a10ab714ff2102b58ccb52806845f2811523f  scan_chains.txt
           1381  27a7440164d20a0660c1c546824b3e32450f3dbe4ed333b5adcbc6e76b106f6e  slice_map.tcl
           6292  ed5c640113f39a1c77983a9c1be4431eb394b37c1c3f4b8a7acf4a3b104b403f  slices.tcl

The hand-off set of release 1.0 (commit afabb24), collected and read back the same way,
is the same file for file but for time stamps inside the GDS. Its manifest is in the
record of release 1.0.

Not run
-------

There is no Liberty view of mode ``scan_shift``, so the Liberty check covers ``func``
only. The netlist and SDC check reads no parasitics. The abstract's obstructions were not
checked against the layout. The slice script was not run on the delivered netlist, and
the chain description was traced but not simulated (``make scan-flush`` simulates the
flow's netlist, which is the delivered one byte for byte, and passed on this build). The
delivered SPEF is a byte copy of the build's, which the constraint script and the Liberty
reference read, and was not read back on its own.
