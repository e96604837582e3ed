Release 1.2 ECO: irq_on_done from spare cells
==============================================

Release 1.2 adds the descriptor bit ``irq_on_done`` (bit 66), which sets ``irq`` at the end of
an error-free job too.
It is the first real use of the metal-only ECO stage, on release 1.1's routed database.
The RTL change is ``eco/irq_on_done.patch``, the testbench and model change
``eco/irq_on_done_bench.patch``, and the change script ``eco/irq_on_done.tcl``
(plan, section Release 1.2).
The runs below were made in ``/work/main`` on a copy of the release 1.1 build, and the
figures were read again from the release run of the same commit (record
``2026-12-23-release-1.2.rst``), which gave the same database.

First route
-----------

The first version of the script had no hold delay.
It routed clean, but the layout tool's own extraction gave hold at FF of -20.0 ps at the new
register, from ``s_axis_tdata[66]``::

    180.3   u_line_buffer.second_q[3][39]$_DFF_P_/CLK   (reference register of the input delays)
    204.1   data arrival at spare_stream_in_0_SDFHx1_0/D (input buffer, inverter, AOI22)
    207.8   spare_stream_in_0_SDFHx1_0/CLK
    224.1   data required (10.0 ps uncertainty, 6.2 ps library hold)
    -20.0   slack (VIOLATED)

The register's leaf comes 27.5 ps after the reference register and the port path is 23 ps
long.
Three spare inverter pairs ahead of the inverter fixed it without a new cell. They were taken
from the groups nearest the input buffer that had two free inverters.

Layers
------

The frozen check, run once with every layer listed, found the change's wires and vias on M1
to M7 and V1 to V6, and nothing on V0, V7, M8, V8, M9 or V9.
Two attempts to keep the upper layers were tried and not kept:

================================  ===========================================================
Top layer for the rerouted nets   Result
================================  ===========================================================
M4 (``set_routing_layers``)       606 router violations left (236 end-of-line keep-out,
                                  146 shorts), stage failed
M6 (``set_routing_layers``)       clean, but the global route rerouted 1,678 nets and the
                                  frozen check still found changes on M7
M7, as the block                  clean, 32 nets rerouted (kept)
================================  ===========================================================

Lowering the layer range on the routed database changes the router's view of every net, not
only the touched ones.
The sign-off configuration ``signoff/peipus_se_eco.toml`` therefore freezes V0, V7, M8, V8, M9
and V9, with the base layers, pins, pin order, outline, ports and clock tree.
Each of the 13 changed layers (M1 to M7, V1 to V6) is a new mask.

Spares used
-----------

15 of the 702 spare cells, from ``spare_use.tsv`` of the stage:

=================  ========================  ====================================================
Group              Cell                      Use
=================  ========================  ====================================================
``stream_in_0``    ``SDFHx1_0``              register ``irq_on_done``, chain 0 position 630
``stream_in_0``    ``NOR2x1_0``              state bits 1:0 are 11
``stream_in_0``    ``NAND2x1_0``             state bits 3:2 are not 00
``stream_in_0``    ``INVx2_0``               state bits 3:2 are 00
``stream_in_0``    ``NAND2x1_1``             not ``STATE_JOB_BODY``
``stream_in_0``    ``INVx2_1``               ``STATE_JOB_BODY``
``stream_in_0``    ``INVx2_2``               ``s_axis_tdata[66]`` inverted
``stream_in_0``    ``AOI22x1_0``             load or hold mux of ``irq_on_done``
``stream_out_2``   ``INVx2_0``, ``INVx2_1``  hold delay of ``s_axis_tdata[66]``, pair 1
``grid_3_0``       ``INVx2_0``, ``INVx2_1``  hold delay, pair 2
``sequencer_0``    ``INVx2_0``, ``INVx2_1``  hold delay, pair 3
``grid_1_0``       ``NAND2x1_0``             ``head_data_q[7]`` or ``irq_on_done``, into the B2
                                             input of ``_087355_`` (AO32), the ``irq`` set term
=================  ========================  ====================================================

No cell was added, removed, moved or resized (stage check and sign-off ``frozen``:
cells_added, cells_removed, cells_resized and cells_moved all 0, nets_rerouted 32).
The register takes the scan input and scan enable of ``u_stream_in.header_length_q[5]``,
1.1 um away, and drives that flop's scan input from ``QN``.

Timing of the new paths
-----------------------

``make eco-paths`` and ``make eco-paths-before``, on the sign-off's parasitics, in ps:

===============================================  ==========  ===========  ==========  ===========
Path                                             Setup SS,   Setup SS,    Hold FF,    Hold FF,
                                                 before      after        before      after
===============================================  ==========  ===========  ==========  ===========
``s_axis_tdata[66]`` to the register, func                   +296.6                   +15.5
``s_axis_tdata[66]`` to the register, scan_shift                                      +13.0
chain link into the register (SI), scan_shift                                         +21.6
register to the next flop's SI, scan_shift                                            +38.9
``irq`` D, worst (from ``m_axis_tready`` /       +211.1      +212.2       +24.8       +24.8
``irq_clear``), func
register to ``irq`` D, func                                  +542.0                   +85.9
design worst, func                               +50.3       +50.3        +13.2       +13.2
design worst, scan_shift FF hold                                          +13.2       +13.0
===============================================  ==========  ===========  ==========  ===========

The register's hold in scan_shift at FF (+13.0 ps) is now the worst hold of that mode, above
the 8 ps margin.
The register counts as a port register: the sign-off's ``clocks`` check gives 867 port
registers (866 before) and the largest distance from the mean is still 9.6 ps at FF.

Chains
------

Chain 0 grows from 1,689 to 1,690 flops and now passes a bit through uninverted.
The floorplan check on the ECO's database and the hand-off chain table count 13,514 flops on
eight chains and 77 free spare flops outside them.
Before the change, the floorplan check failed on this database with "chain 0 takes the spare
flop spare_stream_in_0_SDFHx1_0" and 1,059 flops outside every chain, because it stopped at
any spare flop by name.
It now skips only spare flops whose D input is still on a tie cell.

What failed on the way
----------------------

The first whole sign-off of the ECO's configuration failed ``bench``, ``coverage``,
``gatesim`` and ``mutants`` on the new run ``+test=irq`` ("unknown test 'irq'"), because the
patched copy had been made before the testbench patch was added.
``make signoff`` makes the copy again (``eco-synth`` depends on ``eco-source``), and the same
checks then passed (bench 15 of 15, coverage, gatesim 24 of 24, mutants with the six survivors
of release 1.1).
The routed checks of that run passed: frozen 12 of 12, equiv, rtl, slack, electrical, clocks,
routing, DRC on its 68 windows and LVS.
