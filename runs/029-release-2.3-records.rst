Run 029: release 2.3's layouts and their record rows
====================================================

Commit 99a213a builds both products with the planned tree (the plan,
Planned tree of release 2.3). ``make views`` built release 2.1's layout and
the derivative's side by side in the main build folder at 8 threads each,
from synthesis on, since the flow's settings changed. The placed DEFs have
the committed sums (``90222e2b...`` and ``46fdb9c5...``), so the placement
is release 2.2's. The sign-off command then ran one configuration at a
time, with ``--record`` on this build, with only the short clock-power and
power-table scripts beside it: ``tklink-1200``, ``tklink``,
``tklink-q128-1200`` and ``tklink-q128``. The rows that they wrote in
``runs/signoff.csv`` and the new routed DEF sums (``eco/release.sha256``
``1b7a2b8c...``, ``eco/q128.sha256`` ``208a75d7...``) are committed with this
record, and release 2.2's sums stay as ``eco/release-2.2.sha256`` and
``eco/q128-2.2.sha256``.

Layout
------

=====================================  =================  =================
figure                                 release 2.1's      derivative
                                       product
=====================================  =================  =================
gates moved to their registers'        159, 29.0 um       95, 25.8 um
centre, mean distance
gated roots sized after the tree       130 BUFx12f, 20    64 BUFx12f, 14
                                       BUFx16f            BUFx16f
