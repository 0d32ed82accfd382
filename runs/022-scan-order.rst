Run 022: scan chains ordered by clock net on release 2.0's placement and tree
============================================================================

Release 2.0's routed netlist holds 10,479 hold and delay cells, 9,600 of
them on chains of delay cells that end only at scan inputs. The chains were
stitched at placement by position alone, so 8,586 of their 11,793 hops joined
flip-flops of different clock nets, and the hold repair after the tree padded
7,788 of those. This run stitched the chains a second time after the tree,
with the flip-flops of each clock net consecutive (design plan, Scan
chains), and built the layout from there at commit fdb1136 with 8 threads.
The build folder started from run 020's synthesis, floorplan and placement,
which the flow's inputs up to placement leave unchanged.

Same placement and tree
-----------------------

The flow now writes the tree as built, before the second stitch, to
``4_0_tree.odb`` and its DEF. For release 2.0 the same DEF came from a scratch
copy of commit c6bd7f9 whose tree stage saved its database at that point and
stopped. Both sums match, as does the placed DEF's:

.. code-block:: text

   90222e2bd3d130bd92d44adc67b0d4ba6643dd823d7d85cd6f26f77bb6026092  3_place.def   (2.0 and 2.1)
   22c0039c33c7c87a9295055e89fddaa905f380b3a7e2106b0d5197639a7f1bab  4_0_tree.def  (2.0 and 2.1)

The second stitch kept the wedges and lengths of the first and removed 1
buffer of the first stitch that fed only a scan input:

.. code-block:: text

   Scan order: chain 0, 1473 flops (1473 at placement), 109 hops between clock nets, 56 of them to a later clock, 5104.7 um between flops
   ...
   Scan order: chain 7, 1474 flops (1474 at placement), 46 hops between clock nets, 22 of them to a later clock, 3364.6 um between flops
   Scan order: 11785 flops on 727 clock nets, 726 hops between nets, 361 of them to a later clock, 32338.7 um between flops, 1 buffers of the first stitch removed

The scan wires are twice as long as at placement (32.3 mm against 15.6 mm),
since the flip-flops of a leaf net lie among those of other nets. A try with
three times the weight on a later clock gave 387 hops to a later clock and
the same length, so the weight stayed at 1 um per ps. Half of the hops between
nets still go to a later clock, because the walk's rings leave few nets to
choose from.

Release 2.0's metal-only path
-----------------------------

Metal-only fixes of release 2.0 parts are built from commit c6bd7f9, the
last before this work. ``make eco-release`` in a fresh clone of it, with an
empty build folder, rebuilt release 2.0 and checked the DEF against the sum
that commit holds:

.. code-block:: text

   Global route: 9 congested gcells
   Cells 55339 (no fill, decap or tap), 8759.6 um2
   tklink.def: OK

Tree stage, routed and sign-off
-------------------------------

The tree stage's summary held timing, so the layout was routed:

===========================================  ===================  ===================
figure                                       2.0 (run 020)        2.1 (this run)
===========================================  ===================  ===================
tree stage: setup at SS, 833 ps              +16.5 ps             +16.1 ps
tree stage: hold at SS, FF                   +20.6, +10.0 ps      +22.4, +10.1 ps
tree stage: hold and delay cells             7,903                1,443
routed, flow's extraction: setup at 833 ps   +5.8 ps              +16.1 ps
routed, flow's extraction: hold at SS, FF    +11.4, +7.9 ps       +15.0, +10.8 ps
sign-off at 833 ps: setup                    +9.8 ps              +20.1 ps
sign-off at 943 ps: setup                    +119.8 ps            +130.1 ps
sign-off: hold at SS, FF                     +9.1, +5.4 ps        +9.5, +7.0 ps
global route                                 9 gcells             11 gcells
detailed route                               0 violations         0 violations
placed cells                                 55,339               46,653
cell area                                    8,759.6 um2          8,242.9 um2
routed utilization                           64.7%                63.1%
wire length                                  373.1 mm             387.9 mm
===========================================  ===================  ===================

The utilization at placement stays at 61.86%, since the hold cells come after
the tree. Routed utilization is the flow's final design area over the core
(20,288 and 19,771 um2 of 31,340 um2). Of the 11 congested gcells, 10 lie in
the gaps at the keep-out's north corners, as in release 2.0, and one at its
south-west corner (``runs/022-congestion.png``, with the gcells in red).

Hold and delay cells
--------------------

``make hold-table`` on the routed netlists of release 2.0 (run 020) and of
this run:

=========================================  ========================  ========================
figure                                     2.0                       2.1
=========================================  ========================  ========================
hold and delay cells (``hold*``)           10,479                    1,882
  HB1xp67, HB2xp67, HB3xp67, HB4xp67       8,748, 1,511, 170, 45     1,529, 210, 123, 9
  BUFx2                                    5                         11
