Run 014: routability at the frozen outline, and the clock skew
==============================================================

Run 013 left 79 gcells over their adjusted capacity after global routing and
a sign-off skew of 30.2 ps at SS, against the plan's 30 ps. This run traced
both to their nets and branches, tried the floorplan measures that the
traces suggested, and then laid out the RTL of this review (commit 5cea2e2)
with the flow unchanged, as committed at 8a60a2d. Each try below was judged
at global route, and the kept layouts also at the final stage. The pictures
show the placed cells by
unit (lanes blue, settings unit orange, queue green, bank writer violet,
fetch cyan, link output pink, select olive) with the congested gcells in red
(``make congestion-picture``).

Where the congestion comes from
-------------------------------

The die has two places where wires between its halves must pass. South of
the keep-out the corridor closes M5 to M7 over a 4 um strip, so wires that
cross it east to west have only M2 and M4. North of the keep-out the space
between the SRAM flanks reaches the rest of the core only through two gaps of
1.8 um at the keep-out's north corners and over the flanks, where the SRAMs
leave M6 as the only horizontal layer. We listed the nets whose global routes
in run 013 cross the corridor, and those that cross the edges of the space
north of the keep-out below y = 100 um, and followed each one through buffers
to the units at its ends:

.. code-block:: text

   nets across the corridor, south of the keep-out:      752
     lane cells on both sides of it (internal nets)       ~470
     settings unit, internal                               116
   nets across the west and east edges north of it:      295 and 327
     bank 1 and bank 2 read data to cells placed there     150
     lane cells on both sides (internal nets)             ~150

About a fifth of every lane's cells stood next to the settings unit, under
the keep-out and across the corridor, and parts of lanes 3 and 5 north of the
keep-out. Each lane's penalty lookup reads both settings copies, 1,128 bits,
so we take those cells to be the lookup, which the placer keeps beside its
source.

Tries
-----

Each try ran the flow to global route on its own copy of the flow. Fences
are group regions, which the global placer treats as exclusive.

==========================================  =================  ==========================================
try                                         congested gcells   what happened
==========================================  =================  ==========================================
run 013 as built (RTL e8caf50)              79                 the before picture
lanes 0-3 under the west flank, 4-7 east    36,731 tracks      the settings broadcast, 1,128 bits a
                                            over, failed       lane, had to cross the corridor
cells kept 2 um clear of the corridor       68                 corridor spots moved 2 um east
fence for bank writer, fetch and queue      165,062 tracks     lanes split west and east of the
ring north of the keep-out                  over, failed       keep-out
settings unit fenced west of the corridor   146                corridor clear, but the queue's skid
                                                               moved north of the keep-out
plus queue and island fences                3,320 and 1,296,   every extra fence pulled units apart
                                            failed
queue fenced to the west edge               75                 clock tree skew 43.9 ps at the tree
whole queue north of the keep-out           not placed         its rows hold only 1,775 um2
less routing reserve over the SRAMs         634                a region adjustment adds to the
                                                               layer's reserve
lanes, settings, select and link fenced     64,709 tracks      fenced units placed apart from their
east of x = 60 um                           over, failed       drivers north of the keep-out
clock leaf clusters at most 20 um wide      53                 skew 24.2 ps, RTL 5cea2e2
the same and the corridor clearance         42                 skew 30.9 ps
no flow change, RTL 5cea2e2                 17                 the after picture, kept
==========================================  =================  ==========================================

Three kinds of remedy failed. Moving the lanes to their banks needs the
settings broadcast to cross the corridor, which has about 1,050 tracks on
M2 and M4 after the router's reserve, for 1,128 bits. Fences of any unit made
the global placer place the fenced and unfenced units apart, and the overflow
grew to thousands of tracks. Clearances and capacity changes moved the hot spots by
a few microns without removing them. The RTL of this review changed the
netlist by 20 cells and moved the placement enough to leave 17 gcells, which
shows how close to the edge both places are. We kept the flow as it is.

