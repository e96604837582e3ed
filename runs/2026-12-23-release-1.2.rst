Release 1.2
===========

Release 1.2 is commit 3e94420: the metal-only ECO that adds ``irq_on_done`` on release 1.1's
routed database (ECO record ``2026-12-23-release-1.2-eco.rst``).

Run
---

In a clean clone of 3e94420 with an empty ``build/`` (a link to a new folder under
/var/cache), at 8 threads:

- ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"``, which builds release 1.1's
  database and signs it off, runs ``make checks``, makes the patched copy, its synthesis and
  the ECO, signs off ``signoff/peipus_se_eco.toml`` and runs ``make eco-checks``;
- ``make handoff`` and ``make handoff-check`` (the ECO's database), and the same with
  ``HANDOFF_DATABASE=block`` (release 1.1's set, which that configuration's faults read);
- ``make eco-paths eco-paths-before``;
- ``signoff run signoff/peipus_se_eco.toml --release -j 8`` and
  ``signoff run signoff/peipus_se.toml --release -j 8``.

Verdicts::

    SIGNOFF PASS peipus_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS peipus_se_eco: 31 passed; not applicable: antenna, rebuilt, levels      (release)
    SIGNOFF PASS peipus_se: 30 passed; not applicable: frozen, antenna, rebuilt, levels  (release)

Both release runs caught 14 of 14 faults, and ``record`` passed 18 of 18 on the ECO's
configuration with the rows that this run's ``--record`` wrote into ``runs/signoff.csv``.
Every own check passed on both databases.
On the ECO's: insertion 323.4, 245.9 and 201.3 ps at SS, TT and FF with port registers
within 5.0, 6.3 and 9.6 ps of the mean, SLVT 0.3%, slices 0 of 2,560 outside with spreads of
21.4 and 12.7 ps, scan flush of 8 chains and 13,514 flops, scale latency 7 cycles, the
four-state reset check on the patched RTL, and the floorplan check with 13,514 of 13,514 scan
flops on the chains.
The first attempt of this run, on commit 26eb93c, was stopped: the own checks' makes, which
a recipe starts, do not inherit make's ``-o``, so they rebuilt the ECO's folder from a
synthesis of the frozen RTL after its sign-off had passed.
Commit 3e94420 gives that folder's database to every such make (``GIVEN_DATABASE``), and
the checks above ran on the ECO's database.

Hand-off
--------

``make handoff-check`` passed: the abstract LEF against the GDS, and equal to release 1.1's
line for line; every Liberty view within 5 ps kinder and 10 ps harsher of the block, with the
largest kinder difference 3.69 ps at SS (``scan_in[7]`` hold), 3.10 ps at TT and 2.89 ps
at FF (``scan_in[3]``), so the aim of 3 ps is missed at SS and TT (on the pending list);
the netlist with every delivered SDC.
Manifest (commit 3e94420, ``build/peipus_se/eco/handoff``), SHA-256 first 12 characters::

    peipus_se.gds                   82757894  627e777d46ee
    peipus_se.lef                      46965  c8d14a0b1655
    peipus_se.spef                  96391320  a13cf184554c
    peipus_se.v                      8842818  6182a99f48e9
    peipus_se_{slow,typical,fast}.lib          557713b64103 583cd58d8cc0 51820451b261
    peipus_se_scan_shift_{slow,typical,fast}.lib  9a6daaadd98f 3b0d51ece235 5000783ed830
    peipus_se_func_{slow,typical,fast}.sdc     5bc0075a20bc 86e0e0b2b52e 9d113b4a2f93
    peipus_se_scan_shift_{slow,typical,fast}.sdc  183812fdbfd2 ffeb7a5dea74 74b163b06a66
    scan_chains.tsv, scan_chains.txt           4496915f270f fe55cc4538cf
    slices.tcl, slice_map.tcl                  ed5c640113f3 27a7440164d2
    spare_map.tsv                      53176  55dffb03096e

DRC coverage
------------

The sign-off's own draw of the release run and 25 draws with ``--seed 1`` to ``--seed 25``
(each ``signoff run signoff/peipus_se_eco.toml --only drc --seed N -j 3`` with its own
``--out``) each read 68 windows and found no violation (stock markers aside).
The draws ran on the development build of the ECO, whose DEF and netlist equal the release
build's and whose GDS KLayout's layout comparison finds identical.
``scripts/drc_windows.py`` over the 26 folders counts 258 distinct windows of the 336, so 78
windows were not read by the deck.
It names windows by the 10 um grid cell that their shapes cover most, and four read windows
fall on a cell that another read window also takes, so the 82 grid cells below hold the 78
unread windows and 4 read ones (column, row; columns of 9.835 um from the west edge, rows of
9.681 um from the south edge)::

    (0,3) (0,4) (0,19) (0,20) (1,19) (1,20) (2,20) (7,6) (8,2) (8,3) (8,4) (8,5) (8,6) (8,7)
    (8,8) (8,12) (8,14) (8,15) (8,16) (8,18) (8,19) (8,20) (9,1) (9,2) (9,4) (9,6) (9,7)
    (9,12) (9,13) (9,14) (9,15) (9,16) (9,18) (9,20) (10,0) (10,1) (10,2) (10,5) (10,6)
    (10,7) (12,0) (13,0) (13,1) (13,2) (13,3) (13,4) (13,5) (13,6) (13,7) (14,0) (14,1)
    (14,2) (14,3) (14,4) (14,5) (14,6) (14,8) (14,12) (14,13) (14,14) (14,15) (14,16)
    (14,18) (14,19) (15,0) (15,1) (15,2) (15,3) (15,4) (15,5) (15,6) (15,7) (15,8) (15,12)
    (15,13) (15,14) (15,15) (15,16) (15,17) (15,18) (15,19) (15,20) 

The draws are not uniform: 26 draws of 68 would leave about one window of 336 unread if they
were.

What the unread grid cells hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We mapped the 82 grid cells on the release run's ECO database with

.. code-block:: text

    $PYTHON_EXE scripts/drc_unread_map.py peipus_se/eco/results/6_final.def --cells CELLS

in that run's build folder, where CELLS holds the list above.
The script reads the DEF with the kit's technology LEF, the L and SL cell LEFs and the three
macro LEFs, cuts the die into the same 16 by 21 grid as ``scripts/drc_windows.py``, and lists
for each grid cell the macros over it, the placement blockages, the standard cells, the signal
wire segments per layer and the supply shapes per layer.
Every one of the 82 grid cells holds shapes of ours.
None is a macro abstract alone, because straps of the power grid on M5 and M6 run through
every grid cell of the die, over the macros too.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Class
     - Cells
     - Grid cells
     - Macros under them
   * - Our cells
     - 20
     - (0,3) (0,4) (0,19) (0,20) (1,19) (1,20) (2,20) (7,6) (8,8) (12,0) (13,0) to (13,7)
       (14,8) (15,8)
     - ``u_weights_projection`` under (7,6) and (8,8), ``u_weights_gate_expand`` under
       (13,0) to (13,7) and (14,8), none under the rest
   * - Macro with our wires over it
     - 54
     - (8,2) to (8,7) (8,12) (8,14) to (8,16) (8,18) to (8,20) (9,1) (9,2) (9,4) (9,6) (9,7)
       (9,12) to (9,16) (9,18) (9,20) (10,0) to (10,2) (10,5) to (10,7) (14,0) to (14,6)
       (14,12) to (14,16) (14,18) (14,19) (15,12) to (15,20)
     - ``u_weights_projection`` (11 cells), ``u_weights_reduce`` (11), ``u_weights_expansion``
       (14), ``u_weights_depthwise`` (16), ``u_weights_gate_expand`` (7), ``u_line_buffer_0``
       (2), ``u_line_buffer_1`` (4), ``u_line_buffer_2`` (2)
   * - Our wires, no macro
     - 8
     - (15,0) to (15,7)
     - none: the strip east of ``u_weights_gate_expand`` under the placement blockage from
       x 146.27 to 155.20 um
   * - Macro abstract only
     - 0
     - none
     -

Grid cells in column 9 lie on two macros each (``u_weights_projection`` and
``u_weights_reduce`` in rows 1 to 7, ``u_weights_expansion`` and one or two line buffers in
rows 12 to 20), so the macro counts add up to more than 54.

So the unread windows that hold our standard cells are these 20.
Eleven of them hold logic cells, 174 in all: (0,3) 23, (1,19) 2, (7,6) 38, (8,8) 5, (12,0) 56,
(13,4) 3, (13,5) 3, (13,6) 7, (13,7) 32, (14,8) 3 and (15,8) 2.
The other nine, (0,4) (0,19) (0,20) (1,20) (2,20) and (13,0) to (13,3), hold only fill, decap
and tap cells.
Our signal wires run through 56 of the 82 grid cells: 17 of those with our cells, 38 of those
over a macro (mostly M5 to M7 across the weight memories and line buffers, up to 1,016 um of M6
in (8,18)), and (15,7).
The other 23 hold supply shapes and block pins only: (14,0) to (14,6) over
``u_weights_gate_expand``, (15,12) to (15,20) over ``u_weights_depthwise``, and (15,0) to (15,6).

The same script over all 336 grid cells puts 258 in the first class, 70 in the second and 8 in
the third.
The 82 grid cells of the list take 20 of the 258, 54 of the 70 and all 8.
A grid cell of the list holds a median of 35 signal wire segments, against 2,510 for one
outside it.
The unread windows are therefore the sparse ones, macro areas and the die's edges, which
suggests that the draw favours windows with more wiring and that further seeds of the same GDS
will mostly read the dense windows again.
The 4 read windows among the 82 grid cells cannot be told from the unread ones, because the
draws' folders are gone.

``make drc-draws`` and ``make drc-coverage`` (``flow/drc.mk``) run a set of draws on another
GDS, each with its own ``--out``, and then this map over the grid cells that none of them read.
They have not been run.
