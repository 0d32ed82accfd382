TKLink design plan
==================

TKLink links tracks to calorimeter clusters for one 40-degree phi sector of the
endcap trigger correlator. For every event it stores the sector's clusters in
banked SRAM, queues the event's tracks, scores each track against the 32
cluster slots of a 2x2 window of coarse bins around it, and sends the best
candidate out as one 96-bit link record. The block is hardened as one flat
ASAP7 layout, level ``tklink``, at the SS corner (0.63 V, 100 C), and is
offered in two speed grades: 1.2 GHz (833 ps), for which it is laid out, and
1.06 GHz (943 ps) (Speed grades). The ports, word formats and timing rules are in the interface
specification (TKLink interface).

Data flow
---------

Both input streams are valid-only, with no back-pressure. The track stream
carries tracks, configuration packets and boundary words, and the cluster
stream carries clusters and boundary words. A new event starts every 540
enabled cycles.

====================  ==============================================================
unit                  job
====================  ==============================================================
``tkl_ports``         port registers, the replicated advance enable, the reset synchronizer,
                      lost-boundary watch
``tkl_config``        packet decode, shadow settings, two active copies and a snapshot for each,
                      the copy that each lane rank reads
``tkl_track_queue``   64-entry ring in the 64x64 register file behind a 64-word skid
``tkl_bank_writer``   two records per 128-bit word into the buffer of the arriving event
``tkl_bank`` (x4)     two 256x128 SRAMs, one per event buffer
``tkl_fetch``         event pairing, queue reads, window, bank addresses, slot validity
``tkl_lane`` (x8)     one candidate per beat: residuals, squares, weights, shapes, log ratio, penalty
``tkl_log2``          Q4.6 base-2 logarithm by leading-zero count and a 16-segment table
``tkl_select``        8-to-1 tree per beat, then the running-best loop
``tkl_link_out``      record, threshold and flags, registered east outputs
====================  ==============================================================

During window N the bank writer stores event N's clusters into one buffer
while the lanes score event N-1 out of the other. Scoring of event N starts
when both streams have closed it. The fetch unit then reads event N's tracks
in arrival order. Tracks of event N+1 may come in a burst meanwhile, so the
queue holds two full events: 64 in the register file and 64 in a skid of
flip-flops ahead of it. The skid is the largest single unit after the lanes
(about 4,000 flip-flops), since the requirements fix the register file at
64 entries and give the track stream no rate limit. For each track it reads word *b* of all four banks in beat
*b*, so the 2x2 window's 32 slots arrive in four beats of eight candidates.
Lane *i* takes record *i* mod 2 of bank *i*/2. Every 2x2 window hits each bank
exactly once because the bank number is ``{phi_bin[0], eta_bin[0]}``.

Pipeline and latency
--------------------

The lane count is the size parameter. At eight lanes a track occupies four
beats, so an event of 64 tracks needs 256 beats plus the pipeline. The table
gives the steps of one track after its queue read in step *q*.

=============  ============================================================
step           what is registered at its end
=============  ============================================================
q              register file read
q+1            track word, window bins formed after it
q+2+b          bank address of beat *b*
q+3+b          SRAM read of beat *b*
q+4+b          read data and beat operands in the lane input registers
q+5 to q+10    lane stages (residuals, squares, products, log, penalty, sum)
q+11, q+12     select tree (halves, then the final pair)
q+13 to q+16   running-best loop, one beat per cycle
q+17           link record built and the threshold applied
q+18           link record at the east port registers
=============  ============================================================

A register loaded at the end of step *m* is seen at the port in enabled
cycle *m*, because the advance enable is registered at its pin. The record
is therefore seen 18 enabled cycles after the queue read, two
below the specification's limit of 16 cycles plus one per beat (20). At four
lanes the same pipeline gives 22 against a limit of 24. The best-match loop is
one 16-bit compare and a 21-bit mux (score and slot) and cannot be pipelined,
so it sits in a stage of its own.

Throughput follows from the same table. The first track of an event leaves
the queue 4 enabled cycles after the closing cluster boundary, or 3 after the
closing track boundary when that comes later, and the last of 64 tracks 63
beats of four cycles later. With the track boundary at the contract's 8 cycles
late, the last record of a full event comes 8 + 3 + 252 + 18 = 281 enabled
cycles after the cluster boundary, about half of the 540-cycle window. At four
lanes the figure is 8 + 3 + 504 + 22 = 537, which still fits.

Speed grades
------------

The block is offered at two clocks with the same function, cycle for cycle:
the 1.2 GHz grade (833 ps) and the 1.06 GHz grade (943 ps). There is one
layout. It is built for 833 ps and signed off twice, at 833 ps under the
1.2 GHz grade's limits and at 943 ps under the 1.06 GHz grade's, so the
chip's top can bin one die at either clock. ``constraints/func.sdc`` takes
the period from ``CORE_CLK_PERIOD`` (833 ps when it is not set). Every other
constraint is the same in both grades, the port budgets too, because the
neighbours' clock-to-output, the top's wires and the skew between blocks do
not shrink with the period.

Budget of one step
~~~~~~~~~~~~~~~~~~

A step from one register to the next spends its period at SS as below. The
clock-to-output and setup figures are those of the scan flip-flop (SDFHx1,
LVT) in the routed layouts, the skew is release 1.1's sign-off figure, and
OCV is 5% of the data path and of the clock paths that the two registers do
not share.

===================================  ===========  ===========
item                                 943 ps       833 ps
===================================  ===========  ===========
setup uncertainty                    28           28
clock-to-output, fanout 1 to 9       55 to 90     55 to 90
setup time                           about 24     about 24
clock skew, at most                  27           27
OCV                                  about 38     about 33
logic and wire, with 70 ps to Q      about 756    about 651
===================================  ===========  ===========

A clock-gate enable has less. The gate takes its clock from the trunk, ahead
of the leaf buffers that clock the register launching the enable, so the
enable loses the difference in insertion delay. On release 1.1 the 169 gate
enables lost 45.6 to 246.8 ps from placement, where clocks are ideal, to the
routed layout on the sign-off extraction (132.9 ps in the median, ``make
timing-classes CLASSES_GATES=1`` on both databases).

Starting point
~~~~~~~~~~~~~~

Release 1.1's routed database timed at 833 ps with the flow's extracted
parasitics and no other change fails as below (``make timing-classes`` with
``CORE_CLK_PERIOD`` unset, on release 1.1's final database as commit b7c0210
rebuilds it). The sign-off command's own extraction gives -71.5 ps and 91
endpoints. At 943 ps nothing fails.

=====================  ======  ==============================================  ==========================  ============================
worst, count           class   from -> to                                      cause                       fix, and slack in run 020
=====================  ======  ==============================================  ==========================  ============================
-78.0 ps, 6            fetch   ``track`` -> ``log_q``                          logic depth: the whole      synthesis for 833 ps:
                                                                               logarithm in one step       +21.8 ps
-70.3, -61.6 ps;       lanes   ``w_phi_q``, ``w_eta_q`` of both copies ->      wire from the settings      one copy picked centrally,
27 and 34                      ``phi_term``, ``eta_term``                      unit around the keep-out    synthesis for 833 ps:
                                                                               and a product in one step   +22.4 and +28.3 ps
-69.0, -7.3 ps; 1, 1   lanes   ``track_phi``, ``track_eta`` -> ``cand_1``      logic depth: residual,      synthesis for 833 ps:
                                                                               magnitude and window        +27.2 ps
-56.8, -49.3 ps; 2, 2  queue   ``closed_used`` -> copy and snapshot gates      a clock-gate enable         registered decisions,
                                                                                                           loads a cycle later: +45.3
                                                                                                           ps to the decision register
-44.4 to -1.9 ps; 34   lanes   lane steps (squares, products, sums, log)       logic depth, synthesized    synthesis for 833 ps:
                                                                               for 943 ps                  +5.8 ps at the worst
-5.6 to -2.0 ps; 5     queue   ``closed_used`` -> ring state                   logic depth                 synthesis for 833 ps:
                                                                                                           +26.0 ps
=====================  ======  ==============================================  ==========================  ============================

The slack column is the flow's own extraction of the released layout, whose
worst endpoint the sign-off command gives +9.8 ps. At 800 ps the starting
database fails 285 endpoints by up to 111 ps, so the grade
needs steps rebalanced and long wires mended rather than new steps, and 833
ps is the grade.

Two of the fixes change the RTL, and both keep every record at its enabled
cycle. The settings copies and their snapshots load one enabled cycle after
their decision, which is registered, so no queue state reaches their clock
gates. The cycle after a decision taken at a boundary holds no packet, so the
shadow is still the one decided on, and no track of that copy is in flight
then either. The settings unit asserts that no lane rank reading a copy holds
a beat in its loading cycle. A copy of the RTL without the in-flight wait
fails that assertion in the combined bench run. The second change picks the
settings copy for the lanes in the settings unit. Every lane holds the beats
of one track in the same ranks, so four registers there, loaded in every
enabled cycle, give the copy bit of each rank for all lanes, and each lane
gets 564 bits instead of both copies' 1,128. We did not copy settings next to
the lanes, because copies for eight lanes would cost more flip-flops than the
chains have room for.

Judging an idea
~~~~~~~~~~~~~~~

An idea goes to the tree and routing only when its placed WNS at SS, with scan
flip-flops, clock gates, OCV and uncertainty in, is at least the setup slack
that release 1.1 lost from placement to sign-off, and global routing leaves
no more than release 1.1's 17 congested gcells. Release 1.1 gained instead of
losing: +34.1 ps placed against +40.9 ps at sign-off, both at 943 ps. The bar
is therefore 0 ps. Clock-gate enables are judged apart, by the loss above.

