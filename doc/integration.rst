TKLink integration notes
========================

The chip carries nine copies of TKLink, one per 40-degree phi sector. Each is
the same hardened layout, placed as a macro by the chip's top. This page says
what the top gets and what it must provide.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/flow/views``.

=====================  ==================================================================
file                   content
=====================  ==================================================================
``tklink.gds``         the layout, with the SRAM macros as their kit views
``tklink.lef``         the abstract, with the keep-out and the corridor left open
``tklink_slow.lib``    timing model at SS (0.63 V, 100 C)
``tklink_fast.lib``    timing model at FF
``tklink.v``           the routed netlist, scan chains stitched
``tklink.scandef``     the order of every scan chain, with each element's inversion
``tklink.spef``        the extracted parasitics
``tklink_func.sdc``    the functional constraints as the layout was timed with them
=====================  ==================================================================

Each timing model is written in a session with only its own corner loaded,
from constraints without the port driving cells, so the top's own drivers
count once. The SRAMs have typical-only timing views in the kit, so every
path through them in these models is an estimate.

Outline and pins
----------------

The die is 212.058 x 151.470 um. Every pin is on the edge that faces its
partner.

=========  ===================================================================
edge       pins
=========  ===================================================================
west       ``trk_valid``, ``trk_data``, ``clu_valid``, ``clu_data``
east       ``lnk_valid``, ``lnk_data``
south      ``core_clk``, ``rst_n``, ``adv_en``, ``scan_en``, ``scan_in``, ``scan_out``
=========  ===================================================================

The supplies ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, one
of each net every 10.8 um, with the centres of the ``VSS`` straps at
x = 3.58 + 10.8k um and those of the ``VDD`` straps at x = 8.98 + 10.8k um.
The top joins its own M9 or a higher grid to them. In the top's IR budget the block's drop adds
to the top's, so the 3% per rail of the specification is shared between the
two levels.

Keep-out
--------

The keep-out is a 40.554 x 40.5 um square at (85.752, 30.24), centred at half
the width and a third of the height. The top places its thermal diode and
process monitor there. The block has no cells there, no signal wires on M1 to
M7 and no M8 straps. Its M9 supply straps cross the keep-out, so the top can
tap them. A corridor 4 um wide on M5 to M7, from x = 104.029 to 108.029 um,
runs from the keep-out's south side to the south edge, free of block wires,
for the top's wires to the diode and monitor.

Clock, reset and enable
-----------------------

``core_clk`` reaches the registers about 257 ps after the pin at SS and 155
ps at FF (mean insertion of the routed tree in sign-off run 013). The port budgets count from that
mean arrival, so the top's clock tree should reach the nine blocks' pins with
equal latency.

``adv_en`` comes from the chip's frame sequencer and is registered at its
pin. It has 470 ps of the period outside the block. Words move at the stream
ports only in the cycle after a cycle with ``adv_en`` high, in both
directions. The propagator, the clusterizer and the particle-flow builder
must therefore register ``adv_en`` at their own ports in the same way, so that
each word is taken exactly once across a stall. ``rst_n`` is synchronized
inside by two flip-flops, so it can come from any clock. Its wire from the
pin to the first stage is bounded to 300 ps.

Scan
----

The block has 8 scan chains of 1,475 and 1,476 flip-flops from ``scan_in[i]``
to ``scan_out[i]``, shifted with ``scan_en`` high at up to 100 MHz. Every
element's output is inverted, and ``tklink.scandef`` gives the inversion of
each. ``scan_en`` must be static during capture, since its buffer tree is not
timed for launch from shift.
