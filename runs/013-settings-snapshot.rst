Run 013: settings copies wait for queued events, whole sign-off
===============================================================

After run 012 a bench case was written for the one mutant survivor that was a
real test weakness, the settings copy wait. ``copy_wait`` sends boundaries far
closer than the stream contract allows and sweeps a boundary over every
offset around the queue reads of the event two before it. On the RTL of run
012 it failed 21 records at eight lanes and 23 at four. Each failing record
equalled the model's record scored with the settings of a later event. There
were two causes. A copy waited only for tracks between their queue read and
their record, so a track still in the queue was scored with the new
settings. And a copy that had to wait took the shadow when it was finally
made, so packets sent just after the boundary reached it. The second cause is
reachable inside the contract at four lanes, where a boundary can come 5
cycles before the last record of the event two before it.

The settings unit now counts the queued events of each copy at the boundary
and waits for them as well as for the tracks in flight. It holds the shadow
aside in a snapshot of the copy at the boundary, and the new event's reads
wait until the copy is made (commit e8caf50). ``copy_wait`` then passed at
both lane counts, and a copy of the RTL without the wait failed it in 55
records. The snapshots add 1,160 flip-flops.

The flow ran unchanged on the new netlist, at the same outline:

.. code-block:: text

   [FLOW-040] 42870 cells, 11807 of them registers, area 18068.6
   Standard cells 45893, 8014.7 um2; SLVT 4111 (9.0%)           (placement)
   Setup at slow: WNS 15.0 ps; Hold at fast: worst 10.0 ps       (clock tree)
   Global route: 79 congested gcells
   Detailed route: 0 violations
   ECO: setup at slow WNS 27.5 ps, hold worst 24.2 ps at slow and 8.6 ps at fast

The congested gcells lie at the same two corners of the keep-out as in run
012, and also south of it around the corridor (x from 80 to 120 um, y up to
40 um), which closes M5 to M7 there. We did not trace which nets crowd them.
The detailed router cleared them. The worst setup path is still a lane's weight product,
from the register of the track's settings index.

The whole sign-off command gave SIGNOFF PASS with 28 checks passed, and
wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  coverage     lines 100 %, 576 of 576; branches 100 %, 227 of 227
   PASS  mutants      all 86.667 %, 26 of 30 caught; control 100 %, 20 of 20
   PASS  rtl          registers: 11203 of 11817 proved; random: 0 differences in 64 runs of 20000 cycles
   PASS  slack        setup/func/SS: 0.032533 ns, g_lane[1].u_lane.copy_2 to g_lane[1].u_lane.eta_term[22]
                      hold/func/SS: 0.02304 ns; hold/func/FF: 0.008422 ns
   PASS  clocks       port_skew 0.010506 ns (at most 0.04715); slew/func/TT: 24.082 ps
   PASS  ir           drop/VDD: 0.57243 %, drop/VSS: 0.67771 % (at most 3)
   PASS  drc          ran 258 rules, 0 violations
   PASS  goals        bench_max_event_cycles: 514 (at most 540); latency_beyond_beats: 14
   SIGNOFF PASS tklink: 28 passed

=====================  =============  =============
figure                 run 012        run 013
=====================  =============  =============
registers              10,641         11,807
placed cells           52,271         57,960
cell area              8,209 um2      8,972 um2
setup WNS at SS        +52.7 ps       +32.5 ps
hold WNS at SS / FF    +26.1 / +9.0   +23.0 / +8.4
clock skew at SS       27.9 ps        30.2 ps
IR drop, worst         0.85%          0.68%
coverage, lines        99.65%         100%
mutants caught         90%            86.7%
=====================  =============  =============

The project's own checks passed on the same layout: the scan shift through
the 8 chains of 1,475 and 1,476 flip-flops, the four-state reset simulation
on RTL and netlist, the SLVT share (7.3%), and the clock report (275.8 ps
insertion and 29.7 ps skew at SS, 171.4 ps and 25.5 ps at FF). The floorplan
check first failed all 8 chains against the old bound of 1,400 flip-flops,
which the snapshots had outgrown, and passed once the bound followed the plan
to 1,500.

``make signoff`` was then run in a fresh clone of commit e274b23 with an
empty build folder. It rebuilt the layout from synthesis to GDS with the same
57,960 cells, and the sign-off command gave SIGNOFF PASS with 29 checks
passed, the record check among them (19 of 19 figures within 2% of run 013).
Every project check above passed again. CI (``.ci/run``) on a fresh clone of
the same commit, with an empty home folder, gave 12 steps passed and none
failed in 19 minutes at 4 threads.

Weaker than before, or not checked:

* The clock skew figure of the sign-off command, 30.2 ps, is 0.2 ps over the
  plan's budget of 30 ps. The plan measures skew midway between each
  register's early and late arrival, and by that measure the clock report
  gives 29.7 ps. The tree was not rebuilt for it.
* Four mutants survive, one more than in run 012: the lane stored bit without
  its access term, which run 011 had set aside, now counts as drawn. The copy
  wait survivor no longer changes anything, for the reason in the
  verification document.
* 618 of 36,784 compare points of the RTL proof, all on the register file's
  write data behind the skid, rest on random simulation.