The tries of run 019 compare as below. Try 3 is the layout that run 020
rebuilt and released, and its sign-off figure is run 020's. A quick global
route of the placed database without the tree (``make placed-route``) gives
12 gcells on release 1.1 against the flow's 17, and it ranks the tries in the
same order.

=======================================  =========  ===========  ===========  ===========  ============
try                                      RTL        placed WNS   congested    routed WNS   sign-off WNS
                                                                 gcells       (flow)
=======================================  =========  ===========  ===========  ===========  ============
1: synthesis and repair for 833 ps       44e9976    +44.0 ps     108, quick   not routed   not run
2: and registered copy loads             a6d5e11    +12.6 ps     86           +23.1 ps     not run
3: and one settings copy for the lanes   a184ec0    +18.7 ps     9            +5.8 ps      +9.8 ps
=======================================  =========  ===========  ===========  ===========  ============

No class failed at placement or after routing in any try. Tries 1 and 2 failed
the congestion bar, and try 3 passed both bars. Synthesis for 833 ps added about 500 cells and SLVT cells,
and the timing-driven placer pulled the settings unit between the lane halves,
across the corridor, where the settings broadcast had the most wires to carry
(``runs/019-speed-grade.rst`` has the pictures). Picking one copy for the lanes
halved that broadcast, and the settings unit went back to the south-east.

The flip-flops changed from 11,807 to 11,785: the registered decisions add 6,
the rank copy bits 4, and the lanes lose their 32 copy bits. The chains hold
1,473 and 1,474 flip-flops, so the limit of 1,500 stands.

Memories
--------

==============  =====  ========================  ===============================================
role            count  macro                     use
==============  =====  ========================  ===============================================
cluster banks   8      ``fakeram_256x128``       4 banks x 2 event buffers, single port
track queue     1      ``fakeregfile_64x64``     64 tracks, write from the stream, read by fetch
==============  =====  ========================  ===============================================

A bank word address is ``{phi_bin[3:1], eta_bin[3:1], word[1:0]}``. Four
words of two records give eight clusters per bin. A stored record is the
cluster word with its header replaced by a 2-bit event tag. Tags alone cannot
mark stale records, because a buffer serves events N, N+2 and N+4 and a record
from N-4 carries N's tag. A record is therefore valid only if its bin's
touched bit is set for this event, its tag equals this event's, and every
earlier slot of its bin was valid. The bank writer closes every bin of fewer
than eight clusters with a record tagged (N+2) mod 4.

Every SRAM clock comes through its own clock gate, enabled by the registered
advance enable. A stalled cycle gives the macro no edge, so its read data
holds and no hold register is needed on the 512-bit read path. The kit's
behavioural model of the 256x128 ORs each write into the array, and the one of
the 64x64 has the wrong ports, so the project simulates both with its own
models in ``sim/``. The SRAMs have typical-only timing views, so every SRAM
path figure is an estimate.

Clocking, reset and modes
-------------------------

``core_clk`` is the only clock. It enters at the south edge. Two modes are
timed:

=========  ========  =============================================================
mode       period    setting
=========  ========  =============================================================
func       833 ps    ``scan_en`` = 0, capture at the functional clock, 943 ps in the
                     1.06 GHz grade
shift      10 ns     ``scan_en`` timed as an input at the shift port budget
=========  ========  =============================================================

The reset ``rst_n`` is asynchronous at the port and is synchronized by two
flip-flops. It acts synchronously, because ASAP7 scan flip-flops have no
asynchronous reset. The advance enable ``adv_en`` is registered at its port and
reaches every clock-gate enable, including the nine SRAM clock gates, in the
next cycle. It is registered in several copies so that each copy drives one
region of the die.

The enable register is clocked every cycle. All other registers, the stream
port registers included, sit behind ``tkl_clock_gate`` groups whose enable is
the registered advance enable ANDed with the group's valid, ORed with the
synchronized reset so that reset reaches gated flip-flops while the link is
idle. A stream word therefore counts in the cycle after an enabled cycle, the
same cycle in which a receiver takes a link record.

Clock tree
~~~~~~~~~~

The tree starts at the ``core_clk`` pin in the middle of the south edge, below
the keep-out, and reaches both flanks around it. It is built of LVT buffers,
BUFx4 to BUFx16f with a BUFx24 at the root, so that the SLVT share stays with
the logic. Seven to nine levels reach the far corners of the die within the
300 ps insertion budget at SS. The register groups behind clock gates are
balanced against the free registers by the tree builder. Routed trunk wires
differ from their placement estimates by 10 to 15% in capacitance, and the
arrivals move with them. The strong trunk buffers make the arrivals less
sensitive to that, and we give the builder a skew limit of 10 ps, well below
the 30 ps budget, for the same reason. While the tree is built, clock wires
are estimated with M5's resistance (19 ohm/um) rather than the platform's
average of 51 ohm/um, since the router puts clock nets on M4 and above.

Each SRAM clock gate is placed at the south mouth of its macro's pin channel,
the nearest rows to the clock pin, which sits at the far north end of the
channel. The macros' clock pins are taken off their gates while the tree is
built, because the builder would otherwise give the macros a tree of their
own. After the tree, the pins are connected again, and each gate drives its
86 um wire up the channel through a BUFx12f. That wire is drawn on M7 at
0.16 um, the next width of M7's table, since at the least width its slew was
72 ps at the typical corner against a limit of 60. The two gates of a bank
(and the queue's two port gates) then take their clock through one tap buffer
beside the driver of a trunk net. The trunk is chosen so that the macros'
clocks arrive about 50 ps, the macros' hold time, before the registers' mean.
The registers that write the SRAMs then need fewer hold cells, and the paths
into and out of the macros keep over 250 ps of setup slack. Only nets that
drive buffers alone are tapped, so the long wires do not load the registers'
branches.

The functional constraints are read again once the tree stands, so that the
port budgets count from the registers' mean clock arrival. Setup and hold are
then repaired at both corners with a hold margin of 10 ps.

The figures below are those of release 1.1 (run 017) and of release 2.0
(run 020). Both trees also carry the spare flip-flops, which are no sinks
since their clocks are tied low. Release 1.0's are in run 014's record.

===============================  ======  ==============  ===============  ==============  ===============
figure                           limit   1.1 tree stage  1.1 routed       2.0 tree stage  2.0 routed
===============================  ======  ==============  ===============  ==============  ===============
insertion at SS                  300 ps  263.2 ps        258.8 ps         276.2 ps        273.2 ps
insertion at FF                          158.9 ps        157.2 ps         169.4 ps        172.4 ps
skew at SS                       30 ps   18.9 ps         26.9 ps          16.3 ps         26.0 ps
skew at FF                       30 ps   13.9 ps         19.8 ps          14.6 ps         25.3 ps
SRAM clocks from the mean at SS          -40 to +2 ps    -65 to -47 ps    -41 to +5 ps    -64 to -43 ps
worst register clock pin slew            32.3 ps         32.2 ps          37.2 ps         35.6 ps
===============================  ======  ==============  ===============  ==============  ===============

Release 2.1 has release 2.0's tree. Routed, it gives 276.2 ps of insertion
and 28.2 ps of skew at SS, 175.1 and 27.5 ps at FF, SRAM clocks -69.5 to
-42.5 ps from the mean and a worst register clock pin slew of 35.8 ps (run
022). The latest registers, those behind the link output's record gate,
arrive 3 ps later than in 2.0, since the net from that gate's root buffer to
its leaf buffers was routed 1.8 fF heavier.

Skew is the spread of the registers' clock arrivals, each taken midway
between its early and late value so that the 5% derates do not count.
``make clock-report`` measures insertion and skew on the tree stage and on
the routed layout. The tree-stage figures for the SRAM clocks rest on an
estimate of their M7 wire at the least width, so they move most once routed.
Insertion is the latest register's arrival. At the typical corner the
sign-off command measured a worst register clock slew of 23.8 ps in run 014,
23.7 ps in run 017 and 26.7 ps in run 020. Its own skew figure, the spread of
the arrivals without derates, is 26.0, 26.5 and 28.1 ps at SS, and 31.2 ps
for release 2.1, 1.2 ps over the budget with release 2.0's tree. In run 013 it was 30.2 ps, 0.2 ps over the budget, set by three
flip-flops of lane 1 on a leaf whose cluster reached through the gap at the
keep-out's north-east corner (run 014's record).


Clock power of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-power`` walks the clock network of a sign-off run's routed DEF
from the ``core_clk`` pin, through the tree buffers and clock gates to the
register and SRAM clock pins, and prices every cell with that run's
extracted parasitics at the typical corner and the workload's activity. A
buffer toggles as the port or the clock gate ahead of it, and where the run
lists a pin's activity the two must agree. The parts sum to the instance
power that the run reports, or the measure fails, and ``make
clock-power-bad`` shows it failing on a run without one gate's activity. The
figures below are run 026's, release 2.2 at 1.2 GHz. The power groups of
``make power-breakdown`` count the 15 SRAM clock buffers and taps with the
976 tree buffers (991 instances), and the walk keeps them apart. The clock
nets of the 44 spare groups (37 in the derivative) are tied low, carry no
clock and are outside it.

The tree has nine levels in release 2.1 and seven in the derivative. The
count in parentheses is the buffers that drive one buffer or gate and
nothing else, which only add delay for balance:

=====  ================================  ================================
level  release 2.1, buffers by size      derivative, buffers by size and
       (BUFx4 to BUFx24) and gates       gates
=====  ================================  ================================
1      x24 1 (1)                         x24 1
2      x16f 1                            x4 1 (1), x8 4 (4), x12f 3, x16f
                                         2
3      x8 1, x12f 1, x16f 1              x4 4 (4), x8 1 (1), x12f 3 (2),
                                         x16f 9 (2), 22 gates
