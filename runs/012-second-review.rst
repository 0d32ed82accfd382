Run 012: second review, new queue and port rules, whole sign-off
=================================================================

A second review of the plan brought four cases (S1 to S4 in the design
review). Each got a directed bench case first, and each case was run on the
RTL of the first sign-off (commit d9aa7e7) before the design changed. All
four failed there:

==================  ==============================================================
case                first miss on the RTL of the first sign-off
==================  ==============================================================
``transfer``        no record at all: record 0 not shown at enabled cycle 576
``burst``           track overflow flag set from record 0
``config_first``    record 0 scored 157 against 135, and 31 extra records
``lost``            record 0 at enabled cycle 1155, not 624, with both overflow flags
==================  ==============================================================

The existing runs were brought to the new rules at the same time. Of these,
``workload``, ``config``, ``reuse`` and ``edges`` still pass on the old RTL,
because without stalls the one-clock lag of the stimulus and the old
``c + 3`` start give the same records. The other seven fail there.

The RTL then changed in four places (commit 6379c5d). The stream port
registers advance on the registered enable. The skid ahead of the register
file grew from 4 to 64 words. Packets no longer wait for the first boundary.
A watch in the port unit closes the other stream's event when a boundary
finds no partner within 8 enabled cycles, and pairing waits until both
streams have closed an event. All 12 bench runs pass at eight and four lanes.

The skid added about 4,000 flip-flops. Synthesis went from 33,223 to 39,826
cells and from 6,895 to 10,641 registers. The outline stayed at its
RTL-freeze size (commit e2ec68a), so utilization at the floorplan rose from
54.0% to 59.3%. The flow ran from synthesis to GDS unchanged apart from the
outline, in about 10 minutes at 8 threads.

.. code-block:: text

   Outline: core 209.898 x 149.310 um, 31339.9 um2, utilization 59.31%
   Standard cells 42328, 7410.0 um2; SLVT 3284 (7.8%)        (placement)
   Setup at slow: WNS 8.5 ps; Hold at fast: worst 10.0 ps    (clock tree)
   Global route: 60 congested gcells
   Detailed route: 0 violations
   Routed: setup at slow WNS 49.0 ps, hold worst 26.4 ps at slow and 9.0 ps at fast
   ECO: 0 cells new, resized or moved, 0 removed, 0 nets routed again

The 60 congested gcells (one or two tracks over, against 25 before) lie at
the keep-out's north-west and north-east corners, x near 83 and 128 um and y
from 60 to 90 um, where the lane traffic turns around the keep-out. The
detailed router cleared them.

The whole sign-off command then ran on that layout and gave SIGNOFF PASS,
with 28 checks passed and six not applicable (frozen, antenna, rebuilt,
levels and faults as before, and record, since the run wrote
``runs/signoff.csv``).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 99.65 %, branches 99.103 % (at least 90)
   PASS  mutants      all 90 %, 27 of 30 caught; control 100 %, 20 of 20
   PASS  equiv        registers: 10651 of 10651 proved equal to the synthesised netlist
   PASS  rtl          registers: 10035 of 10651 proved equal to the RTL;
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  slack        setup/func/SS: 0.052707 ns; hold/func/SS: 0.026122 ns; hold/func/FF: 0.009047 ns
   PASS  clocks       port_skew/func/SS: 0.012968 ns (at most 0.04715); slew/func/TT: 23.251 ps
   PASS  ir           drop/VDD: 0.57214 %, drop/VSS: 0.84743 % (at most 3)
   PASS  drc          ran 258 rules, 0 violations
   PASS  lvs          0 shorts, 0 of 56105 nets open
   PASS  goals        bench_max_event_cycles: 514 (at most 540); latency_beyond_beats: 14
   SIGNOFF PASS tklink: 28 passed

=====================  =============  =============
figure                 run 011        run 012
=====================  =============  =============
synthesized cells      33,223         39,826
registers              6,895          10,641
placed cells           41,391         52,271
cell area              6,183 um2      8,209 um2
setup WNS at SS        +58.2 ps       +52.7 ps
hold WNS at SS / FF    +20.5 / +6.5   +26.1 / +9.0
port skew at SS        8.2 ps         13.0 ps
IR drop, worst         0.62%          0.85%
power (TT, workload)   41.6 mW        41.8 mW
longest event          273            514 (281 in contract)
=====================  =============  =============

The longest event in the goal is now 514 enabled cycles, because the bench
counts every event and ``overflow`` sends a 124-track event, beyond the
contract. Under the contract the longest event takes 281 cycles.

Two of the project's own checks failed on this layout at first, and both
failures were in the checks. The four-state reset simulation's run with a
toggling ``adv_en`` saw 7 of 192 records, because its stimulus still gave
words in their enabled cycle. Once it drove them in transfer cycles, all four
runs saw 192 of 192. The floorplan check failed the utilization at the
floorplan (59.30%, not 54% within half a point), which no longer holds once
the netlist grew inside the frozen outline. It now holds the die to that
outline instead (commit b52e42c). The scan shift through the 8 chains of
1,330 and 1,331 flip-flops, the SLVT share (7.7%) and the clock report
passed from the start.

Not fully checked, or weaker than before:

* The proof of the final netlist against the RTL left 621 of 33,286 compare
  points, all on the register file's write data behind the skid's 64-to-1
  read, to 64 random runs of 20,000 cycles, which found no difference. The
  proof against the synthesized netlist is complete.
* Coverage misses the copy wait in the settings unit (two lines, at eight
  lanes it cannot be reached inside the contract) and one branch of the
  queue's discard count.
* The same three mutants survive as in run 011, for the reasons in the
  verification document.
* The worst VSS drop is now at an SRAM clock tap beside the keep-out's
  north-east corner, still under a third of the limit.
