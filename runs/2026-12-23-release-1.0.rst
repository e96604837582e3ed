Closing sign-off and release 1.0
================================

The closing run built the block from a clean clone of commit 1f82a23 with an empty
``build/`` (a link to a new folder under ``/var/cache``) on a newly set up machine, and
ran everything on that one routed database, in this order and at eight threads:

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"
   make handoff NUM_CORES=8
   make handoff-check NUM_CORES=8
   signoff run signoff/peipus_se.toml --release -j 8 --out build/signoff_release
   make picture

``make signoff`` built RTL to GDS and the views in 2 minutes, and the sign-off command and
``make checks`` took 24 minutes. ``make handoff`` took 7.5 minutes, ``make handoff-check``
5.5 and the release run 25.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first line is ``signoff run signoff/peipus_se.toml --record`` inside ``make signoff``,
whose figures went to ``runs/signoff.csv`` unchanged from the rehearsal of the same
commit. The second is the release run, which planted the 12 faults that commit had and
caught them all.

Release 1.0
-----------

Release 1.0 is commit afabb24. It adds to 1f82a23 a fault for the slice check's spread
rule, the tool notes, and these documents, and changes no RTL, constraint or flow
script. The same five commands ran on a clean clone of it with an empty ``build/``, and
gave the same two verdict lines:

.. code-block:: text

   SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the sign-off report was the same as in the closing run of 1f82a23 but the
bench's own simulation time, every own check printed the same line, every read-back
check passed with the same figures, and the release run caught all 13 faults, the new
one included. Of the hand-off files only the GDS differs, in the time stamps of its
library and cell headers (one BGNLIB and 173 BGNSTR records), and the picture came out
byte for byte the same. ``make signoff`` took 20 minutes, ``make handoff`` 6,
``make handoff-check`` 4 and the release run 17.5. The manifest of release 1.0:

.. code-block:: text

   Commit: afabb244f39c5f78fa6cb3db93e5726535d9a3ee
   Working tree: clean
   Build: build/peipus_se/results
   Build inputs that differ from this checkout: none

          bytes  sha256                                                            file
       81641730  d72fc4a27f9057ab2d89c42644bf895de4328ba1ec5fe94dddf4555e9c973980  peipus_se.gds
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

Sign-off figures
----------------

From the report of the ``--record`` run.

===================================  =====================================================
Figure                               Value
===================================  =====================================================
Setup slack, ``func``                +36.3 ps SS, +191.2 ps TT, +257.0 ps FF
Hold slack, ``func``                 +15.3 ps SS, +9.5 ps TT, +3.9 ps FF
Setup slack, ``scan_shift``          +6.53 ns SS
Worst setup path                     ``u_pool_scale`` read data to
                                     ``u_pool_gate.requant_accumulator[25]``
Worst hold path (FF)                 ``u_stream_in.slot[0].beat_q[80]`` to the write data of
                                     ``u_weights_depthwise``
Worst input-port hold (FF)           +4.0 ps, ``s_axis_tdata[22]``
Clock latency, skew, slew (TT)       292.7 ps, 38.1 ps, 30.3 ps
Port registers from the mean         22.2 ps SS, 18.1 ps TT, 18.7 ps FF (866 registers)
Static IR drop                       VDD 1.87% (13.1 mV), VSS 1.63% (11.4 mV)
Power at the workload, TT            95.9 mW, SRAMs 65.8 mW, leakage 1.4 mW
Router and DRC violations            0 and 0 (68 of 336 windows; 40,346 markers in 13
                                     rules that stock blocks break too)
Cells                                51,971 synthesized, 69,381 placed
Die, core                            157.356 x 203.310 um (31,992 um2), 153.036 x 198.990 um
Wire length                          409,649 um, 595,859 vias
Coverage                             98.6% lines, 98.4% branches
Mutants                              26 of 30, 18 of 20
Goals                                26,421 cycles (at most 27,000), 31,992 um2 (at most
                                     32,000)
===================================  =====================================================

Own checks
----------

``make checks`` on the same build:

.. code-block:: text

   PASS insertion slow: 300.1 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 17.1 ps of the mean (limit 30)
   PASS insertion typical: 224.2 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 11.0 ps of the mean (limit 30)
   PASS insertion fast: 180.3 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 10.8 ps of the mean (limit 30)
   PASS vt_mix: SLVT 0.4% of 69381 cells (limit 32%)
   PASS slices: 0 of 2560 registers outside their column, expansion spread 12.6 ps, projection spread 13.2 ps (limit 25 ps)
   PASS scan_flush: 0 of 8 chains wrong, 13513 flops, 1946 shifts
   PASS scale_latency: 5 cycles from the scale SRAM address register to the projection operand registers, seen on 6 of 8 reads (limit 8)
   BENCH PASS

The last line ends the four-state reset check. The floorplan check runs in CI on the
placed build and passed there (clean clone of 1f82a23, ``.ci/run``, 6 minutes).