4      x8 1 (1), x12f 7 (2), x16f 3, 2   x4 1, x12f 4, x16f 4, x24 12, 54
       gates                             gates
5      x12f 12 (1), x16f 13 (1), 15      x4 12 (12), x8 4 (1), x12f 31
       gates                             (2), x16f 8, x24 52, 25 gates
6      x4 27 (23), x8 3 (1), x12f 6      x4 41, x8 82, x12f 374, x16f 1,
       (6), x16f 2 (1), x24 7, 115       x24 22, 4 gates
       gates
7      x4 13 (12), x8 3 (1), x12f 35     x4 8
       (1), x16f 4, x24 100, 33 gates
8      x4 30, x8 29, x12f 635, x16f 2,
       x24 27, 4 gates
9      x4 8, x12f 4
=====  ================================  ================================

Both trees leave each clock gate where the placer put it, near its enable
logic: a median of 27 um from its registers' centre in 2.1, and over 100 um
for the settings copies, whose 580 registers each span the die. So the part
of the tree that is never gated, which toggles in every cycle, runs out to
169 gates (105 in the derivative) scattered over the die, and each gated
branch starts with a BUFx24, the builder's root cell, from which four to
seven leaf buffers hang.

=================================  ==================  ==================
leaf nets                          2.1                 derivative
=================================  ==================  ==================
nets                               727                 522
registers, median and largest      15, 46              15, 30
span (half perimeter)              24.1, 75.2 um       14.0, 70.8 um
routed wire, median and total      34.5 um, 25.3 mm    21.5 um, 12.7 mm
load, median and largest           11.3, 31.1 fF       10.1, 21.7 fF
drivers                            638 BUFx12f, 31     374 BUFx12f, 81
                                   BUFx4, 29 BUFx8,    BUFx8, 44 BUFx4, 22
                                   27 BUFx24, 2        BUFx24, 1 BUFx16f
                                   BUFx16f
nets above the leaves, wire        249, 12.8 mm        162, 7.5 mm
=================================  ==================  ==================

The clock gates by unit, with each unit's enable duty on the workload
(the share of cycles in which a gate passes the clock, weighted by its
registers), are the same in both products except for the track queue, whose
64 skid gates are gone in the derivative:

=================  ================  ================  ==========
unit               gates             registers         enable duty
=================  ================  ================  ==========
lanes 0 to 7       64                3,007             0.329
settings unit      6                 2,926             0.013
track queue        67 (derivative    4,126 (148)       0.041 (1.000)
                   3)
bank writer        5                 761               0.116
link output        7                 458               0.059
fetch              6                 270               0.415
ports              2                 139               1.000
select             4                 91                0.367
SRAM banks         8                 SRAM pins         (SRAM)
=================  ================  ================  ==========

The clock power splits into a fixed part, which the tree's shape cannot
change, and a reducible part (review K1). The fixed part is the clock gates
with their own loads, the switching of their clock pins, the SRAM clock
path (taps, buffers and the macros' clock pins, enabled in every workload
cycle) and the switching of the flip-flops' clock pins. The reducible part
is the buffers' own internal and leakage power, the switching of their input
pins and of the trunk and leaf wire. The flip-flops' own clock-pin internal
power stays in the flip-flops' group.

=====================================  ========  ========  ==========  ==========
part, mW                               2.1 at    2.1 at    derivative  derivative
                                       1.2 GHz   1.06 GHz  at 1.2 GHz  at 1.06
                                                                       GHz
=====================================  ========  ========  ==========  ==========
clock gates, own power and loads       0.179     0.159     0.154       0.136
clock gates' clock pins                0.213     0.188     0.127       0.112
SRAM clock path                        0.123     0.109     0.140       0.124
flip-flops' clock pins                 0.465     0.410     0.458       0.405
fixed                                  0.980     0.865     0.879       0.777
buffers' own power                     1.548     1.368     1.514       1.338
buffers' input pins                    0.206     0.182     0.198       0.175
wire above the leaves                  0.237     0.209     0.238       0.210
leaf wire                              0.209     0.185     0.198       0.175
reducible                              2.200     1.944     2.147       1.897
clock network                          3.179     2.809     3.026       2.674
=====================================  ========  ========  ==========  ==========

The fixed part is 31% of the whole in 2.1 and 29% in the derivative, less
than the review's first estimate, because the flip-flops' clock pins draw
0.47 mW at the workload's gating. The 20% aim (0.636 and 0.605 mW) is
therefore 29% and 28% of the reducible part. By where the buffers sit, at
1.2 GHz:

=============================  =============  ===========  =============  ===========
buffers                        2.1 count      2.1 own,     derivative     derivative
                                              switching    count          own,
                                              mW                          switching mW
=============================  =============  ===========  =============  ===========
never gated                    104            0.536,       60             0.340,
                                              0.453                       0.320
behind a gate, above leaves    149            0.239,       106            0.316,
                                              0.219                       0.256
behind a gate, leaves          723            0.773,       518            0.859,
                                              0.664                       0.649
=============================  =============  ===========  =============  ===========

The never-gated part is a tenth of the buffers and a third of their power.
A leaf buffer's internal energy per cycle does not depend on its load
(BUFx12f 2.9 fJ, BUFx8 1.9, BUFx4 1.0 at TT), while its arrival moves with
the load by about its output resistance. At the sensitivity that review K2
allows, every leaf size costs about the same energy per register, so the
leaves' own power is nearly fixed too.

``make clock-power`` also runs ``checks/clock_sensitivity.py`` on the leaf
nets. It takes each leaf driver's delay table at a 30 ps input slew and
gives the arrival shift for a load 15% heavier and for one more spare
flip-flop (2.5 fF). On release 2.1's routed tree the shift for 15% is 0.78
ps at the median, 1.38 ps at the 90th percentile and 1.55 ps at most at SS
(0.55, 0.97 and 1.09 ps at TT). One more spare flip-flop moves a BUFx12f
leaf 1.1 ps at SS and a BUFx4 leaf 3.9 ps (2.7 ps at TT).

Planned tree of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 keeps the placement, the tree builder's cells and its skew
limit, and changes what comes before and after the builder. Each choice was
judged at the tree stage by ``make clock-power-cts``, ``make clock-report``
and the stage's setup and hold, with the workload activity of run 026
(record 028):

* Each register clock gate is moved to the centre of its registers before
  the tree is built (``flow/clock_prepare.tcl``). The never-gated part of
  release 2.1's tree then needs 45 buffers in place of 100, and the tree
  draws 10% less at the tree stage.
* The builder's own leaf sizing is kept. It sizes each leaf for a slew of
  32.6 ps at SS, and every option that made leaves larger or weaker (slew
  aims of 24 to 45 ps, one forced leaf cell, cluster sizes of 24 to 36,
  other root cells) drew up to 17% more or broke the load sensitivity of
  review K2. At K2's sensitivity every leaf size costs about the same
  energy per register.
* After the tree, each gated branch's BUFx24 becomes a BUFx12f, or a
  BUFx16f above 26 fF, and each BUFx4 leaf a BUFx8, so that one more spare
  flip-flop moves no leaf by more than 2 ps (review K4,
  ``flow/clock_sizing.tcl``). The root BUFx24 at the pin and the strong
  trunk buffers stay.
