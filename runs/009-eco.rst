Run 009: slew and load of the hold cells, and the ECO stage
===========================================================

Run 008's sign-off failed electrical only on delay cells that hold repair
adds after global routing: 15 pins over the 320 ps slew limit at SS, and one
over the 23.04 fF capacitance limit at every corner. All are HB1xp67 cells
on the write data and address pins of the bank 0 SRAMs. The pin channel
between the two macros is closed to cells, so each stands at the channel's
mouth, about 61 um up the die, and drives 45 to 85 um of wire up the channel
to the pins. All four delay cells, HB1xp67 to HB4xp67, have the same xp67
output, which reaches the slew limit at SS with about 17 fF of load, so a
stronger delay cell was no way out.

The stock global-route stage repairs slew and load before its hold repair
and not after, and the hold repair does not look at either. The global routes
already showed 22 of these cells over the slew limit (hold8611 at 429 ps), so
the misses were not an estimate that extraction later spoiled.

Changes
-------

After the global route, ``route_limits.tcl`` repairs slew and load again,
then hold at the ends that this pushed under the 10 ps margin, then slew and
load once more for those new cells, with a legalization and an incremental
global route after each step. It keeps 20% of each limit in hand. On the
routed block of run 008, the extracted slew of the 1,742 nets over 100 ps was
at most 12% above the global-route estimate on 99 in 100 of them, and at most
43% above it.

A new stage, ``make eco``, repairs the routed block on extracted parasitics
(``eco.tcl``). The route stage now ends with ``5_3_fillcell.odb``, and the ECO
stage writes ``5_route.odb``, which the final stage fills and streams, so
``make final`` runs route, ECO and final in turn. The stage extracts with the
flow's rules, repairs slew and load with 10% in hand, repairs hold only at
ends under 5 ps, and legalizes the new and resized cells with all others
locked. It then fills the gaps before the detailed route, as the route stage
does, and tears up only the nets of new, moved or removed cells. Torn up in
a first try, the net of a cell that had only changed its threshold voltage
came back 8% heavier. Left alone, it kept its wire and its capacitance
exactly. The stage extracts again at the end and fails, writing
``5_4_eco-failed.odb`` in place of ``5_route.odb``, if a limit or a slack is
missed. That failure was seen with the repairs taken out of a copy of the
script.

The 10% margin covers the step to the sign-off extraction, which read slew
and load up to 7% higher than the flow's on the 279 nets over 150 ps, and up
to 6% higher on 99 in 100 of them.

Results
-------

Both layouts were judged by the sign-off command, slack and electrical checks
only. The first is run 008's routed block, which the route stage reproduced
exactly before the change (identical routed DEF), taken through the ECO and
final stages. The second
is a fresh run from synthesis with both changes. The RTL is that of commit
917b1a0, the constraints those of f9f42ec, and the power grid that of commit
1c42e47.

==============================  ================  ================  ================
figure                          run 008           ECO on run 008    fresh run
==============================  ================  ================  ================
slew over the limit, SS         15 pins           0                 0
worst slew, SS                  435.8 ps          298.4 ps          282.7 ps
capacitance over the limit      1 pin             0                 0
worst capacitance               23.24 fF          18.27 fF          17.48 fF
setup WNS, SS                   +20.3 ps          +20.3 ps          +19.4 ps
hold WNS, SS / TT / FF          25.5/15.2/8.8 ps  25.5/15.2/8.8 ps  26.2/15.1/8.8 ps
cells                           41,106            41,117            41,133
cell area                       6,126.5 um2       6,127.4 um2       6,128.7 um2
==============================  ================  ================  ================

Slack and limits above are the sign-off command's. Cells and cell area leave
out fill, decap and tap cells.

On run 008's routed block the ECO stage reported:

.. code-block:: text

   Routed: setup at slow WNS 11.5 ps, hold worst 26.0 ps at slow and 8.9 ps at fast
   Routed: 14 pins over their slew limit (worst slack -107.5 ps), 0 over their capacitance limit
   ECO: 36 cells new, resized or moved, 0 removed, 24 nets routed again
   ECO: setup at slow WNS 11.5 ps, hold worst 26.0 ps at slow and 8.9 ps at fast
   ECO: 0 pins over their slew limit (worst slack 32.2 ps), 0 over their capacitance limit
   ECO detailed route: 0 violations
   Route report: 851856 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0

The repair resized 26 cells and added 11 buffers, and found no hold end
under 5 ps. Legalization moved no cell. The ECO and final stages took about
a minute.

In the fresh run, the new step after the global route found 60 slew and 8
capacitance misses against the 20% margin. It resized 64 cells and added 21
buffers, then 3 hold cells for 4 ends, and for those resized 3 cells and
added 3 buffers. The ECO stage then had nothing to do:

.. code-block:: text

   Global route: 34 congested gcells
   Detailed route: 0 violations
   Route report: 850860 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0
   Routed: 0 pins over their slew limit (worst slack 41.7 ps), 0 over their capacitance limit
   ECO: 0 cells new, resized or moved, 0 removed, 0 nets routed again
   Cells 41133 (no fill, decap or tap), 6128.7 um2
   Setup at slow: WNS 11.2 ps, TNS 0.0 ps
   Hold at slow: worst 26.0 ps, TNS 0.0 ps
   Hold at fast: worst 9.1 ps, TNS 0.0 ps

The global router left 36 edges over their adjusted capacity by 37 tracks
in all, as in run 007. The fresh run took 6 minutes from synthesis to GDS on
8 threads.

Not checked: the sign-off command's routing, drc, lvs, antenna and equiv
checks on either layout. In both runs the ECO stage left every pin within
90% of its slew limit on the flow's extraction, but its own final check
holds the nets that it routed again only to the limits themselves, which
sign-off may read up to 7% higher.