Worst accumulate-path setup slack by lane at SS, in ps, from ``make check-slices``:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Array       0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Expansion   121.5  115.6  113.2  113.3  114.7  117.1  112.1  111.3  123.7  121.8  119.9  122.9  116.2  115.2  111.0  115.3
Projection  102.1  112.8  110.0  104.7  111.7  113.9  103.7  109.3  103.2  104.3  103.2  100.7  113.0  113.4  101.6  100.9
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

These are the same to the tenth of a picosecond as the rehearsal of the same commit in
the record of the lane spread, so the build repeated exactly on the new machine.

Own checks on the sign-off's parasitics
---------------------------------------

The insertion and slice checks read the flow's SPEF. Both were also run by hand on the same
build with the sign-off's own SPEF of each corner (``CHECK_SPEF``):

.. code-block:: text

   PASS insertion slow: 333.8 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 22.2 ps of the mean (limit 30)
   PASS insertion typical: 263.1 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 18.1 ps of the mean (limit 30)
   PASS insertion fast: 221.6 ps at u_weights_depthwise.u_macro/clk (limit 350), port registers within 18.7 ps of the mean (limit 30)
   PASS slices: 0 of 2560 registers outside their column, expansion spread 11.2 ps, projection spread 14.7 ps (limit 25 ps)

On the sign-off's extraction the mean register arrival is 21 to 27 ps later and the
latest clock pin 34 to 41 ps later. The difference lies in
the clock trunk, whose wide wires the sign-off's extraction reads at about the resistance
of minimum-width wires (4.3 kohm against 1.9 kohm for the trunk net). The record of the
hand-off has the figures. Both checks still pass, with 16 ps to spare on insertion at SS.

Faults
------

The release run plants every ``[[fault]]`` of the sign-off configuration on a copy of the
build and requires its command to fail with the given message. The release run of
afabb24 caught each of the 13:

====================================  =====================================================  ==========================================
Fault                                 Bad input                                              The check printed
====================================  =====================================================  ==========================================
``floorplan_unmirrored_macro``        ``u_weights_reduce`` placed R0 instead of MY           ``FAIL  orientation: u_weights_reduce R0``
``vt_mix_slvt_buffers``               every LVT buffer and inverter made SLVT in the DEF     ``FAIL vt_mix: SLVT``
``slices_register_in_next_column``    an expansion lane 5 register moved into lane 6's       ``outside its column:
                                      column                                                 u_expansion_array.lane\[5\]...``
``slices_lane_spread_loaded_lane``    expansion lane 3's accumulator data nets at forty      ``FAIL slices: 0 of 2560 registers outside
                                      times their capacitance in the SPEF                    their column, expansion spread 66.8 ps``
``insertion_slow_clock_trunk``        the clock trunk at four times its resistance in        ``FAIL insertion slow``
                                      the SPEF
``scan_flush_skipped_flop``           chain 3 skips its flop 100 in the netlist              ``FAIL scan_flush: 1 of 8 chains wrong``
``scale_latency_extra_stages``        four more register stages on the scale path (RTL)      ``FAIL scale_latency: 9 cycles``
``reset_check_irq_without_reset``     the reset of ``irq`` removed (RTL)                     ``irq is x``
``handoff_lef_pin_moved``             ``done`` moved 0.5 um east in the LEF                  ``no pin shape of that size there in the
                                                                                             GDS``
``handoff_liberty_arc_missing``       setup arc of ``irq_clear`` removed (SS)                ``irq_clear has no setup arc``
``handoff_liberty_delay_slow``        clock-to-output of ``done`` 10 ps longer (SS)          ``done setup slack``
``handoff_sdc_unknown_port``          ``irq_clear`` named ``irq_clr`` (func, SS)             ``port 'irq_clr' not found``
``handoff_sdc_sources_helper``        the SDC procedures sourced again (func, FF)            ``it sources another file``
====================================  =====================================================  ==========================================

Hand-off
--------

The hand-off set of the closing run's build and its read-back are in the record of the
hand-off views. All read-back checks passed. Its manifest:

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

Compared with the first whole sign-off
--------------------------------------

================================  =====================  =====================
Figure                            69457cf                1f82a23
================================  =====================  =====================
Setup slack, SS                   +36.4 ps               +36.3 ps
Hold slack, FF                    +3.9 ps                +3.9 ps
Insertion delay, SS               300.1 ps               300.1 ps
Port skew, SS                     22.2 ps                22.2 ps
IR drop                           1.87%                  1.87%
Lane spread, expansion            25.2 ps                12.6 ps
Lane spread, projection           15.1 ps                13.2 ps
Placed cells                      69,402                 69,381
Own checks                        one failing            all pass
================================  =====================  =====================

The worst setup path starts at the read data of ``u_pool_scale`` in both builds.

Not run or not judged
---------------------

The DRC deck ran on 68 of the die's 336 windows, as the sign-off command draws them, and
13 rules that stock blocks break are not judged. LVS traced metal and vias to the cells'
pins with the SRAMs as black boxes, and extracted no device. The SRAM timing and power
views are typical only, so SRAM paths, power and IR drop are estimates. Dynamic IR drop
was not analysed. The six surviving mutants change no output and are listed in the
testbench documentation.
