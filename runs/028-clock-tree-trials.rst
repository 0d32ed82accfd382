Run 028: clock tree trials for power
====================================

Release 2.2's trees were measured on run 026's sign-off runs with ``make
clock-power`` (the plan, Clock power of release 2.2). This run then built
the tree stage again from each product's committed placement (DEF sum
``90222e2b...`` for release 2.1 and ``46fdb9c5...`` for the derivative, both
equal to run 026's) with one change at a time, each in a build folder of its
own at 4 threads. Each tree stage ran the flow's ``clock_finish.tcl``: SRAM
taps, the second scan stitch and the repair at both corners. It was judged
by ``checks/clock_power.tcl`` on the placement estimate with run 026's
workload activity at 1.2 GHz, by ``checks/clock_report.tcl`` and by the
stage's own summary. The sensitivity columns come from
``checks/clock_sensitivity.py``: the largest arrival shift at SS of any
leaf for a 15% heavier load, and for one more spare flip-flop (2.5 fF).

Release 2.1's placement
-----------------------

All trials keep the skew limit of 10 ps. "Base" is the flow's tree of
release 2.2 (``-buf_list`` BUFx4 to BUFx16f, ``-root_buf`` BUFx24), "centre"
moves every register clock gate to its registers' centre before the tree,
and "sizing" is ``flow/clock_sizing.tcl`` after it.

======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========
trial   change                                     buffers  clock    SS           setup  hold   15% load,   spare, SS
                                                            mW       insertion,   WNS    cells  SS max      max
                                                                     skew         ps            ps          ps
======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========
e0      base                                       976      3.275    276.0, 16.1  16.1   1,443  1.68        3.90
e1      root BUFx12f                               1,180    3.416    275.8, 21.1  14.5   1,542  1.68        3.90
e2      root and leaves BUFx12f, clusters of 24    1,115    3.412    268.1, 20.1  7.7    1,698  1.30        1.30
e3      leaf slew aim 45 ps                        1,188    3.017    265.3, 21.4  15.6   1,783  2.18        3.90
e4      leaves BUFx12f, 30, slew aim 45 ps         1,151    3.428    257.8, 25.2  14.7   1,843  1.44        1.30
e5      leaves BUFx16f, 36, slew aim 45 ps         1,083    3.599    280.7, 26.4  0.4    1,779  1.21        0.95
e6      no BUFx4, slew aim 40 ps                   1,142    3.174    252.8, 20.4  15.2   1,665  1.55        1.94
e7      centre                                     1,146    2.940    257.9, 20.0  16.8   1,689  1.70        3.90
e8      centre, leaves BUFx12f                     989      3.462    289.9, 16.8  10.6   1,678  1.86        1.30
e9      centre, leaves BUFx16f                     912      3.490    258.1, 15.1  15.4   1,550  1.73        0.95
e10     centre, leaves BUFx12 (not f)              1,361    3.757    249.6, 12.8  15.7   1,840  1.31        1.46
e11     centre, root BUFx16f                       1,192    3.181    247.5, 17.8  18.8   1,636  1.66        3.90
e12     centre, root BUFx12f                       1,187    3.338    259.9, 19.3  14.7   1,516  1.66        3.90
e13     centre, tree cells BUFx12f                 1,162    3.144    257.4, 21.9  15.9   1,793  1.70        3.90
e14     centre, no BUFx4                           1,152    3.357    266.2, 19.5  18.6   1,731  1.41        1.94
e15     centre, BUFx24 in the list, no root cell   1,149    2.950    267.8, 25.5  4.7    1,599  1.68        3.90
e16     centre, skew limit 15 ps                   1,146    2.940    257.9, 20.0  16.8   1,689  1.70        3.90
e17     centre, leaves BUFx8                       1,702    3.819    261.0, 16.3  14.0   2,051  1.56        1.94
e18     centre, leaves BUFx8, slew aim 28 ps       1,719    3.625    260.9, 19.0  14.1   2,212  1.29        1.94
e19     centre, leaves BUFx8, slew aim 24 ps       1,905    3.876    278.9, 19.7  15.6   3,032  1.16        1.94
e21     centre, no BUFx4, sizing                   1,152    3.225    261.0, 19.9  16.1   1,821  1.41        1.94
e23     centre, sizing                             1,146    2.909    255.9, 20.9  14.7   1,476  1.59        1.94
e24     sizing                                     976      3.173    276.6, 21.5  15.5   1,384  1.68        1.94
e27     centre for groups under 80 um, sizing      1,151    2.999    268.5, 27.3  14.1   1,396  1.66        1.94
======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========

Trial e20 is left out: its sizing script read the loads in the wrong unit
and made every gated root a BUFx16f. The skew limit of 15 ps (e16) gave the
same tree as 10 ps (e7). The builder fills leaves only up to its slew aim and
sizes each by its load, so every option that forced larger or weaker leaves
gave more buffers or broke the load sensitivity, and e3, the only one below
e0 besides the centred gates, has leaves that move 2.2 ps for 15% more load.
Moving the gates to their registers' centre halved the never-gated buffers
(100 to 45) and took 10.2% off. Sizing the gated roots down and the BUFx4
leaves up then took 1% more and brought the spare flip-flop's largest shift
from 3.9 to 1.9 ps.

The derivative's placement
--------------------------

======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========
trial   change                                     buffers  clock    SS           setup  hold   15% load,   spare, SS
                                                            mW       insertion,   WNS    cells  SS max      max
                                                                     skew         ps            ps          ps
