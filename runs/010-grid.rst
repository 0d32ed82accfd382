Run 010: power grid with M7 straps and a denser M8/M9 mesh
==========================================================

Sign-off in run 008 failed the grid twice. The static drop was 4.02% on VDD
and 4.35% on VSS, worst at the 256x128 SRAMs of banks 0 and 1 on the west
flank. Rule M6.W.2, the 640 nm limit on the height of an M6 shape, had 117
markers.

Both came from the same place. M6 and M8 both run east-west, so the old grid
reached the M8/M9 mesh only through via stacks from the M5 straps to M8. Each
stack's M6 pad was as tall as the 1.6 um M8 strap, which is what M6.W.2
flagged. Over the SRAMs there are no core M5 straps, since the SRAM grid's
halo removes them, so each macro's current ran along the thin M6 straps to
the nearest stack outside the flank. Within the flank's height such stacks
stood only in bank 0's pin channel, at x = 23.2 um, and east of the flank,
from x = 88 um on.

The new grid joins M6 to M8 through M7 straps of 0.288 um, one of each net
every 10.8 um, and drops the M5-to-M8 stacks. The V6 and V7 arrays keep a cut
pitch of 0.08 um. The M8 and M9 straps stay 1.6 um wide, but each net now has
one every 10.8 um in place of 21.6 um, which gives 19 VDD and 20 VSS pin
shapes on M9 in place of 10 each. The keep-out and the corridor still cut
every strap but M9, and the SRAM grid is unchanged.

Variants
--------

Four variants were tried first on the routed layout of run 007, with only the
grid replaced and the signal wiring left as it was, and judged by sign-off's
power and ir checks. The chosen one, C, was then run through the whole flow.

=======  ===================  ==================  ======  ======
variant  M7 straps            M8/M9, each net     VDD     VSS
=======  ===================  ==================  ======  ======
A        0.544 um, 10.8 um    every 10.8 um       0.54%   0.57%
B        0.544 um, 21.6 um    every 10.8 um       0.83%   0.70%
C        0.288 um, 10.8 um    every 10.8 um       0.57%   0.62%
D        0.288 um, 10.8 um    every 21.6 um       0.81%   0.93%
=======  ===================  ==================  ======  ======

The M7 straps alone bring the drop under 1%, and the denser mesh takes off
about another third. C has about the same M7 width as B, 1.15 against 1.09 um
in every 21.6 um, and drops less, so it was kept.

Flow and sign-off
-----------------

The flow of commit a32f3ff ran with the new grid from the netlist of runs 007
to 009, in a build folder of its own. Sign-off's power, ir and drc checks then
ran on its final layout.

.. code-block:: text

   Global route: 25 congested gcells
   Detailed route: 0 violations
   Route report: 846453 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0
   ECO: 0 pins over their slew limit (worst slack 39.0 ps), 0 over their capacitance limit
   Cells 41391 (no fill, decap or tap), 6183.1 um2
   Setup at slow: WNS 50.7 ps, TNS 0.0 ps
   Hold at slow: worst 24.7 ps, TNS 0.0 ps
   Hold at fast: worst 9.7 ps, TNS 0.0 ps
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.57243 % (at most 3), 4.01 mV at u_queue.u_ring.u_rf (106.029, 136.32)
         pass drop/VSS: 0.61757 % (at most 3), 4.32 mV at u_queue.u_ring.u_rf (106.029, 136.32)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 71 of the die's 352 windows; --seed draws others
         note: 34089 markers lie in 14 rules that stock blocks break too, and are not judged

The worst point is now the track queue's register file, which the SRAM grid
reaches with two M5 straps of each net. The 256x128 SRAMs drop at most 2.2 mV
on VDD and 2.4 mV on VSS, and the worst standard cell 2.6 and 3.2 mV. Power
was 41.63 mW against 41.53 mW in run 008.

The M7 straps took 8.0% of the global router's M7 resources, and the M6
resources grew by 1.3% without the stacks' pads. M7 was 12% used before and
is 12% used here. The global router left 26 gcell edges over their adjusted
capacity by 26 tracks, against 36 edges by 37 tracks in run 009, each with
the track itself free. In the flow's final report, setup at SS came out
40 ps better on the new placement, and hold moved by less than 1.5 ps.
Sign-off's slack and electrical checks passed on this layout, with setup at
+58.2 ps at SS and hold at +20.5 ps at SS and +6.5 ps at FF, against +20.3,
+25.5 and +8.8 ps in run 008. The worst slew at SS was 310 ps against the
320 ps limit.

An earlier run of the same grid on the flow of commit 7d1d15f, before the
route limits and the ECO stage, gave the same drop to the last digit, and the
DRC deck passed there on two draws of 71 windows each.

=============================  ============  ============  ============
figure                         run 008       run 009       run 010
=============================  ============  ============  ============
drop VDD                       4.02%         not run       0.57%
drop VSS                       4.35%         not run       0.62%
M6.W.2 markers                 117           not run       0
other judged DRC markers       0             not run       0
M9 pin shapes, VDD / VSS       10 / 10       10 / 10       19 / 20
M7 routing resources           555,126       n/a           510,706
M6 routing resources           471,011       n/a           476,958
edges over capacity            36            36            26
congested gcells               34            34            25
setup WNS, SS (flow)           +11.5 ps      +11.2 ps      +50.7 ps
hold WNS, SS / FF (flow)       26.0/8.9 ps   26.0/9.1 ps   24.7/9.7 ps
cells                          41,106        41,133        41,391
cell area                      6,126.5 um2   6,128.7 um2   6,183.1 um2
=============================  ============  ============  ============

Run 008 is the layout of run 007, and its flow figures are run 007's. Run
009's are those of its fresh run.

Not checked here: the other sign-off checks, which run 011 ran on the same
layout built again, and the DRC deck on the windows that were not drawn.