* Before global routing every clock net is held to M4 to M7
  (``CLOCK_LAYERS`` in the flow's settings). The router had put 72% of the leaf wire on
  M2 and M3, with 58% more resistance than the M5 estimate that the builder
  balanced on. On the global routes' estimate this took the registers'
  spread from 25.8 to 23.1 ps. The builder's own non-default rule on the
  upper levels stays, and the leaves get none.
* On the routed block, the ECO stage resizes leaf drivers for skew
  (``flow/leaf_skew.tcl``), between BUFx8 and BUFx16f for buffers and
  ICGx1 and ICGx3 for the gates ahead of them. It takes the leaves at
  either end of the registers' spread at SS on the extracted parasitics,
  keeps a change only if the leaf moves inwards and the spread does not
  grow, and lets the ECO legalize and route the changed cells again.
* The repair after global routing keeps the 10 ps hold margin but no more
  (``flow/route_limits.tcl``). The stage's own repair padded every end
  that met the margin by less than about 10 ps, and in the derivative that
  gave 1,990 delay cells, 1,246 of them on the settings copies' D pins.
  Those copies' clocks part at the root, whose wire the global routes'
  estimate prices 19% heavier than the placement's, so their hold slack
  shrank by 2.7 ps at the median (``make hold-trace``).
* The SRAM clocks keep their taps and their 50 ps lead (review K3), and
  the tree stays LVT.


Release 2.3 (runs 029 and 030) gives these figures. The tree stage is timed
on the placement estimate, the routed layout on its extracted parasitics,
and the power parts come from ``make clock-power`` on the 1.2 GHz sign-off
runs:

=====================================  ==================  ==================  ==================  ==================
figure                                 2.1's product, 2.2  2.1's product, 2.3  derivative, 2.2     derivative, 2.3
=====================================  ==================  ==================  ==================  ==================
tree buffers                           976                 1,146               684                 586
of them never gated                    104                 48                  60                  96
leaf nets, registers median and most   727, 15 and 46      918, 12 and 35      522, 15 and 30      409, 16 and 46
insertion at SS, routed                276.2 ps            248.6 ps            245.6 ps            236.7 ps
skew at SS, tree stage and routed      16.3, 28.2 ps       20.9, 21.1 ps       12.1, 20.7 ps       24.2, 19.3 ps
sign-off skew                          31.2 ps             19.4 ps             23.0 ps             19.7 ps
SRAM clocks from the mean at SS,       -69.5 to -42.5 ps   -64.7 to -37.1 ps   -58.5 to -44.3 ps   -64.3 to -52.2 ps
routed
15% more load, largest shift at SS     1.55 ps             1.54 ps             1.47 ps             1.80 ps
one more spare flip-flop, largest      3.90 ps             1.94 ps             3.90 ps             1.94 ps
shift at SS
fixed part at 1.2 GHz                  0.980 mW            1.000 mW            0.879 mW            0.884 mW
reducible part at 1.2 GHz              2.200 mW            1.833 mW            2.147 mW            1.971 mW
tree buffers and clock gates           3.179 mW            2.832 mW            3.026 mW            2.854 mW
=====================================  ==================  ==================  ==================  ==================

The tree buffers and clock gates draw 10.9% less in release 2.1's product
and 5.7% less in the derivative, at both clocks, where the aim was 20%. The
change removed 16.7% and 8.2% of the reducible part. The never-gated part
halved in release 2.1's product, but in the derivative moving the gates to
their registers grew it from 60 to 96 buffers, and that took most of what
its leaves saved. At the
load sensitivity that review K2 allows, every leaf size costs about the same
energy per register, so the leaves' own power of about 0.75 mW stays in
both. The leaf
resizing on the routed block took the registers' spread at SS from 24.2 to
20.0 ps and from 28.6 to 19.6 ps, and chose ICGx2 for three of the
derivative's gates whose leaves hang straight on them, since a larger leaf
there arrives later by slowing the gate. The derivative's most sensitive
leaves drive the settings copies' clusters of about 30 registers, which the
builder made. The release 2.2 column of the derivative gives run 026's
figures, and its tree-stage skew is that of the same placement rebuilt with
release 2.2's flow (run 028, e0q).

Scan chains
~~~~~~~~~~~

Every flip-flop is swapped to the scan flip-flop ``SDFHx1`` after the
floorplan, and the block has 8 chains from ``scan_in[i]`` to ``scan_out[i]``,
all on the south edge at the middle of the die. Each chain holds 1,473 or
1,474 flip-flops, under the 1,500 that the tester allows. ``SDFHx1`` has only
QN, so every hop inverts, and the scan definition gives each element's
inversion.

The chains are stitched twice. The first stitch runs after global placement,
so that the placer, the repair and the tree see the scan inputs' load and
the scan port buffers. It cuts the die into eight wedges seen from the pins
and walks each wedge outward along its west half and back along its east
half, ring by ring. That order keeps the scan wires short, but it ignores the
clock tree, which does not stand yet.

The second stitch runs once the tree and the SRAM clock taps stand, before
the repair after the tree. A hop from QN to SI holds at FF only while the
two flip-flops' clocks arrive close together: ``SDFHx1`` gives about 27 to
30 ps from clock to QN at a light load, against an SI hold constraint of
about -7 to +15 ps, 8 ps of hold uncertainty, 5% OCV and the repair's 10 ps
margin. Two flip-flops on one leaf net meet that without help, while a hop
between two leaf nets (or gate outputs) whose clocks differ by a few ps gets
delay cells. Release 2.0 kept the first stitch, and its routed netlist holds
10,479 hold and delay cells, 9,600 of them on chains of delay cells that end
only at SI pins. Of its 11,785 hops, 8,606 join flip-flops of different clock
nets, and 7,768 of those carry delay cells.

The second stitch keeps the flip-flops and the port buffers of the first,
and the same eight wedges and lengths, so the tester sees the same pins and
chain lengths. Inside a wedge it orders whole clock nets:

* The flip-flops of one clock net follow one another, in a nearest-neighbour
  path from the one closest to where the chain enters the net, shortened by
  reversing sections of it where that gains.
* The clock nets follow the first stitch's walk, outward on the west half and
  back on the east half, ring by ring. Within a ring the next net is the
  nearest one, counting each ps by which its clock arrives at FF later than
  the current net's as extra distance. Where the distances allow, a hop
  between two nets therefore goes from the later clock to the earlier one,
  which adds hold slack instead of taking it.
* A clock net that straddles two wedges is split between them, which keeps
  the lengths at 1,473 and 1,474.
* The reset synchronizer's first stage never ends a chain, since its input
  has no clock. The spare flip-flops are plain flip-flops and on no chain.

Scan inputs that the first stitch left on buffers with no other load lose
those buffers. The placement does not move, since the second stitch adds no
cell and hold repair runs after it. The scan wires get longer, because the
flip-flops of one leaf net lie among those of other nets: the first stitch
joins neighbours about 1.3 um apart on average, and a path through one net
about twice that. With one group per clock net a chain
crosses between nets about 780 times in all, so we expect about 1,850 hold
and delay cells in the routed block, about 520 um2 less cell area, and a
routed utilization of about 63% against 64.7%. The placed database and the
tree before the second stitch must equal release 2.0's, which the flow shows
by the sums of the DEFs that it writes at placement and before the second
stitch. ``make hold-table`` counts the hold and delay cells of a routed
netlist by where their chains end, and the hops by clock net. The floorplan
check follows the chains on the placed and on the final database.

Release 2.1 is release 2.0 with the second stitch (run 022):

===========================================  ==============  ==============
figure                                       2.0             2.1
===========================================  ==============  ==============
hops between clock nets                      8,586           726
of them with delay cells                     7,788           591
hold and delay cells at the tree stage       7,903           1,443
hold and delay cells, routed                 10,479          1,882
of them on chains ending only at SI pins     9,600           807
scan wire between flip-flops, at the stitch  15.6 mm         32.3 mm
placed cells, cell area                      55,339, 8,760   46,653, 8,243
                                             um2             um2
routed utilization                           64.7%           63.1%
SLVT share                                   11.2%           14.8%
===========================================  ==============  ==============

The delay cells left on the hops between nets are more than we expected,
because the arrivals that the walk compares are the tree stage's at FF,
which span 14 ps, and routing moves each leaf by a few ps. The longer scan
wires cost more than the plan allowed for. They load the flip-flops' outputs
on functional paths, which the removed delay cells used to shield, so the
repair after the tree met 81 failing endpoints against 36 and swapped 303
more cells to SLVT, and the power at the workload stayed at 47.3 mW.

Size
----

Synthesis keeps every unit as a group of cells while it optimizes logic
across their borders, so each cell of the flat netlist belongs to exactly one
unit. ``make unit-area`` runs the same synthesis on the same RTL, libraries
and constraints, writes the table below to ``build/unit-area/unit_area.txt``,
and fails unless its units add up to the flow's own synthesis of that RTL.
On the RTL of commit 5cea2e2 the two agree exactly (42,890 cells with the nine
macros, 11,807 registers, 18,071.490 um2), and their flat netlists are
identical.

============================  =========  ========  ======  ==========
unit                          instances  area um2  cells   flip-flops
============================  =========  ========  ======  ==========
lanes (``tkl_lane``)          8          3,023.4   21,002  3,039
track queue with its skid     1          1,529.4   6,611   4,126
settings unit with snapshots  1          1,156.0   6,690   2,916
bank writer                   1          379.9     2,430   761
fetch                         1          247.6     1,963   270
link output                   1          173.9     857     458
select                        1          82.3      626     91
ports                         1          45.2      175     146
banks, logic at the SRAMs     4          11.0      110     0
clock gates                   169        59.4      344     0
top level, between units      1          126.5     2,073   0
synthesized                              6,834.6   42,881  11,807
scan swap (derived)                      860.7
with scan flip-flops                     7,695.4   42,881  11,807
============================  =========  ========  ======  ==========

Lane 0 is 388.4 um2 and the other lanes 376.4 um2 each, because only lane 0
carries the beat flags. The clock gates are counted apart from the units that
hold them, including those of the SRAMs. The scan row is derived rather than
synthesized. The layout swaps each DFFHQN flip-flop for its SDFH twin after
the floorplan, and in the kit's Liberty every twin is 0.0729 um2 larger than
its plain flip-flop (0.3645 against 0.2916 um2 at x1). Over 11,807 flip-flops
that adds 860.7 um2 and no cells. The nine SRAM macros add 11,469.9 um2 by
their LEF outlines.

The layout adds port and repair buffers, the clock tree and hold cells. The
table follows run 014, whose RTL (commit 5cea2e2) synthesized to 42,881 cells
and 6,834.6 um2. Taps, fill and decap are not counted.

================================  ======  =============
stage of run 014                  cells   cell area um2
================================  ======  =============
synthesis                         42,881  6,834.6
after the scan swap (derived)     42,881  7,695.4
placement                         45,530  8,005.7
routed, with tree and hold cells  58,721  9,021.8
================================  ======  =============

The specification estimates about 48,000 placed cells. The RTL as frozen
(commit 917b1a0) placed 41,391 (run 011), under that estimate. Two later
changes took the design over it, and both are required. The second design
review (S2) asked for a skid of 64 words ahead of the register file, because
the requirements fix the register file at 64 entries and give the track
stream no rate limit. The settings unit then gained a snapshot of each of its
two copies, so that a copy which has to wait cannot take settings meant for a
later event (run 013). ``make unit-area`` on each commit's RTL gives exactly
the synthesized totals that the runs recorded:

==================  ===========  ==========  =================  =================  ======
RTL                 synthesized  flip-flops  track queue        settings unit      placed
                    cells                    cells, flip-flops  cells, flip-flops  cells
==================  ===========  ==========  =================  =================  ======
917b1a0, frozen     33,223       6,895       1,003, 390         3,203, 1,750       41,391
6379c5d, review     39,826       10,641      6,581, 4,126       3,673, 1,750       52,271
e8caf50, snapshots  42,861       11,807      6,600, 4,126       6,664, 2,916       57,960
5cea2e2, this plan  42,881       11,807      6,611, 4,126       6,690, 2,916       58,721
==================  ===========  ==========  =================  =================  ======

For the 1.2 GHz grade the same command ran at 833 ps on release 1.1's RTL
and on release 2.0's (commit a184ec0). Synthesis for the shorter period makes
every unit a little larger, and picking the settings copy once for all lanes
takes each lane's copy multiplexers away:

============================  ==================  ==================
unit at 833 ps                1.1 RTL             2.0 RTL
                              area um2, cells     area um2, cells
============================  ==================  ==================
lanes (``tkl_lane``, 8)       3,047.6, 21,437     2,724.0, 19,018
track queue with its skid     1,538.6, 6,695      1,531.2, 6,647
settings unit with snapshots  1,155.4, 6,703      1,156.9, 6,559
other units and top level     1,125.5, 8,576      1,169.3, 8,074
synthesized                   6,867.2, 43,411     6,581.4, 40,298
flip-flops                    11,807              11,785
============================  ==================  ==================

The skid's 60 added words of 62 bits are 3,720 of the queue's 3,736 added
flip-flops, and two snapshots of the 580 settings bits are 1,160 of the
settings unit's 1,166. The queue grew by 5,597 cells and the snapshots added
2,991, which is 8,588 of the 9,638 cells that the design gained after the
freeze. The layout also adds more cells for each synthesized cell than before,
1.37 in run 014 and 1.35 in run 013 against 1.25 in run 011. We have not traced which units the
added buffers and hold cells serve. The estimate is kept as the specification
gives it, and the design is sized by its function and neither padded nor cut
to meet it.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high. It was sized at
the RTL freeze so that standard cells after the scan swap plus macros filled
54% of the core at the first floorplan. The frozen netlist had 5,429 um2 of
such cells and the macros 11,470 um2, which gave a die of 212.058 x 151.470 um
and a core of 209.898 x 149.310 um (31,339.9 um2). The outline has been fixed
since then, and the larger design fills it further. Utilization counts cells,
taps (58.3 um2, from placement on) and macros over the core.

=========================  ===============  ===========
stage of run 014           cells, um2       utilization
=========================  ===============  ===========
floorplan, after the swap  7,695.4          61.2%
placement                  8,005.7          62.3%
routed                     9,021.8          65.6%
=========================  ===============  ===========

The keep-out is a square of 5% of the die area, about 40 um on a side, centred
at half the width and a third of the height from the south edge. The chip top
places its thermal diode and process monitor there. The block places no cells
in it, routes no signal over it on M1 to M7 and keeps its M8 straps off it,
while the M9 supply straps cross it for the top to tap. A corridor about 4 um
wide on M5 to M7 runs from the keep-out's south side to the south edge, free of
block routing, for the top's wires.

Above the keep-out only about 82 um remain, less than the 84 um height of a
256x128 SRAM, so the SRAMs flank the keep-out. Banks 0 and 1 stand flush with
the north edge west of it and banks 2 and 3 east of it. Each bank's two
buffers face each other (MY and R0) across one pin channel of about 8 um.

==============================  ===========================================================
region                          contents
==============================  ===========================================================
south-west                      stream input registers and west pins, bank writer, lanes 0 to 3
north-centre                    track queue macro, fetch, configuration, west-to-east registers
south-centre                    clock, reset and enable pins, their port registers
south-east                      lanes 4 to 7, select, running-best loop, link output, east pins
==============================  ===========================================================

Lane *i* reads bank *i*/2, so each lane sits next to its own bank's pin
channel. Routing uses M1 to M7. M8 and M9 carry only power. The grid has the row
rails, M5 and M6 straps at a 5.4 um pitch (M5 also over each SRAM to reach its
M4 rails), M7 straps that join the M6 straps to M8, and an M8/M9 mesh with one
strap of each net every 10.8 um. The M9 straps are the block's supply pins.
The M7 straps take about 8% of the M7 tracks. No via stack runs from M5 to M8,
since its M6 pads would be wider than M6 allows.

Budgets
-------

=================  ====================================================================================
item               plan
=================  ====================================================================================
cells              about 48,000 placed in the specification's estimate, 58,721 placed in run 014 (Size),
                   57,924 in run 017 with 690 spares (Spare cells), 55,339 in run 020 with 660,
                   46,653 in run 022 with the scan order
flip-flops         about 11,800 (11,807 in run 014, 11,785 in runs 020 and 022), in 8 scan chains of under 1,500
clock              insertion under 300 ps at SS, skew under 30 ps
threshold voltage  LVT throughout, SLVT at most 28% of cells
IR drop            3% per rail, with 3.5 mW per 256x128 and 1.5 mW for the 64x64 at 1.06 GHz and 3.97
                   and 1.70 mW at 1.2 GHz
timing             setup at SS with 5% OCV and 28 ps uncertainty, hold at SS and FF with 8 ps
=================  ====================================================================================

Power
-----

The sign-off command's power check simulates the bench's ``workload`` run on
the final netlist (4,906 cycles, none of them stalled) at the period of the
configuration that runs it, annotates the extracted parasitics and lists the
internal, switching and leakage power of every instance at the typical
corner. ``make power-breakdown`` runs the same check alone at SS for each
grade (``signoff/tklink-1200-power-ss.toml`` and
``signoff/tklink-power-ss.toml``, which include the grade's configuration and
set only the corner) and sums the instance tables of both corners by group
and by unit. It fails if the runs read different routed DEFs, if an instance
falls outside its rules, or if the sums miss the report's figures by more
than 0.0005 mW, and ``make power-breakdown-bad`` shows it failing. The
figures below are those of run 020, release 2.0's layout, beside release
1.1's totals at 943 ps (run 016). Glitch power is left out, since the
activity comes from a simulation without cell delays.

An instance's group follows from its master and its name. Synthesized cells
carry their unit's hierarchy or a ``_N_`` name, and the layout names its own
cells (``clkbuf_*`` in the tree, ``input*``, ``output*``, ``rebuffer*``,
``load_slew*`` and ``max_cap*`` for port and repair buffers, ``hold*`` for
hold cells, ``remap*`` for logic that timing repair restructured, and
``spare_*``).

=======================  =========  ==========  ==========  ==========  ==========  ==========
group                    instances  2.0 at      2.0 at      leakage TT  leakage SS  1.1 at
                                    1.2 GHz mW  1.06 GHz    uW          uW          1.06 GHz
                                                mW                                  mW
=======================  =========  ==========  ==========  ==========  ==========  ==========
SRAM macros              9          6.109       5.532       1,160.1     1,160.1     5.531
flip-flops               11,785     3.020       2.672       35.1        310.3       2.688
clock gates              169        0.179       0.159       0.5         4.5         0.166
clock tree buffers       991        3.001       2.652       7.0         78.1        2.459
port and repair buffers  3,323      0.419       0.373       19.2        134.0       0.348
hold and delay cells     10,479     0.068       0.061       4.2         37.5        0.066
other logic              27,930     1.072       0.954       62.3        461.2       1.034
tie cells                2          0.000       0.000       0.0         0.0         0.000
taps, fill and decap     56,144     0.000       0.000       0.0         0.0         0.000
spare cells              660        0.001       0.001       0.8         7.0         0.001
SRAM powers added                   33.460      29.500                              29.500
total                    111,492    47.330      41.903      1,289.2     2,192.8     41.793
=======================  =========  ==========  ==========  ==========  ==========  ==========

By kind, the whole block draws:

==================  ==========  ==========  ==========
kind                2.0 at      2.0 at      1.1 at
                    1.2 GHz mW  1.06 GHz    1.06 GHz
                                mW          mW
==================  ==========  ==========  ==========
internal            9.926       8.768       8.623
switching           2.654       2.345       2.367
leakage             1.289       1.289       1.302
SRAM powers added   33.460      29.500      29.500
total               47.330      41.903      41.793
==================  ==========  ==========  ==========

The standard cells draw 7.76 mW at 1.2 GHz against 6.87 mW at 1.06 GHz, 13%
more for 13% more cycles a second. At the same clock release 2.0's cells draw
1.6% more than release 1.1's 6.76 mW, although the layout has 2,585 fewer
cells: its tree draws 0.19 mW more with fewer buffers, and the other logic
0.08 mW less. The report's own split maps onto these groups. Its clock
figure is the tree buffers and the clock gates (3.180 mW at 1.2 GHz), its
sequential figure the flip-flops, and its combinational figure the other
standard cells.

Release 2.1 differs from 2.0 only in the scan order and the repairs after
it. Its figures come from ``make power-breakdown`` on run 022's build, which
run 023 rebuilt:

=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
group                    2.0         2.1         2.0 at      2.1 at      2.0 at      2.1 at      2.0         2.1
                         instances   instances   1.2 GHz mW  1.2 GHz mW  1.06 GHz    1.06 GHz    leakage SS  leakage SS
                                                                         mW          mW          uW          uW
=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
SRAM macros              9           9           6.109       6.109       5.532       5.532       1,160.1     1,160.1
flip-flops               11,785      11,785      3.020       3.028       2.672       2.679       310.3       310.0
clock gates              169         169         0.179       0.179       0.159       0.159       4.5         4.5
clock tree buffers       991         991         3.001       3.000       2.652       2.651       78.1        78.1
port and repair buffers  3,323       3,231       0.419       0.426       0.373       0.378       134.0       133.9
hold and delay cells     10,479      1,882       0.068       0.041       0.061       0.037       37.5        7.9
other logic              27,930      27,933      1.072       1.100       0.954       0.980       461.2       517.2
spare cells              660         660         0.001       0.001       0.001       0.001       7.0         7.0
SRAM powers added                                33.460      33.460      29.500      29.500
total                    111,492     99,928      47.330      47.344      41.903      41.915      2,192.8     2,218.8
=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The totals count the tie cells and the taps, fill and decap cells, which draw
nothing (56,144 and 53,266 of the latter). The hold and delay cells draw
0.027 mW less at 1.2 GHz, and the flip-flops and other logic 0.036 mW more,
because the longer scan wires load the flip-flops' outputs and the repair
after the tree swapped more cells to SLVT. The standard cells leak 26 uW more
at SS for the same reason.


Release 2.3 changes only the clock tree and what follows it. Its figures
come from the sign-off runs of run 029 at the typical corner, beside release
2.2's (runs 023 and 026), for release 2.1's product:

=======================  ==========  ==========  ==========  ==========  ==========  ==========
group                    2.2         2.3         2.2 at 1.2  2.3 at 1.2  2.2 at      2.3 at
                         instances   instances   GHz mW      GHz mW      1.06 GHz    1.06 GHz
                                                                         mW          mW
=======================  ==========  ==========  ==========  ==========  ==========  ==========
SRAM macros              9           9           6.109       6.110       5.532       5.532
flip-flops               11,785      11,785      3.028       3.026       2.679       2.677
clock gates              169         169         0.179       0.192       0.159       0.170
clock tree buffers       991         1,161       3.000       2.640       2.651       2.333
port and repair buffers  3,231       3,005       0.426       0.411       0.378       0.365
hold and delay cells     1,882       1,276       0.041       0.038       0.037       0.034
other logic              27,933      27,936      1.100       1.044       0.980       0.929
spare cells              660         660         0.001       0.001       0.001       0.001
SRAM powers added                                33.460      33.460      29.500      29.500
total                    99,928      99,712      47.344      46.922      41.915      41.541
=======================  ==========  ==========  ==========  ==========  ==========  ==========

and for the derivative:

=======================  ==========  ==========  ==========  ==========  ==========  ==========
group                    2.2         2.3         2.2 at 1.2  2.3 at 1.2  2.2 at      2.3 at
                         instances   instances   GHz mW      GHz mW      1.06 GHz    1.06 GHz
                                                                         mW          mW
=======================  ==========  ==========  ==========  ==========  ==========  ==========
SRAM macros              9           9           6.115       6.115       5.537       5.537
flip-flops               7,807       7,807       2.884       2.886       2.550       2.552
clock gates              105         105         0.154       0.153       0.136       0.135
clock tree buffers       699         601         2.872       2.701       2.538       2.386
port and repair buffers  3,205       2,738       0.398       0.377       0.354       0.335
hold and delay cells     2,643       650         0.045       0.027       0.040       0.024
other logic              25,738      25,787      1.030       1.027       0.918       0.916
spare cells              555         555         0.001       0.001       0.001       0.001
SRAM powers added                                33.800      33.800      29.800      29.800
total                    94,941      91,714      47.299      47.087      41.874      41.685
=======================  ==========  ==========  ==========  ==========  ==========  ==========

The tree buffers and clock gates together draw 0.347 mW less at 1.2 GHz in
release 2.1's product and 0.172 mW less in the derivative. The tree buffer
group now holds 1,161 instances in release 2.1's product, 1,146 tree
buffers and the 15 SRAM clock buffers and taps, where 2.2 had 991. The hold
and delay cells and the port and repair buffers draw a little less, and the
other logic of release 2.1's product 0.056 mW less, while its SLVT share
fell from 14.8% to 10.2%. The standard cells draw 3.0% less in release 2.1's
product and 1.6% less in the derivative at 1.2 GHz. The leakage at SS was not measured again for release
2.3.

The SRAM figure has two parts. The macros' Liberty views give 6.109 mW at
1.2 GHz and 5.532 mW at 1.06 GHz for the nine of them, 1.160 mW of it
leakage (128.9 uW each). The configuration then adds the specification's
macro powers for the grade, 3.97 mW for each 256x128 and 1.70 mW for the
64x64 in the 1.2 GHz grade (33.46 mW in all) and 3.5 and 1.5 mW in the 1.06
GHz grade (29.5 mW). The SRAM figures that the integration notes give are the
sums of both parts. If the specification's powers are each macro's whole
power, the Liberty part is counted twice.

The standard cells leak 1,032.7 uW at SS against 129.1 uW at the typical
corner, 8.0 times as much, and the flip-flops and other logic are 75% of it.
The SRAMs have typical views only, so the SS check reads the same Liberty for
them and adds the same fixed powers. Their 1,160.1 uW in the SS column is
therefore the typical figure, and their leakage at SS is not known. The SS
total of 2,192.8 uW mixes standard cells at SS with SRAMs at the typical
corner and is a lower bound for the block.

By unit, the lanes draw 2.75 mW together at 1.2 GHz, about 0.34 mW each, and
2.44 mW at 1.06 GHz. The track queue draws 1.111 mW, 0.643 mW of it in the
register file, and the banks 5.503 mW, nearly all in their SRAMs. The
settings unit holds 2,926 flip-flops but draws only 0.083 mW, because its
shadow is clocked only for packets and its copies and snapshots only at event
boundaries. The layout's own cells (tree, port, repair and hold cells and the
spares) carry no unit name and stand in a row of their own rather than being
shared out.