BUFx4 leaves made BUFx8                141                39
tree stage: setup WNS, hold at FF      +14.7, +10.0 ps    +16.5, +10.0 ps
tree stage: hold and delay cells       1,476              1,092
global route, congested gcells         7                  21
leaf resizing on the routed block      55 cells, 24.2 to  14 cells, 28.6 to
(cells, registers' spread at SS)       20.0 ps            19.6 ps
detailed route, ECO route              clean, clean       clean, clean
placed cells, cell area                45,994, 8,179.0    38,245, 6,193.3
                                       um2                um2
routed utilization                     62.9%              56.7%
hold and delay cells, routed           1,276              650
SLVT share                             10.23%             16.55%
=====================================  =================  =================

Release 2.2 had 11 and 36 congested gcells, 1,882 and 2,643 hold and delay
cells and SLVT shares of 14.82% and 17.79%. The leaf resizing chose ICGx2 for
three clock gates of the derivative whose own leaves hang straight on them;
a larger leaf there arrives later, since it slows the gate.

``make clock-report`` on the tree stage and the routed layout:

==========================  ============================  ============================
figure                      release 2.1's product         derivative
==========================  ============================  ============================
tree stage, SS              insertion 255.9 ps, skew      insertion 246.2 ps, skew
                            20.9 ps                       24.2 ps
tree stage, FF              154.1 ps, 16.0 ps             150.3 ps, 15.6 ps
routed, SS                  248.6 ps, 21.1 ps; SRAM       236.7 ps, 19.3 ps; SRAM
                            clocks -64.7 to -37.1 ps      clocks -64.3 to -52.2 ps
                            from the mean                 from the mean
routed, FF                  149.6 ps, 16.5 ps             145.8 ps, 15.0 ps
worst register clock slew   32.7 ps                       39.6 ps
at SS, routed
==========================  ============================  ============================

Sign-off
--------

Each run ended in SIGNOFF PASS with 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record were not applicable (record, because the
run writes it). Excerpts from ``build/signoff/*/report.json``:

====================================  ==============  ==============  ================  ================
figure                                tklink-1200     tklink          tklink-q128-1200  tklink-q128
====================================  ==============  ==============  ================  ================
setup at SS                           +14.3 ps        +124.3 ps       +20.6 ps          +130.6 ps
hold at SS, FF                        +17.3, +4.5 ps  +17.3, +4.5 ps  +18.9, +4.7 ps    +18.9, +4.7 ps
clock skew, port skew                 19.4, 10.8 ps   19.4, 10.8 ps   19.7, 11.5 ps     19.7, 11.5 ps
clock latency, slew at TT             238.1, 23.1 ps  238.1, 23.1 ps  225.5, 30.8 ps    225.5, 30.8 ps
static IR drop, VDD and VSS           1.07%, 0.99%    0.95%, 0.87%    0.53%, 0.53%      0.47%, 0.47%
power at the workload                 46.922 mW       41.541 mW       47.087 mW         41.685 mW
mutants caught                        90%, 95%        93%, 95%        93%, 95%          97%, 95%
====================================  ==============  ==============  ================  ================

Both grades' hold minimum at FF is an input port path (``trk_data[9]`` and
``trk_data[43]`` to their port registers). In release 2.1's layout the
worst drop now sits at an SRAM clock tap (126.9, 59.1 um) and at the root
buffer of the tree (102.6, 29.7 um), which the builder placed 30 um in from
the pin. Release 2.2 dropped 0.64% and 0.70% at 1.2 GHz.

Clock power
-----------

``make clock-power`` on each run, beside run 026's:

===================================  ==============  ==============  ==============  ==============
part, mW                             2.1 at 1.2 GHz  2.1 at 1.06     derivative at   derivative at
                                     (2.2, 2.3)      GHz (2.2, 2.3)  1.2 GHz (2.2,   1.06 GHz (2.2,
                                                                     2.3)            2.3)
===================================  ==============  ==============  ==============  ==============
fixed part                           0.980, 1.000    0.865, 0.883    0.879, 0.884    0.777, 0.781
reducible part                       2.200, 1.833    1.944, 1.620    2.147, 1.971    1.897, 1.741
clock network                        3.179, 2.832    2.809, 2.503    3.026, 2.854    2.674, 2.522
===================================  ==============  ==============  ==============  ==============

The tree buffers and clock gates draw 10.9% less in release 2.1's product at
both clocks and 5.7% less in the derivative at 1.2 GHz, against the aim of
20%. The change removed 16.7% and 8.2% of the reducible part. The fixed part
grew by 0.02 mW in 2.1, because the gates now drive their branches
directly. In the derivative the gates at their registers' centre grew the
never-gated part from 56 to 92 buffers, which took most of what the leaves
saved.

Load sensitivity of the routed leaves (``checks/clock_sensitivity.py``), at
SS, median, 90th percentile and largest, for 15% more load, and the largest
shift for one more spare flip-flop:

=======================  =======================  =======================
                         release 2.1's product    derivative
=======================  =======================  =======================
release 2.2              0.78, 1.38, 1.55 ps;     0.78, 1.24, 1.47 ps;
                         3.90 ps                  3.90 ps
release 2.3              0.94, 1.16, 1.54 ps;     0.78, 1.55, 1.80 ps;
                         1.94 ps                  1.94 ps
=======================  =======================  =======================

At TT the largest shifts for 15% are 1.05 and 1.27 ps, and for one more spare
flip-flop 1.33 ps in both. The derivative's most sensitive leaves drive the
settings copies' clusters of about 30 registers (29.5 fF on a BUFx12f), which
the builder made and which toggle in 1.3% of the workload's cycles.

Trial
-----

``make trial TRIAL_SIGNOFF_ARGS=--record`` then built the trial change on
release 2.1's product's new layout and signed it off. The patch now also
connects a spare flip-flop (``eco/trial``):

.. code-block:: text

   trial_matched_inv (inv) on spare_06_inv_0, 9.1 um from its pins
   trial_matched_nor (nor2) on spare_16_nor2_0, 16.8 um from its pins
   trial_matched_copy (dff) on spare_00_dff_1, 7.8 um from its pins
   u_link_out.lnk_data\[4\]$_SDFF_PP0_/D moved to eco_trial_matched
   ECO: 3 spares used, 1 pins moved, 9 nets routed again, 3 nets new, 0 cells of the base layers changed
   SIGNOFF PASS tklink-trial: 30 passed; not applicable: antenna, rebuilt, levels, record

The spare flip-flop's clock pin joined the leaf of the port register
``lnk_data[4]``, with six other port registers. On the extracted
parasitics that register's clock arrives 0.53 ps later at SS and 0.32 ps
later at FF than in the release. The trial's sign-off gave the release's
clock skew (19.4 ps), worst register clock slew at TT (23.1 ps), setup slack
at 833 ps (+14.3 ps) and hold at FF (+4.7 ps against +4.5 ps).