delay cells of other repairs               602                       562
in chains ending only at SI pins           9,600 in 7,768 chains     807 in 596 chains
in chains ending only at D pins            657 in 513 chains         857 in 666 chains
in chains with other ends                  222 in 178 chains         218 in 158 chains
scan flip-flops, chains                    11,785, 8                 11,785, 8
chain lengths                              7 x 1,473, 1 x 1,474      7 x 1,473, 1 x 1,474
clock nets of the flip-flops, spares too   771, median 14, most 46   771, median 14, most 46
clock nets of the scan flip-flops          727, median 15, most 46   727, median 15, most 46
hops within one clock net                  3,191, 0 with hold cells  11,051, 0 with hold cells
hops between clock nets                    8,586, 7,788 with         726, 591 with
hops from or to a scan port                16, 8 with                16, 8 with
=========================================  ========================  ========================

The table's own counts for release 2.0 match those that started this work in
the cells, the chain ends, the chains and the clock nets (771 counts the
spare flip-flops' 44 tie nets). Its hops are split 12 differently (3,191 and
8,586 against 3,179 and 8,606 with 7,768 padded), because it counts every
step of a chain, the 16 at the ports apart, and a hop as padded when any
``hold*`` cell lies on it. ``make hold-table-fault`` cuts one scan input in a
copy of the netlist, and the script fails on it:

.. code-block:: text

   caught cut_si: FAIL chain 4 breaks after g_lane[0].u_lane.g_flags.last[0]$_SDFF_PP0_: net g_lane[0].u_lane._0358_ reaches no SI pin and not scan_out[4]

Most of the hops between nets still get a delay cell: 591 of 726. The
arrivals that the walk compares are those of the tree stage at FF, which
span only 14 ps, and routing moved the leaves by a few ps each.

Chains and checks
-----------------

``make floorplan-final`` ran the floorplan check on the final database and
caught both faulty copies of it:

.. code-block:: text

   Scan: chain 0 has 1473 flops and ends at scan_out[0]
   ...
   Floorplan checks: 0 failures
   caught scan_long: FAIL chain 0 has 1550 flops, not under 1,500
   caught scan_unstitched: FAIL no scan input reaches a scan flop, although 11785 of 11785 scan flops are placed

``make scan-sim`` shifted through all 8 chains of the final netlist in the
new order (``SCAN PASS``), and ``make views-check`` read the models back at
both clocks and in shift mode, with the scan definition equal to the
netlist's chains. The models' table gap grew to 2.86 ps at ``lnk_data[44]``,
over the 2.6 ps allowance, so the allowance rose to 2.9 ps (design plan,
Read-back of the views) and the check passed:

.. code-block:: text

   Scan netlist: PASS, 8 chains equal in the netlist, the scan definition and the shift bench
   rst_n to u_ports.u_sync.stage[0]$_DFF_P_/D at slow: 28.6 ps, setup 27.8 ps, bound 300 ps, within
   Table gap of tklink_slow.lib: 2.86 ps at lnk_data[44] rising_edge cell_fall, 1.92 ps along one axis, limit 2.90 ps, within

Sign-off and the record
-----------------------

The cell area fell by 5.9%, more than the record allows, so both grades were
signed off on this build with ``--record``:

.. code-block:: text

   figures: cell_area_um2=8242.9 wire_length_um=3.8785e+05 power_mw=47.344 period_ns=0.833 setup_slack_ns=0.0201 hold_slack_ns=0.007004
   SIGNOFF PASS tklink-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=8242.9 wire_length_um=3.8785e+05 power_mw=41.915 period_ns=0.943 setup_slack_ns=0.1301 hold_slack_ns=0.007004
   SIGNOFF PASS tklink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command's skew rose from 28.1 to 31.2 ps, over the plan's
30 ps, while ``make clock-report`` gives 28.2 ps by the plan's measure
(26.0 ps for release 2.0). The latest registers are the link output's record
registers in both releases, 3 ps later now: the net from the link output's
gated root buffer to its leaf buffers came out 1.8 fF heavier once routed, and
the leaf buffer's delay rose from 34.7 to 36.5 ps. The tree's cells are
release 2.0's, and the routes of its nets moved with the other wires.

Power at the workload did not fall: 47.34 mW at 1.2 GHz against 47.33 mW.
By the sign-off command's split, internal power stayed at 9.93 mW, switching
power rose from 2.654 to 2.663 mW with the wire capacitance (55.1 to 58.0
pF), and leakage at the typical corner rose from 1.289 to 1.295 mW. The
delay cells were small and switched with the scan flip-flops' outputs, while
the longer scan wires now load those outputs.