==============  =========  ==========  ==========  ==========  ==========
unit            instances  2.0 at      2.0 at      leakage SS  of it SRAM
                           1.2 GHz mW  1.06 GHz    uW          at 1.2 GHz
                                       mW                      mW
==============  =========  ==========  ==========  ==========  ==========
lanes 0 to 7    18,793     2.750       2.435       375.6       0.000
track queue     6,769      1.111       0.998       274.8       0.643
settings unit   6,552      0.083       0.074       102.0       0.000
bank writer     2,433      0.200       0.177       36.2        0.000
fetch           2,020      0.235       0.209       51.1        0.000
link output     866        0.081       0.072       15.5        0.000
select          607        0.109       0.097       6.9         0.000
ports           177        0.234       0.207       3.8         0.000
banks           130        5.503       4.981       1,032.5     5.467
top level       1,432      0.068       0.061       32.0        0.000
no unit         71,713     3.494       3.090       262.3       0.000
SRAM powers                33.460      29.500                  33.460
total           111,492    47.330      41.903      2,192.8     39.569
==============  =========  ==========  ==========  ==========  ==========

Spare cells
-----------

Once the base layers are made, a fix to the block can change only metal and
vias. The layout therefore carries spare cells from which small fixes are
built, and a scripted stage maps such a fix onto them (Metal-only changes).

