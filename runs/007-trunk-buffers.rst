Run 007: stronger trunk buffers, and the full flow from synthesis
=================================================================

Run 006 left the routed skew 1 ps over its budget at SS. The stage-by-stage
comparison there showed the largest differences between estimate and routed
layout on the trunks: the first levels' wires came out 10 to 15% lower in
capacitance than estimated, so the branches behind the longest trunks
arrived 15 to 19 ps early. A trunk buffer's delay moves with its load in
proportion to its drive resistance, so BUFx16f was added to the tree's
buffers and the root buffer became a BUFx24. On the placement of run 006 that
took the routed skew at SS from 31.0 to 25.6 ps and at FF from 27.0 to
16.7 ps.

The whole flow was then run from synthesis in the block's default build
folder, on the RTL and constraints of commit f9f42ec with the scan chains
stitched. The same flow with the old buffer list, run there just before,
had given 31.7 ps of routed skew at SS.

.. code-block:: text

   Setup at slow: WNS 13.6 ps, TNS 0.0 ps                    (placement, ideal clocks)
   Setup at slow: WNS 17.8 ps, TNS 0.0 ps                    (after the tree and its repair)
   Hold at fast: worst 10.0 ps, TNS 0.0 ps
   Mean register clock arrival: 258.2 ps at slow, 155.6 ps at fast
   Global route: 34 congested gcells
   Detailed route: 0 violations
   Route report: 851772 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0
   Cells 41106 (no fill, decap or tap), 6126.5 um2
   Setup at slow: WNS 11.5 ps, TNS 0.0 ps
   Hold at slow: worst 26.0 ps, TNS 0.0 ps
   Hold at fast: worst 8.9 ps, TNS 0.0 ps
     slow insertion  264.7 ps, skew  24.0 ps (earliest  240.7, mean  249.8) over 6895 registers
     fast insertion  160.7 ps, skew  15.3 ps (earliest  145.3, mean  152.1) over 6895 registers

==========================  ===========  ===========  ==========
figure                      placement    clock tree   routed
==========================  ===========  ===========  ==========
setup WNS, SS               +13.6 ps     +17.8 ps     +11.5 ps
hold WNS, SS                13.3 ps      23.3 ps      26.0 ps
hold WNS, FF                -3.9 ps      10.0 ps      8.9 ps
insertion, SS / FF          ideal        269.8/164.6  264.7/160.7
skew, SS / FF               ideal        19.2/15.1    24.0/15.3
cells                       35,411       n/a          41,106
cell area                   5,678.5 um2  n/a          6,126.5 um2
==========================  ===========  ===========  ==========

The tree builder reported 15.8 ps of skew and 691 buffers. The global
router left 36 gcell edges one track over their adjusted capacity (34
congested gcells in the last congestion report), each with the track itself
free. Hold repair added 2,913 cells at the tree stage and 2,114 after global
routing, most of them HB1xp67 on the scan hops. The worst clock pin slew,
at the SRAMs, is 48.9 ps at SS and 38 ps at the typical corner (the latter
measured in a separate timing session, since the clock report times only the
slow and fast corners). The router leaves two markers that it does not count,
among cells, fill and blockages (the first an end-of-line keep-out on M2).
Sign-off was not run on this layout.
