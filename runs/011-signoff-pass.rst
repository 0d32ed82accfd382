Run 011: whole sign-off passes
==============================

The flow ran from synthesis to GDS in the block's default build folder on
the content of commit 989a569: the frozen RTL of commit 917b1a0, the grid of
run 010, and the slew repair and ECO stage of run 009. The ECO stage found
nothing left to repair. The whole sign-off command then ran on the result and
gave SIGNOFF PASS, with 29 checks passed and five not applicable (frozen,
antenna, rebuilt, levels and faults). A run just before it, with the same
layout, passed every check but flagged the four pending rows of run 008 as
stale, so those rows were removed and the figures recorded in
``runs/signoff.csv``. SRAM timing rests on typical-only views and SRAM power on
the specification's figures, so those figures are estimates.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     lines 99.622 %, branches 99.038 % (at least 90)
   PASS  mutants      all 90 %, 27 of 30 caught; control 100 %, 20 of 20
   PASS  equiv        registers: 6905 of 6905 proved equal to the synthesised netlist
   PASS  rtl          outputs: 97 of 97 proved equal to the RTL
   PASS  slack        setup/func/SS: 0.058196 ns, u_fetch.track[33] to u_fetch.log_q[3]
                      hold/func/SS: 0.020518 ns, trk_data[63] to u_ports.trk_data_q[63]
                      hold/func/FF: 0.006489 ns, clu_data[50] to u_ports.clu_data_q[50]
   PASS  clocks       port_skew/func/SS: 0.0081508 ns (at most 0.04715)
                      slew/func/TT: 23.122 ps (at most 60)
   PASS  electrical   slew/func/TT: 0 pins over; worst 0.2233 ns (at most 0.32)
   PASS  power        total: 41.63 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD: 0.57243 %, drop/VSS: 0.61757 % (at most 3)
   PASS  drc          3 of 3 items passed, 0 violations
   PASS  lvs          0 shorts, 0 of 45262 nets open
   PASS  routing      0 of 45260 signal nets open, 0 shorts, 0 router violations
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout: the scan shift through
all 8 chains (861 and 862 flip-flops, 0 errors), the four-state reset
simulation on RTL and netlist, the SLVT share (11.8% against 28%), the clock
report (243 ps insertion and 22.2 ps skew at SS, 153 and 14.8 ps at FF) and,
in CI on the placed design, the floorplan and scan check.

``make signoff`` was then run in a fresh clone of commit 3aaf04c with an
empty build folder. It rebuilt the layout from synthesis to GDS and the
hand-off views in about 7 minutes, and the sign-off command again gave SIGNOFF
PASS with the same figures (setup +58.2 ps, hold +6.5 ps, drop 0.62%, 41,391
cells), followed by passing runs of every project check above.

=================  ===========  ===========
figure             run 008      run 011
=================  ===========  ===========
setup WNS at SS    +20.3 ps     +58.2 ps
hold WNS at FF     +8.8 ps      +6.5 ps
IR drop, worst     4.35%        0.62%
DRC markers        117          0
slew pins over     15           0
placed cells       41,106       41,391
=================  ===========  ===========

Not checked by this run: the DRC deck judged 71 of the die's 352 windows
drawn at random, and it left 34,089 markers of 14 rules that stock blocks
also break. ASAP7 has no LVS deck, so the GDS's wires were traced to the
cells' pins and no device was extracted. The kit has no antenna rules.

.. image:: 011-signed-off.png