The spares come in groups of 15 cells, all LVT, the threshold of the
flip-flops and buffers:

==================  =====  ======================================================
master              count  serves
==================  =====  ======================================================
``INVx2``           2      inversions, and a pair as a delay
``BUFx4``           2      timing across a long new wire
``NAND2x1``         2      gating terms, and with an inverter AND and OR
``NOR2x1``          2      gating terms, clearing a bit in reset
``AOI22x1``         1      two-way selects, inverted
``OAI22x1``         1      two-way selects, inverted
``AO22x1``          1      two-way selects
``OA22x2``          1      two-way selects, OR of ANDs
``DFFHQNx1``        2      a new state bit or a retimed one, not scanned
``TIELOx1``         1      holds every input of the group at 0
==================  =====  ======================================================

The number follows the fixes that the design's review history needed. The
first review of release 1.0 found two faults of a kind that a metal-only
change can mend. Clearing the two port valid bits in reset (T1) takes two
NOR2 gates at the port registers. Refusing a cluster boundary whose buffer is
held (T2) takes about 25 gates in the fetch unit and the bank writer: a held
flag for each buffer from five terms, a select of the flag by the next buffer,
the done-in-flight term and the new open condition, and no flip-flop. The
other fixes of the history (the skid, the snapshots) added thousands of
flip-flops and could only be made with new masks. A group holds 12 logic cells
and 2 flip-flops, so a fix of T2's size draws on two or three groups near its
units. We place one group for every 1,000 standard cells at global placement,
about 46 groups and 690 cells (1.2% of the routed cells). With the groups
spread in proportion to the logic, a group lies within about 20 um of any
logic cell, and the block holds spares for some twenty fixes of T2's size,
spread over its units. Release 2.0 synthesizes to fewer cells, so it places
44 groups (660 cells).

The groups are spread over the standard-cell area in proportion to the logic
near it. The core is cut into bins of about 15 um, each bin gets its share of
the groups by its count of logic cells (largest remainders first), and each
group is placed at a logic cell near the middle of its bin. Detailed
placement then legalizes them with the rest. No spare lies in the keep-out or
within 3 um of the corridor, whose M5 to M7 obstruction would leave a spare
there only M2 to M4 for its new wires.

Every input of a group, the flip-flops' D and clock pins too, is tied to the
group's ``TIELOx1``, so no spare switches and the flip-flops hold no clock
load. The gates are marked dont_touch so that repair leaves them alone. The
flip-flops are not, because a dont_touch flip-flop stops the tree builder,
and since their clock is tied they are no sinks of the tree. The cells are
named ``spare_GG_KIND_K`` (group, kind, index, for example
``spare_07_nand2_1``), the tie cell ``spare_GG_tie`` and its net
``spare_GG_low``, so that scripts and the sign-off command find them by name.
A spare is free while all its inputs are on its group's tie net.