.. image:: 014-congestion-before.png
   :width: 420

.. image:: 014-congestion-after.png
   :width: 420

The 17 gcells of the kept layout lie in the gaps at the keep-out's north
corners (14) and at its south corners (3). Each is one track over its
adjusted capacity with the track itself free (GRT-9010), and the detailed
router left no violation. The nets through them are the fetch unit's operand
broadcast to the lanes (47), clock leaf nets (26), lane 5 and the link output
with cells on both sides of the gap (45), and the settings broadcast to lanes
4 to 7 (17). The cause stays: the units north of the keep-out must reach the
lanes through the gaps or over the flanks.

The clock skew
--------------

The sign-off figure is the spread of the register clock pins' arrivals at
SS. In run 013 its late end was three flip-flops of lane 1 at 274 to 276 ps,
against 271 ps for the next ones, and its early end the stream port
registers at 246 ps. The three sat north of the keep-out, on a leaf buffer
south of the east gap whose cluster spanned 38 um through it, behind lane
1's clock gate north of the keep-out. The tree that the flow builds for the
kept layout gives the figures below. Bounding the leaf clusters to 20 um also removed the outliers (24.2
ps), but its layout left 53 congested gcells, so the flow keeps the stock
clustering.

=====================================  ==============  ==============
figure                                 run 013         run 014
=====================================  ==============  ==============
RTL                                    e8caf50         5cea2e2
synthesized cells                      42,861          42,890
congested gcells at global route       79              17
setup WNS at SS, flow's extraction     +27.5 ps        +30.4 ps
hold at SS and FF, flow's extraction   +24.2, +8.6 ps  +25.7, +8.8 ps
clock skew at SS, clock report         29.7 ps         25.8 ps
clock insertion at SS, clock report    275.8 ps        265.3 ps
=====================================  ==============  ==============

Sign-off
--------

``make signoff`` from an empty build folder rebuilt the layout above, the
views and the project's checks. The sign-off command passed every check but
``record``, whose wire length of 399,852 um lay 3.9% under run 013's, so the
whole run was repeated with ``--record`` and gave SIGNOFF PASS with 28 checks
passed, writing ``runs/signoff.csv``. Every check of the project's own passed
in the first run: the four-state reset runs, the SLVT share (10.8%), the scan
shift through 8 chains of 1,475 and 1,476, both clock reports, the floorplan
check, the four-lane bench (12 of 12) and the read-back of the views.

.. code-block:: text

   PASS  coverage     lines 100 %, 580 of 580; branches 100 %, 229 of 229
   PASS  mutants      all 90 %, 27 of 30 caught; control 95 %, 19 of 20
   PASS  rtl          not a full proof: 614 of 36784 compare points rest on 20000 random cycles
   PASS  slack        setup 0.036266 ns at SS; hold 0.026251 ns at SS, 0.008542 ns at FF
   PASS  clocks       port_skew 0.0098242 ns (at most 0.04715); slew/func/TT 23.809 ps
   PASS  ir           drop/VDD 0.57571 %, drop/VSS 0.61671 % (at most 3)
   PASS  drc          0 violations; 37469 markers in 12 stock rules not judged
   figures: clock_skew_ns 0.026 clock_latency_ns 0.252 placed_cells 58721 power_mw 41.807
   SIGNOFF PASS tklink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =============  =============
figure                 run 013        run 014
=====================  =============  =============
setup WNS at SS        +32.5 ps       +36.3 ps
hold at SS and FF      +23.0, +8.4    +26.3, +8.5
clock skew at SS       30.2 ps        26.0 ps
placed cells           57,960         58,721
cell area              8,971.7 um2    9,021.8 um2
wire length            416,018 um     399,852 um
power at the workload  42.4 mW        41.8 mW
mutants, control       86.7%, 100%    90%, 95%
=====================  =============  =============

Not checked here: the DRC deck judged 71 of 352 windows, ASAP7 has no LVS
deck or antenna rules, and 614 compare points of the netlist proof rest on
random simulation.
