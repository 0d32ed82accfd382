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
the nearest stack outside the flank. Beside the west flank such stacks stood
only in bank 0's pin channel, at x = 23.2 um, and east of the flank, from
x = 88 um on.

The new grid joins M6 to M8 through M7 straps of 0.288 um, one of each net
every 10.8 um, and drops the M5-to-M8 stacks. The V6 and V7 arrays keep a cut
pitch of 0.08 um. The M8 and M9 straps stay 1.6 um wide, but each net now has
one every 10.8 um in place of 21.6 um, which gives 19 VDD and 20 VSS pin
shapes on M9 in place of 10 each. The keep-out and the corridor still cut
every strap but M9.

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

The flow ran from the netlist of runs 007 and 008 in a build folder of its
own, on the flow of commit 7d1d15f with the new grid. Sign-off's power, ir and drc checks
then ran on its final layout.

.. code-block:: text

   Global route: 26 congested gcells
   Detailed route: 0 violations
   Route report: 846266 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0
   Cells 41380 (no fill, decap or tap), 6182.3 um2
   Setup at slow: WNS 51.5 ps, TNS 0.0 ps
   Hold at slow: worst 24.8 ps, TNS 0.0 ps
   Hold at fast: worst 9.7 ps, TNS 0.0 ps
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.57243 % (at most 3), 4.01 mV at u_queue.u_ring.u_rf (106.029, 136.32)
         pass drop/VSS: 0.61757 % (at most 3), 4.32 mV at u_queue.u_ring.u_rf (106.029, 136.32)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 71 of the die's 352 windows

The worst point is now the track queue's register file, which the SRAM grid
reaches with two M5 straps of each net. The 256x128
SRAMs drop at most 2.2 mV on VDD and 2.4 mV on VSS, and the worst standard
cell 2.6 and 3.2 mV. Power was 41.63 mW against 41.53 mW in run 008.

The M7 straps took 8.0% of the global router's M7 resources, and the M6
resources grew by 1.3% without the stacks' pads. M7 was 12% used in run 007
and is 12% used here. The global router left 30 gcell edges one track over
their adjusted capacity, against 36 in run 007, each with the track itself
free. Setup at SS came out 40 ps better on the new placement, and hold moved
by less than 1.5 ps.

=============================  ============  ============
figure                         run 007/008   run 009
=============================  ============  ============
drop VDD                       4.02%         0.57%
drop VSS                       4.35%         0.62%
M6.W.2 markers                 117           0
other judged DRC markers       0             0
M9 pin shapes, VDD / VSS       10 / 10       19 / 20
M7 routing resources           555,126       510,706
M6 routing resources           471,011       476,958
edges over capacity            36            30
congested gcells               34            26
setup WNS, SS                  +11.5 ps      +51.5 ps
hold WNS, SS / FF              26.0/8.9 ps   24.8/9.7 ps
cells                          41,106        41,380
cell area                      6,126.5 um2   6,182.3 um2
=============================  ============  ============

Not checked here: the other sign-off checks on this layout, and the DRC deck
on the windows that were not drawn.
