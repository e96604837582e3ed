First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (all units wired, ``LANES`` = 16) was run with
``make synth`` at the slow corner, LVT cells, against the 893 ps clock of mode ``func``.
The cell count by unit comes from ``make synth-by-unit``, the same build with the cells
grouped into their modules. Both builds give the same total. The RTL was still being
edited, and these figures are for its state at 23:00, before it was committed. A build
an hour earlier, before the last control fixes, gave 52,082 cells and 13,239 registers.

The netlist has 51,881 cells, 13,513 of them flops, and 7,770 um2 of standard cells
beside the 8,497 um2 of the ten macros. Synthesis estimates that the clock is met with
4 ps to spare, once wires, the clock tree and port buffers are counted. Every flop is a
DFFHQN, which has a scan twin, and the ten clock gates of the RTL are kept.

======================  ==========  =========  ==================================
Unit                    Cells       Flops      Estimate in the plan (cells)
======================  ==========  =========  ==================================
Stream interface        3,631       1,287      2,500
Sequencer               1,128       319        1,500
Expansion array         8,946       1,795      8,000
Depthwise array         11,519      3,580      11,000
Pooling and gate        8,263       3,061      4,000
Projection array        11,211      2,869      12,000
Requantizers (3)        5,513       595        6,000
Top and wrappers        1,670       7
Total                   51,881      13,513     45,000 before repair
======================  ==========  =========  ==================================

The depthwise array includes its line buffer and column delay (4,322 cells, 2,200 flops),
and the projection array its output packer. The top holds the reset register and the
port buffers, and the wrappers hold the ties of the SRAM and clock gate wrappers.

The count is 15% over the plan's 45,000 before repair, and the pooling and gate unit is
twice its estimate. It holds 3,061 flops, against the 1,280 of the pooling partials that
the plan counted. The total stays well inside the specification's ceiling of 98,000
cells, so 16 lanes stay. At 54% starting utilization the core is 153.2 x 199.3 um, within
1% of the plan's 152 x 198 um, and the macro map needs no change.

Synthesis warned that four reads of registered arrays can pass their last entry
(``record_hold_q`` in the expansion and depthwise arrays, ``expand_hold_q`` in
``pool_gate``, ``slot`` in ``line_buffer``). Simulation gives X there and the netlist any
value. These were reported for the RTL to fix, and are not yet checked against the
netlist.
