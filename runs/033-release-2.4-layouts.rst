Run 033: the layouts of release 2.4
===================================

Release 2.4 repairs the RTL of both products in four places (commit
930de23): the per-event track counts of the queue are 8 bits, the place of a
closed-event descriptor wraps at 2 bits, a discard step removes every held
track of its event from the ring and the skid, a track boundary that opens no
event leaves the settings copies alone, and the RTL's checks rest from a scan
shift until a reset has acted. The netlists changed, so both products were
laid out again on release 2.3's outline, keep-out, corridor, SRAM places,
power grid and flow, at 8 threads a tool. This run decided the form of the
discard arithmetic, the ECO stage's setup repair, the pin places of tklink
and the leaf skew stage, and recorded the sign-off rows of the release.

Discard arithmetic
------------------

The first form of the discard took the minimum of the held count and the
event's count and held off the skid's drain in the discard step. It put the
queue's path from ``closed_used`` through the head count to ``ring_used``
first at placement (+24.3 ps), and tklink's layout ended its ECO at -17.7 ps
of setup. The committed form adds ``ring_used`` and ``head_read`` beside the
head multiplexer and lets the word that drains in that step go with the
event, so the skid's drain and the register file's write enable keep their
own logic. With it tklink's layout ended its ECO at +14.0 ps.

ECO stage: setup repair first
-----------------------------

The derivative's layout routed at -1.5 ps of setup, and the leaf resizing
for skew took it to -11.3 ps at four endpoints, lane ``phi_term`` to
``position_shape``, where the global route's hold repair had put a 79 ps
delay cell (``HB4xp67``) ahead of ``position_shape[16]`` and the capture
leaf moved earlier. The ECO stage now repairs setup with 5 ps in hand after
the limits repair and before the hold repair (commit 1680ec0). The
derivative's ECO then ended at +4.8 ps of setup and 18.7 and 5.3 ps of hold
at SS and FF. tklink's ECO was unchanged, since its slack already exceeded
the margin.

These layouts (commit c64fa5f) passed the sign-off command at both grades of
both products, with setup at SS of +28.0, +138.0, +8.9 and +118.9 ps.

Pins
----

tklink's pins came from the placer's pin placement, so its new netlist moved
them, and ``make lef-compare`` failed on 249 pins against the derivative,
whose pins are release 2.1's. Both products now take
``q128/pin_places.tcl`` (commit f78f347), and ``lef-compare`` passes with
249 pins and 286 shapes.

Leaf skew at two corners
------------------------

On the repaired RTL the derivative's routed tree spread 38.5 ps at SS, and
the ECO's leaf resizing left 30.1 ps at SS and 32.5 ps at FF by the plan's
measure, over its 30 ps, so ``make clock-report`` failed. The late registers
sat below a trunk buffer at the keep-out's north-west corner, which the root
reached 68 ps after its edge against 51 ps for a western one, and the stage
resized only a leaf and the cell ahead of it, and balanced SS alone. Each
try started from the same routed database:

=========================================================  ===============  ===============
leaf skew stage                                            tklink SS / FF   derivative
                                                           ps               SS / FF ps
=========================================================  ===============  ===============
leaf and the cell ahead, SS (before)                       25.5 / 20.8      30.1 / 32.5
whole path, SS, and a second pass on its own routes        22.9 / 19.1      31.0 / 34.7
leaf and the cell ahead, larger of SS and FF               26.4 / 20.3      31.0 / 30.1
whole path, larger of SS and FF (committed)                20.5 / 16.4      27.0 / 29.7
=========================================================  ===============  ===============

The committed stage walks each leaf's clock path from the root and balances
the larger of the SS and FF spreads (commit f78f347). The ECOs then ended
at +15.7 and +5.5 ps of setup at SS and +5.0 and +4.8 ps of hold at FF.

Sign-off records
----------------

The sign-off command wrote the four configurations' rows of
``runs/signoff.csv`` with ``--record`` on the layouts of commit f78f347,
whose routed DEF sums commit eaa5f9e holds. Each ended SIGNOFF PASS and wrote
its rows:

==================  ========  =============  ==========  =====  ===========  ============
configuration       setup SS  hold SS / FF   skew SS     power  IR VDD/VSS   cells, area
                    ps        ps             ps          mW     %            um2
==================  ========  =============  ==========  =====  ===========  ============
tklink-1200         +20.8     17.6 / 4.5     20.3        47.10  1.28 / 1.07  46,484,
                                                                             8,208.7
tklink              +130.8    17.6 / 4.5     20.3        41.70  1.13 / 0.94  46,484,
                                                                             8,208.7
tklink-q128-1200    +9.5      14.5 / 3.0     30.9        46.99  1.25 / 1.28  39,556,
                                                                             6,309.2
tklink-q128         +119.5    14.5 / 3.0     30.9        41.60  1.11 / 1.13  39,556,
                                                                             6,309.2
==================  ========  =============  ==========  =====  ===========  ============

Port skew was 11.6 and 20.3 ps, the register clock slew at most 26.5 and
24.5 ps, and the insertion 241 and 229 ps, in tklink and the derivative.
Routed utilization is 63.0% and 57.1%, hold repair added 1,168 and 819 hold
and delay cells, and the SLVT share is 13.6% and 18.5%. The tree buffers and
clock gates draw 2.971 and 2.741 mW at 1.2 GHz (2.625 and 2.422 mW at 1.06
GHz), 6.5% and 9.4% below release 2.2, against the plan's 20%. The longest
event of the bench is 530 enabled cycles, in a run that breaks the stream
contract on purpose. By the plan's measure (``make clock-report``) the skew
is 20.5 and 16.4 ps at SS and FF in tklink, and 27.0 and 29.7 ps in the
derivative, both within 30 ps.

Global routing leaves 49 congested gcells in tklink, beside the keep-out's
upper corners where the SRAM columns meet the logic above it, and 34 in the
derivative, in the corridor below the keep-out (release 2.3: 7 and 21). The
detailed router leaves no violation. ``runs/033-congestion.png`` shows
tklink's placement by unit with those gcells, and ``runs/033-signed-off.png``
and ``runs/033-q128-signed-off.png`` the two routed layouts.

CI on a fresh clone of c64fa5f with an empty home folder passed 25 of 25
steps in 286 s.

Not done
--------

The congestion and the tree's power were not worked on again for these
layouts: both stay open with the figures above (``signoff/pending``). No
metal-only fix was built on the new layouts. The trial fix of release 2.3
does not fit them and runs at its hand-off commit 7c415b3.