The spare flip-flops are plain ``DFFHQNx1``, added after the scan chains are
stitched, so the chains, their lengths and the scan checks do not change. A
used spare flip-flop is therefore not scanned: its state can't be loaded or
observed by the chains, and the logic around it loses the stuck-at coverage
that the chains gave. A used flip-flop takes its clock from a register that
it works with, whose clock pin the patch names, so that it shares that
register's clock gate and leaf net. The nearest leaf would not do, since most
leaves hang behind a unit's clock gate: on release 1.1 the nearest leaf to a
spare by the link output belonged to lane 4. The spare adds one sink to a
leaf buffer that drives 13 flip-flops on average and 29 at most (895 leaf
nets in run 017), with its clock pin (0.46 fF at SS) and the wire from the
leaf, 0.17 fF a micrometre by the platform's estimate. A scratch patch on
release 1.1 that clocked a spare flip-flop 11.7 um from its pins from a
link-output register's leaf left the skew at 26.9 ps by the plan's measure,
with the flip-flop among the timed registers. The tree has 3.1 ps left under
the 30 ps budget, so every patch that uses a spare flip-flop is checked with
``make clock-report`` on the patched layout.

The groups cost, as planned and as measured in run 016 against release 1.0:

==================================  ================================  ===========================
item                                planned                           run 016
==================================  ================================  ===========================
cells                               about 46 x 15 = 690               690 in 46 groups
cell area                           1.87 um2 a group, about 86 um2    85.8 um2
utilization at placement            +0.27 points                      62.53% against 62.33%
utilization, routed                 +0.27 points                      65.48% against 65.57%
leakage at SS                       about 4.6 uW, by Liberty's mean   7.4 uW (0.8 uW at TT)
==================================  ================================  ===========================

Routed, the layout came out with fewer cells than release 1.0, because its
repairs after placement differed, so its utilization fell although the spares
take 0.27 points of the core. The leakage is that of the sign-off command's
power check (``make power-breakdown``), with the inputs held low.

Metal-only changes
------------------

A fix of a released layout is made on that release's final database, and
changes metal and vias only. Its build first rebuilds the released layout
from the released sources, at the released thread count, and checks that the
DEF equals the release's by its SHA-256 sum, which the release records. It
then applies the fix in a build folder of its own, and the released RTL and
flow are left as they are. The fix's change of function is a patch in
``eco/`` that make applies to copies of the RTL and the model, with its own
cases generated by the changed model, its own design description and its own
sign-off configuration with the same limits, whose ``[frozen]`` table starts
from the released DEF and keeps base layers, placement, pins and outline.

Each release's fixes are built from the commit that records its DEF's sum in
``eco/release.sha256``. A fix of a part made from release 1.1 is built from
commit b7c0210, the last before the 1.2 GHz grade, which rebuilds release
1.1's DEF and holds the mended clocking of a used spare flip-flop, and it is
judged at 943 ps. Commit 44e9976 rebuilds release 1.1's layout but has neither
the sum nor that mend. A fix of a part made from release 2.0 is built from
the 2.0 release commit and judged at 833 ps, which covers the 1.06 GHz grade
too, since every other constraint is the same in both grades.

The stage takes a small netlist patch mapped by hand onto the spares' own
masters (a whole resynthesized cone would bring masters and thresholds that
no spare has). For each new cell it takes the nearest free spare of that
master to the pins the cell connects, connects it, moves the pins that the
patch names from their old nets to the new ones, and leaves the logic that is
no longer used in place. It runs no sizing, repair, legalization or refill,
since each of these changes a base layer. The touched nets are routed again
incrementally. Timing is mended only with spare buffers in the patch and with
the routing.

The trial change of ``eco/trial`` (a record that carries the event mismatch
flag is not matched) proved the stage on release 1.1 in run 018. It took an
inverter and a NOR2 from two groups 9.1 and 1.6 um from their pins, moved one
register's data pin, routed 6 nets again in 13 s, and left 147.3 ps of setup
slack on the patched path. Its own sign-off passed, with ``[frozen]`` finding
no change to base layers, placement, pins or outline, and failing on a copy
of the patched layout in which one flip-flop had moved by a site.

On release 2.0 (run 021) the same mapping failed the stage: the matched
term's input keeps 22.4 ps at 833 ps, and the nearest spares added 85 ps to
it. The stage's own check refused the result at -62.6 ps. The trial therefore
gates the port register's matched bit instead, which gives the same records,
and a fix on a tight path is mapped in the same way, one register later where
the function allows. On 2.0 it took an inverter and a NOR2 9.1 and 13.9 um
from their pins, routed 6 nets again and left 232.8 ps on the patched path,
and its sign-off at 833 ps passed with ``[frozen]`` finding no change.

Read-back of the views
----------------------

The chip's top times the block through its Liberty models and its LEF, so
``make views-check`` builds a top that holds nothing but the block, reads one
model at a time into it and compares each port's setup and hold slack, and the
earliest and latest clock arrival, with the block's own timing of the routed
database at the same corner and in the same mode. The functional models are
held against the functional constraints and the shift models against the
shift constraints, in which ``scan_en`` has a budget like the scan ports.
Both sides take the mode's constraints with
their port drivers and loads, and the budgets count from the arrivals of the
block's reference register. The model cannot credit the clock path that this
register shares with a port's register, so the block's slack is taken without
that credit. On run 013's layout the credit is up to 38.9 ps at SS (hold at
``scan_out[4]``) and 12.8 ps at FF, and the top sees that much less slack than
the block's own timing. The model's clock figures carry no derates, so the
block's arrivals are measured without them too.

What is left is what the model approximates. It lumps the capacitance of each
port's wire at the pin, while in the block the wire's resistance hides part of
that capacitance from the driver. At the top the driver therefore sees more
load, and the wire inside the model was characterized behind an ideal ramp.
The delay moved between driver and wire is the driver's resistance times the
hidden capacitance. The hidden share shrinks as the wire's resistance over the
driver's, so the error stays below the wire's own delay. It enters every arc
through the clock pin and the arcs of each input through its own pin. The
model's tables add their interpolation between samples. Where a table bends
one way, a value read off between two samples lies between the chord and the
neighbouring interval's line extended, and that gap bounds the error. At the
top's loads (10 fF) and slews (19 to 39 ps at the clock pin, up to 96 ps at
the inputs) the gap is at most 1.4 ps in the models of run 013's layout, on
the input slew axis of the SS setup and hold tables.

A port's allowance is therefore the delay of the wire from ``core_clk`` to the
root buffer, plus that of the wire from the port to its first cell for an
input, plus 2.9 ps. The clock pin's arrivals get the first and the last of
these. On the routed layout of run 013 the clock wire takes 1.8 ps at SS and
2.0 ps at FF, and the longest input wire runs about 100 um from
``clu_data[10]`` to its input buffer and takes 12.5 ps at SS. A model written
without the parasitics misses 478 of the 488 port checks at SS by up to
152 ps, and gives a latest clock arrival 81 ps early.

A table of two axes can miss the gaps of both axes at once, because
interpolation reads the first axis on two sample lines of the second and then
interpolates between them. ``make views-table-gap`` measures each model's
gaps at the slews that the read-back finds at the pins and at the top's load
plus the wire that the model lumps at an output. On release 1.0's layout the
largest gap along one axis is 0.85 ps at SS (``lnk_data[82]``, clock to
output along the load) and 0.52 ps at FF, but the two axes of that table add
up to 1.63 ps at SS and 0.70 ps at FF. On release 1.1's layout the same
measurement gives 1.73 ps at SS (``lnk_data[54]``, 0.99 ps along one axis)
and 0.78 ps at FF, on release 2.0's 2.60 ps at SS (``lnk_data[44]``,
1.93 ps along one axis) and 1.10 ps at FF, and on release 2.1's 2.86 ps at
SS (``lnk_data[44]``, 1.92 ps along one axis) and 1.14 ps at FF, in the
functional and the shift models alike. The allowance is the largest gap along
both axes, rounded up to a tenth of a picosecond, so it is now 2.9 ps. It was
2.6 ps for release 2.0, 1.8 ps for release 1.1 and 1.5 ps, from one axis,
before that. ``make views-check`` runs this measurement too and fails when a
layout's models need more, which is how the models of releases 2.0 and 2.1
showed the larger gaps.

The same allowance serves shift mode. The top drives the same ports with the
same cell and loads them alike, the clock is the same, and a model's tables do
not depend on the period, so only ``scan_en`` is new. On release 1.0's layout
its wire to the input buffer takes 0.07 ps at SS and 0.08 ps at FF, and the
gap of its tables at the pin's slews of 9.6 and 5.0 ps is at most 0.17 ps.
Reset has no arc in any model, because its bound ignores the clock latency
that the model's arcs include. ``make reset-bound`` holds the block's own
delay from the pin to the synchronizer's first stage to the stated 300 ps
instead.

The first rows come from run 013's layout and the others from run 014's, by
``make views-check`` in each run.

=====================================  ===============  ===============
figure                                 SS               FF
=====================================  ===============  ===============
013, largest difference at an output   -1.04 ps         -0.93 ps
013, largest difference at an input    +3.19 ps         +3.59 ps
013, latest clock, block and model     283.66, 284.13   175.52, 176.11
013, largest share of an allowance     31%              27%
014, largest difference at an output   -1.39 ps         -1.23 ps
014, largest difference at an input    +2.34 ps         -2.70 ps
014, latest clock, block and model     273.00, 273.71   169.34, 170.12
014, earliest, block and model         165.60, 166.13   98.38, 99.07
=====================================  ===============  ===============

In run 013 the largest input differences were those of ``clu_data[10]``,
whose hold slack was 3.19 ps higher through the model at SS, on the
optimistic side. In run 014 they are those of ``trk_data[4]``, 2.34 ps higher
for hold at SS and 2.70 ps lower for setup at FF. Hold at the top should keep
that margin on the stream inputs with long wires.

Derivative with a 128-word queue
--------------------------------

