TKLink design plan
==================

TKLink links tracks to calorimeter clusters for one 40-degree phi sector of the
endcap trigger correlator. For every event it stores the sector's clusters in
banked SRAM, queues the event's tracks, scores each track against the 32
cluster slots of a 2x2 window of coarse bins around it, and sends the best
candidate out as one 96-bit link record. The block is hardened as one flat
ASAP7 layout, level ``tklink``, at 1.06 GHz (943 ps) at the SS corner
(0.63 V, 100 C). The ports, word formats and timing rules are in the interface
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
``tkl_config``        packet decode, shadow settings, two active copies and a snapshot for each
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
func       943 ps    ``scan_en`` = 0, capture at the functional clock
shift      10 ns     ``scan_en`` = 1 by case analysis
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

The figures below are those of the signed-off layout, run 013.

===============================  ======  ==============  ===============
figure                           limit   tree stage      routed
===============================  ======  ==============  ===============
insertion at SS                  300 ps  269.2 ps        275.8 ps
insertion at FF                          161.8 ps        171.4 ps
skew at SS                       30 ps   20.6 ps         29.7 ps
skew at FF                       30 ps   13.8 ps         25.5 ps
SRAM clocks from the mean at SS          -21 to +5 ps    -59 to -44 ps
worst register clock pin slew            32.7 ps         32.4 ps
===============================  ======  ==============  ===============

Skew is the spread of the registers' clock arrivals, each taken midway
between its early and late value so that the 5% derates do not count.
``make clock-report`` measures insertion and skew on the tree stage and on
the routed layout. The tree-stage figures for the SRAM clocks rest on an
estimate of their M7 wire at the least width, so they move most once routed.
Insertion is the latest register's arrival. At the typical corner the
sign-off command measured a worst register clock slew of 24.1 ps in run 013.
Its own skew figure for that run is 30.2 ps, 0.2 ps over the budget, while the
clock report gives 29.7 ps by the measure above.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high. It is sized so
that standard cells plus macros fill 54% of the core at the first floorplan.
With about 6,200 um2 of cells and 11,470 um2 of macros that gives a core of
about 214 x 153 um, and the floorplan script derives the exact figure from the
synthesized netlist.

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

=================  ==================================================================
item               plan
=================  ==================================================================
cells              about 48,000 placed, set by ``LANES`` after the first synthesis
flip-flops         about 11,800, in 8 scan chains of under 1,500
clock              insertion under 300 ps at SS, skew under 30 ps
threshold voltage  LVT throughout, SLVT at most 28% of cells
IR drop            3% per rail, with 3.5 mW per 256x128 and 1.5 mW for the 64x64
timing             setup at SS with 5% OCV and 28 ps uncertainty, hold at SS and FF with 8 ps
=================  ==================================================================