======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========
e0q     base                                       684      3.113    242.1, 12.1  14.3   1,348  1.53        3.90
e25     sizing                                     684      2.981    243.0, 19.2  16.3   1,170  1.46        1.94
e26     centre, sizing                             586      2.933    246.2, 24.2  16.5   1,092  1.89        1.94
e28     centre for groups under 80 um, sizing      670      2.867    252.6, 16.6  15.5   1,180  1.50        1.94
======  =========================================  =======  =======  ===========  =====  =====  ==========  ==========

In the derivative the centred gates cut the leaves (518 to 405) but grew the
never-gated part (56 to 92 buffers), so they saved 5.8% with sizing. Moving
only the gates whose registers span under 80 um saved more there (e28) and
less in release 2.1 (e27), with a larger skew, and it was not taken, so that
both products follow one rule.

Clock nets' layers
------------------

A global route of e7's tree stage, without repair, was timed on the global
routes' estimate. The registers' spread at SS was 25.8 ps as the router
chose the layers, 23.1 ps with every clock net held to M4 to M7 and 27.6 ps
held to M5 to M7, for 9, 11 and 11 congested gcells. The same route of e0
gave 47.9 and 41.5 ps: the global routes' estimate prices the root net 19%
heavier than extraction does, so these figures rank the choices but are not
the routed skew.

Hold after global routing
-------------------------

The worst settings-copy ends of the derivative at FF, on the tree stage's
estimate and then on the global route, from ``make hold-trace`` (ps; the
endpoints are registers of ``u_config``):

=============================  ===========================  =============  =============  =============  ============
endpoint                       startpoint                   launch clock   capture clock  data arrival   slack
=============================  ===========================  =============  =============  =============  ============
g_copy[1].snapshot[578]/D      shadow_w_eta[6]              129.9, 138.6   151.5, 164.5   173.5, 182.7   13.97, 10.04
g_copy[0].penalty_q[59]/D      g_copy[0].snapshot[59]       129.6, 140.1   154.8, 168.8   177.5, 188.0   13.82, 10.14
g_copy[0].penalty_q[153]/D     g_copy[0].snapshot[153]      129.3, 140.0   155.6, 169.1   177.4, 188.8   12.78, 10.48
g_copy[0].penalty_q[60]/D      g_copy[0].snapshot[60]       129.8, 140.4   155.0, 169.3   178.0, 189.1   13.98, 10.67
g_copy[0].penalty_q[39]/D      g_copy[0].snapshot[39]       129.7, 140.4   155.6, 169.1   177.9, 189.0   13.24, 10.68
=============================  ===========================  =============  =============  =============  ============

Over the 1,024 penalty ends the launch clock moved +10.7 ps and the capture
clock +13.1 ps at the median, and the data +0.3 ps. In the derivative the
copies' launch and capture clocks part at the root buffer, so none of the
root net's wire is common to both, and the global routes' estimate prices
that net 19% heavier than the placement's, with the 5% derates acting on
each side apart. The same trace on run 026's release 2.1 tree stage, where
the copies' clocks share the root and the first trunk net, gave a median
change of -0.35 ps on the penalty ends and a worst end that improved from
10.60 to 11.49 ps, but its stage's repair still added 1,049 cells, 293 of
them on settings-unit D pins: the padding of ends that meet the margin is
common to both products, and the shrink is the derivative's own. On the
extracted release layouts the copies' clock arrivals are within about 1 ps
of the tree stage's estimate, so about half of the shrink on the global
routes' estimate is not real.

``make hold-trace`` on run 026's derivative tree stage (4_cts.odb) times the
settings copies' D pins on the placement estimate and on a global route
without repair, then runs one hold repair on the global route. No copy end
misses the 10 ps margin on either estimate; the global route takes 2.7 ps
off the median at FF (penalty registers), through a later capture clock at
the root. The stage's own repair padded every end up to about 20 ps. 198 ends
of the whole block miss the margin there. With ``HOLD_TRACE_REPAIR=stock``
the repair added 2,019 cells, 1,189 of them on copy D pins alone, close to
the 1,990 of the flow's stage in run 026. With ``HOLD_TRACE_REPAIR=flow``
(the project's ``HOLD_REPAIR_ARGS``) it added 195, 1 of them on copy D pins
alone.

Candidate layouts
-----------------

Before the flow was committed, the main build folder took both products to
GDS with the tree of e23 and e26, the clock layers and the repair after
global routing, four times, each changing only the ECO stage. Each was
judged by ``make clock-report`` on the routed layout, and the first also by
the sign-off command's power check alone (``--only power``) and ``make
clock-power`` on it:

===========================================  ===================  ===================
ECO stage                                    release 2.1's        derivative
                                             product
===========================================  ===================  ===================
no leaf resizing: routed skew at SS, clock   24.2 ps, 2.824 mW    28.6 ps, 2.855 mW
network at 1.2 GHz
the latest and earliest leaf one size        4 cells, 22.5 ps at  none, 28.6 ps
stronger and weaker while the spread         the ECO
shrinks
every leaf within 1.5 ps of either end,      15 cells, 23.4 ps    3 cells, 28.6 ps
same direction
both directions, and the cell ahead of the   55 cells, 21.1 ps    14 cells, 19.3 ps
leaf too, gates included (committed)
===========================================  ===================  ===================

Global routing left 7 and 21 congested gcells in all four, and the detailed
route was clean. The second and third forms did not move the derivative's
latest leaves, two BUFx8 on a clock gate with three registers each: a
stronger leaf there arrives later, because its larger input slows the
gate. Only a larger gate (ICGx2) brought them in.