The derivative ``tklink-q128`` is the block ``tklink`` built with one
``fakeregfile_128x64`` as its track queue, in place of the 64x64 register
file and the 64-word skid of flip-flops ahead of it. It holds the same 128
tracks and behaves exactly as release 2.1, cycle for cycle, with the same
outline, pins, keep-out, corridor, SRAMs, power grid and port budgets, so a
chip top can place either block in any sector. The skid and its pointers are
3,987 of 2.1's 11,785 flip-flops and most of the queue's 6,611 synthesized
cells (Size). The 128x64 has the same Liberty view as the 64x64 except for
its seventh address bit and its area (8.36 x 33.6 um, 275.2 um2 against
229.3 um2), so its access time, energy and leakage are the 64x64's. It is
signed off as ``tklink-q128-1200`` at 833 ps and ``tklink-q128`` at 943 ps
from one layout built at 833 ps, as release 2.1 is.

Queue
~~~~~

A track that is accepted is written into the ring at once, at a 7-bit tail
pointer, and a fetch read takes the word at a 7-bit head pointer. Both
pointers wrap at 128, and a track that arrives while 128 are held is
dropped, with the sticky overflow, as in 2.1. The descriptors of the open
and the closed events are 2.1's logic unchanged.

Release 2.1 takes a track into its skid, moves it into its 64-entry ring one
step later when the ring has room, and lets the fetch see only ring words. A
discard step removes every held track of the head event, those in the ring
and then the first ones in the skid, and when it reaches into the skid it
also takes the word that drains into the ring in that step. The derivative
therefore keeps 2.1's two fill levels as shadow counts, ``skid_used`` and
``ring_used``, and updates them exactly as 2.1 does: a word moves from skid
to ring whenever the skid holds one and the ring holds fewer than 64, a read
removes one from the ring, and a discard empties what the event holds in
both. The read availability (``ring_used`` not zero) comes from the shadow
counts, so every output is 2.1's. The head pointer passes every track that
leaves, and the words between head and tail are always ``held``, the sum of
the two counts.

A track written at the end of step *t* counts in the skid in step *t* + 1
and in the ring at *t* + 2 at the earliest, so a read never meets a write on
the same address, and a track is read at least two steps after it arrived,
as in 2.1. The write takes the track word from the port register, where 2.1
took it from the skid through a 64-to-1 multiplexer. Assertions in the RTL
hold the words between the pointers to ``held``, which covers the wrap at
128, forbid a write at 128 held and require the drop exactly then, and keep
each shadow count at 64 or less.

The macro's read and write clocks come through their own clock gates, as
every SRAM's do, and no access reaches it while the chains shift. The kit's
behavioural model of the register files has other ports than their LEF and
Liberty, so ``sim/fakeregfile_128x64.v`` is our own model, as for the 64x64.

Sources and builds
~~~~~~~~~~~~~~~~~~

Release 2.1's ``rtl/``, ``design.json`` and ``design-1060.json`` stay as they
are. The flow synthesizes every file in ``rtl/`` and the bench compiles every
file of its RTL folder, and a generate branch would rename 2.1's cells and
move its routed DEF away from ``eco/release.sha256``. The derivative's queue
and its wrapper (``tkl_track_queue`` and ``tkl_rf_128x64``) stand in
``q128/rtl/``. Its design descriptions (``design-q128.json`` and
``design-q128-1060.json``) list 2.1's files but those two, and make
assembles the same set as an RTL folder for the bench under
``build/q128/rtl``. Every flow, view and check target takes ``PRODUCT=q128``
and then works in ``build/q128`` with the derivative's sources and macro.
``make signoff`` builds and signs off both products, checks 2.1's routed DEF
against ``eco/release.sha256`` and the derivative's against
``eco/q128.sha256``, and CI checks 2.1's placed DEF against its release sum.

Release 2.1's link records are the reference. ``make traces`` generates 2.1's
traces once (records with their enabled-cycle positions, for every bench run
and for own cases at eight and four lanes), and they are committed with their
generator. ``make trace-compare`` runs the derivative against them. The own
cases reach the regime that the locked cases avoid: a discarded event of
more than 64 tracks while 128 are held, two discards back to back, and a
discard of an open event. A lockstep unit check drives 2.1's queue and the
derivative's with the same random legal stimulus and compares every output
at every step.

Floorplan
~~~~~~~~~

The die, pins, keep-out, corridor, power grid and the eight 256x128 SRAMs are
2.1's, at the same places and orientations. The 128x64 is 5.6 um taller than
the 64x64. It stands flush north in the north-centre, centred between the
flanks, where the 64x64 stands, and spans about 117 to 150 um in height, well
clear of the keep-out's top at about 71 um. Its pins are on its west edge on
M4, and M5 crosses it to reach its rails, as for the 64x64. Its clock gates
stand beside its clock pins by the same rule.

``make lef-compare`` holds the derivative's LEF abstract to 2.1's: the
outline and every pin's name, layer and shapes must be equal. It is seen
failing on a copy with one pin moved.

Flow
~~~~

The stages, scripts and settings are 2.1's: the scan swap, the stitch at
placement and the second stitch by clock net after the tree, eight chains on
the same pins, the spare plan (one group of 15 cells for each 1,000 logic
cells, so fewer groups than 2.1's 44), a hold margin of 10 ps, 8 ps of
uncertainty and SLVT within 28%. The tree is new, so ``make clock-report``
holds it to the budgets (insertion under 300 ps, skew under 30 ps) and the
sign-off command's skew is reported beside them.

Expected figures
~~~~~~~~~~~~~~~~

The skid's 64 words of 62 bits are 3,968 flip-flops, and its pointers 19
more. The queue's synthesized cells fall from about 6,600 to a few hundred.

==============================  ================  ========================  ==========================
figure                          release 2.1       derivative, expected      derivative, run 025
==============================  ================  ========================  ==========================
flip-flops                      11,785            7,800 to 7,900            7,807
scan chain length               1,473 and 1,474   about 980                 975 and 976
synthesized cells at 833 ps     40,298            about 34,300              34,035
placed cells with spares        46,653            about 40,000              40,754
cell area                       8,242.9 um2       1,500 to 1,700 um2 less   6,382.0 um2, 1,860.9 less
hold and delay cells            1,882             fewer                     2,643
routed utilization              63.1%             about 58%                 57.3%
congested gcells, global route  11                about as many             36
SRAM power added at 1.06 GHz    29.50 mW          29.80 mW                  29.80 mW
SRAM power added at 1.2 GHz     33.46 mW          33.80 mW                  33.80 mW
==============================  ================  ========================  ==========================

The standard cells should draw less, because the skid's flip-flops, clock
gates and read multiplexer go. The power that the sign-off command adds for
the SRAMs rises by 0.30 mW at 1.06 GHz, since the limits give the 128x64
1.80 mW, the 64x64's 1.5 mW scaled by the macros' areas, for want of a
measured figure. A figure far from this table is explained by unit with
``make unit-area``.

Power
~~~~~

``make power-breakdown PRODUCT=q128`` on run 025's layout gives the
derivative's power by group beside release 2.1's:

=======================  ==========  ==========  ==========  ==========  ==========  ===========  ==========  ==========
group                    2.1         derivative  2.1 at      derivative  2.1 at      derivative   2.1         derivative
                         instances   instances   1.2 GHz mW  at 1.2 GHz  1.06 GHz    at 1.06 GHz  leakage SS  leakage SS
                                                             mW          mW          mW           uW          uW
=======================  ==========  ==========  ==========  ==========  ==========  ===========  ==========  ==========
SRAM macros              9           9           6.109       6.115       5.532       5.537        1,160.1     1,160.1
flip-flops               11,785      7,807       3.028       2.884       2.679       2.550        310.0       202.8
clock gates              169         105         0.179       0.154       0.159       0.136        4.5         2.7
clock tree buffers       991         699         3.000       2.872       2.651       2.538        78.1        47.6
port and repair buffers  3,231       3,205       0.426       0.398       0.378       0.354        133.9       124.6
hold and delay cells     1,882       2,643       0.041       0.045       0.037       0.040        7.9         11.3
other logic              27,933      25,738      1.100       1.030       0.980       0.918        517.2       514.2
spare cells              660         555         0.001       0.001       0.001       0.001        7.0         5.9
SRAM powers added                                33.460      33.800      29.500      29.800
total                    99,928      94,941      47.344      47.299      41.915      41.874       2,218.8     2,069.2
=======================  ==========  ==========  ==========  ==========  ==========  ===========  ==========  ==========

The flip-flops, clock gates and clock tree draw 0.30 mW less at 1.2 GHz,
since the skid's 3,978 flip-flops and 64 clock gates are gone and the tree
has 292 fewer buffers. The other logic draws 0.07 mW less, and the hold and
delay cells slightly more. The SRAMs' Liberty part is the same within 0.006
mW, since both register files have the same access energy and leakage, while
the configuration adds 0.34 mW more for the 128x64. The standard cells leak
150 uW less at SS.

Run 025 met the expected figures but three. The cell area fell by 1,860.9
um2, more than expected: synthesis gives 1,490.4 um2 less, and the layout
added 370.5 um2 less to the smaller netlist than to 2.1's. The hold and
delay cells rose to 2,643. After global routing the repair padded 168
endpoints with 1,990 cells, and most of the cells feed D pins of the settings
unit, whose copies load their snapshots from register to register. We have
not traced why these paths came out shorter against their clocks once
routed than the tree stage estimated. Global routing leaves 36 congested gcells, south-west of the keep-out,
where the settings unit stands under it and reaches the western lanes past
its corner (run 027). The standard cells draw
0.35 mW less than 2.1's at 1.06 GHz and 0.38 mW less at 1.2 GHz, and the
SRAM power added rises by 0.30 and 0.34 mW, so the totals are 2.1's within
0.05 mW. The skew at sign-off is 23.0 ps and the plan's own measure 20.7 ps,
within the 30 ps budget, and the mean arrival 232 ps.

