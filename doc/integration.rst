TKLink integration notes
========================

The chip carries nine copies of TKLink, one per 40-degree phi sector. Each is
the same hardened layout, placed as a macro by the chip's top. This page says
what the top gets and what it must provide. Release 2.4 is one layout of
each product in two speed grades, 1.2 GHz (833 ps) and 1.06 GHz (943 ps),
signed off at both, so the top can bin a die at either clock. Its figures
come from sign-off run 033, on the layouts that run 034 rebuilt for the
release, except where a figure names another run. Release 2.4 repairs the
RTL of both products (queue counts, settings copies of waiting events,
discards, and the RTL's checks over a scan shift), so both layouts are new.
The outline, pins, keep-out, corridor, SRAM places, power grid, budgets and
views are release 2.3's, and so are 2.2's, 2.1's and 2.0's but for the order
of the scan chains (Scan, below). The function follows the interface
specification as it now stands. Clock arrival, IR drop, power and the scan
chains' contents differ (Clock and Scan, below).

Releases 2.3, 2.2, 2.0 and 1.1 stay buildable. Commit 7c415b3, release 2.3's
hand-off, rebuilds both layouts of release 2.3 with ``make signoff``, and
this checkout keeps their routed DEF sums as ``eco/release-2.3.sha256`` and
``eco/q128-2.3.sha256``. Commit a5f1069, the last before release 2.3's work,
rebuilds both layouts of release 2.2 with ``make signoff``, and this checkout
keeps their sums as ``eco/release-2.2.sha256`` and ``eco/q128-2.2.sha256``.
Commit 093315a rebuilds release 2.0 with ``make signoff`` (run 020). Commit 44e9976 rebuilds release 1.1 (run 017). The
commits from which metal-only fixes of each release's parts are built are
listed under Spare cells and metal-only fixes.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/flow/views``, and ``make views-check`` reads them back as the top
will (see the plan, Read-back of the views).

========================  ==================================================================
file                      content
========================  ==================================================================
``tklink.gds``            the layout, with the SRAM macros as their kit views
``tklink.lef``            the abstract: every pin with its layer and shape, obstructions over
                          all that the block uses on M1 to M7, the keep-out and the corridor
                          left open
``tklink_slow.lib``       timing model at SS (0.63 V, 100 C)
``tklink_fast.lib``       timing model at FF
``tklink_shift_*.lib``    timing models at SS and FF in shift mode, with arcs for ``scan_en``
``tklink.v``              the routed netlist, scan chains stitched
``tklink.scandef``        the order of every scan chain, with each element's inversion
``tklink.spef``           the extracted parasitics, one file for both corners
``tklink_func_1200.sdc``  functional constraints of the 1.2 GHz grade, without the block's
                          driving cells
``tklink_func_1060.sdc``  functional constraints of the 1.06 GHz grade, likewise
``tklink_shift.sdc``      shift-mode constraints, likewise
``tklink_spares.txt``     every spare cell with its master, place and state
========================  ==================================================================

Each timing model is written in a session with only its own corner loaded,
from constraints without the port driving cells, so the top's own drivers
count once. The kit has one set of extraction rules, so the same SPEF serves
both models. The models carry no OCV derates on their clock-to-output arcs or
clock figures, so the top applies its own 5% derates to them, as the block
did inside. A model cannot give the clock path that a port's register shares
with the block's reference register any credit, so the top sees up to 38.9
ps less slack than the block's own timing at SS and 12.8 ps at FF (run 013's
layout, hold at a scan output). Every path through an SRAM in these models
rests on the kit's typical-only SRAM views and is an estimate.

Speed grades
------------

The top times the block with the same LEF and Liberty models in both grades,
since the models hold no period. It reads ``tklink_func_1200.sdc`` for the
1.2 GHz grade and ``tklink_func_1060.sdc`` for the 1.06 GHz grade, which
differ only in the period of ``core_clk``. The port budgets are the same in
both, because the neighbours' clock-to-output, the top's wires and the skew
between blocks do not shrink with the period. Each counts from the mean clock
arrival at the block's registers:

=================================  =========  ======================
ports                              direction  budget, both grades
=================================  =========  ======================
``trk_valid``, ``trk_data``        input      425 ps
``clu_valid``, ``clu_data``        input      375 ps
``adv_en``                         input      470 ps
``lnk_valid``, ``lnk_data``        output     470 ps
``scan_in``, ``scan_out``          both       283 ps
=================================  =========  ======================

In shift mode every port, ``scan_en`` included, has 3 ns of the 10 ns shift
period outside the block, and in functional mode ``scan_en`` is held at 0.

The block's own figures in the two grades (run 033, tklink):

===================================  ==============  ==============
figure                               1.2 GHz         1.06 GHz
===================================  ==============  ==============
setup slack at SS                    +20.8 ps        +130.8 ps
hold slack at SS and FF              +17.6, +4.5 ps  +17.6, +4.5 ps
port skew at SS                      11.6 ps         11.6 ps
static IR drop, VDD and VSS          1.28%, 1.07%    1.13%, 0.94%
power at the workload                47.1 mW         41.7 mW
===================================  ==============  ==============

Outline and pins
----------------

The die is 212.058 x 151.470 um. Every pin is on the edge that faces its
partner, on M4 on the west and east edges and on M5 on the south edge. The
positions below are pin centres from the die's south-west corner, and the
LEF gives each pin's shape.

=========  ==============  ======  ======================================================
edge       pins            layer   position
=========  ==============  ======  ======================================================
west       ``trk_valid``   M4      y = 46.764
west       ``trk_data``    M4      64 pins between y = 5.004 and 58.476
west       ``clu_valid``   M4      y = 48.204
west       ``clu_data``    M4      64 pins between y = 49.356 and 64.428
east       ``lnk_valid``   M4      y = 39.948
east       ``lnk_data``    M4      96 pins between y = 5.004 and 64.428
south      ``rst_n``       M5      x = 85.836
south      ``scan_in``     M5      8 pins between x = 85.932 and 86.604
south      ``core_clk``    M5      x = 102.828
south      ``scan_en``     M5      x = 102.924
south      ``adv_en``      M5      x = 103.020
south      ``scan_out``    M5      8 pins between x = 125.580 and 126.252
=========  ==============  ======  ======================================================

The south pins stand under the keep-out, the inputs west of the corridor and
the scan outputs east of it.

Keep-out and corridor
---------------------

The keep-out is a 40.554 x 40.5 um square at (85.752, 30.24), centred at half
the width and a third of the height. The block has no cells there, no signal
wires on M1 to M7 and no M8 straps, so the top may place its thermal diode
and process monitor there and route to them on M1 to M8. The block's M9
supply straps cross the keep-out, so the top can tap them there.

A corridor 4 um wide, from x = 104.029 to 108.029 um, runs from the
keep-out's south side to the south edge. The block leaves M5 to M7 free
there for the top's wires to the diode and monitor. The block's own cells
and its M1 to M4 wires do stand under the corridor, so the top may route in
it on M5 to M7 but not place cells in it.

Supplies and IR drop
--------------------

The supplies ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, one
of each net every 10.8 um, with the centres of the ``VSS`` straps at
x = 3.58 + 10.8k um and those of the ``VDD`` straps at x = 8.98 + 10.8k um.
The top joins its own M9 or a higher grid to them.

The block's own static drop, fed at its M9 straps with ideal supplies, is
1.28% on ``VDD`` and 1.07% on ``VSS`` at the workload's activity at 1.2 GHz,
with the SRAM powers scaled to the clock (3.97 and 1.70 mW), and 1.13% and
0.94% at 1.06 GHz (run 033). The worst point of each rail is the clock
tree's root buffer, below the keep-out (run 034). Release 2.3 dropped 1.07%
and 0.99% at 1.2 GHz. The drop adds to that of the top's grid, so of the
specification's 3% per rail the top keeps 1.72% for its own grid up to the
block's straps in the faster grade. The drop rests on the specification's
SRAM powers and is an estimate.

Clock
-----

``core_clk`` reaches the registers 239.3 ps after the pin at SS on average,
and the latest register at 251.1 ps. At FF the mean is 145.9 ps and the
latest 154.4 ps (``make clock-report`` on the routed block, run 034).
Release 2.3 gave 236.8 and 248.6 ps at SS, so the top's tree must be
balanced again for the new release's views. The port budgets count from the mean arrival, so the top's clock tree
must reach the nine blocks' ``core_clk`` pins with equal latency, and time
the ports with the models, whose clock arcs include the block's tree. The pin
presents 5.7 fF in the slow model (4.9 fF in the derivative's). The block was
timed with a BUFx2 cell driving the pin, which gave 15 to 38 ps of transition
there at FF and SS (run 034), and the models accept up to 315 ps,
but a slower edge lengthens the insertion that the budgets rest on, so the
top should keep the transition at the pin within 40 ps. The skew inside the
block is 20.3 ps at SS by the sign-off command (run 033) and 20.5 ps by the
plan's measure (run 034), and the register clock slew at most 26.5 ps at the
typical corner (sign-off run 033).

Enable and reset
----------------

``adv_en`` comes from the chip's frame sequencer and is registered at its
pin. It has 470 ps of the period outside the block. Words move at the stream
ports only in the cycle after a cycle with ``adv_en`` high, in both
directions. The propagator, the clusterizer and the particle-flow builder
must therefore register ``adv_en`` at their own ports in the same way, so that
each word is taken exactly once across a stall.

``rst_n`` is synchronized inside by two flip-flops, so it can come from any
clock. The reset acts only if a rising edge of ``core_clk`` samples ``rst_n``
low, so ``core_clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay
low over at least two rising edges of ``core_clk``. The pin has no arc in the
models, because a model's arcs include the clock latency and the reset has no
launching clock. The block states a bound
instead: the delay from the pin to the D pin of the synchronizer's first
stage is at most 300 ps. The top adds this bound to its own reset tree where
it needs the time at which the block sees reset. ``make reset-bound``
measures the delay on the routed database with its SPEF, with the 5% late
derate and from the pin, so the top's own driver is left out, and fails when
it is over the bound. On release 2.4's layout it is 24.6 ps at SS and 13.1
ps at FF in tklink, and 26.6 and 14.1 ps in the derivative (run 034).

No word presented while the block is in reset, its last cycle included, is
accepted, and both streams start at their first boundary after reset.

Scan
----

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``: chain 0
of 1,473 flip-flops and chains 1 to 7 of 1,474, shifted with ``scan_en``
high at up to 100 MHz. Every element's output is inverted, and
``tklink.scandef`` gives the inversion of each. Since release 2.1 the
flip-flops of each clock net follow one another in a chain, so a scan hop
rarely crosses between clock nets and needs no delay cell. The pins, the
shift clock and the shift constraints are those of every release since 2.0,
so the tester's setup does not change. Release 2.4's netlist has 6 more scan
flip-flops than release 2.3's, so chains 1 to 6 are one element longer,
and the elements and their order within each chain are new. Test patterns
must be generated from release 2.4's netlist and scan definition, and
patterns of earlier releases do not apply. ``scan_en`` must be static
during capture, since its buffer tree is not timed for launch from shift. In
shift mode it is timed as an input with the scan ports' budget: 3 ns of the
10 ns shift period outside the block for setup and none for hold, both from
the mean clock arrival. The shift models carry its arcs, so the top times its
scan-enable tree to the nine blocks with them. On release 2.4's layout the
shift models give it 5,822.0 ps of setup slack and 26.6 ps of hold at SS,
and 6,266.6 ps and 15.2 ps at FF (``make views-check``, run 034), without the credit of the clock
path that it shares with the reference register, as the top sees it. The
scan ports have a budget of 283 ps in functional mode in both grades and 3 ns
in shift mode.

Spare cells and metal-only fixes
--------------------------------

The block carries 44 groups of spare cells for fixes that change only metal
and vias. Each group holds two ``INVx2``, two ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``OA22x2``, and
two plain ``DFFHQNx1`` flip-flops, all LVT, with every input tied to the
group's ``TIELOx1``. The groups are spread over the standard-cell area in
proportion to the logic, and none lies in the keep-out or within 3 um of the
corridor. The cells are named ``spare_GG_KIND_K`` (``spare_07_nand2_1``), the
tie cell ``spare_GG_tie`` and its net ``spare_GG_low``, and a spare is free
while all its inputs are on that net. The routed netlist and the DEF carry
them, and the timing models do not, since they switch nothing.

A fix is a small netlist patch mapped by hand onto these kinds. The block's
owner builds it with ``make eco-metal``, which rebuilds the released layout,
checks its DEF against the release's SHA-256 sum, connects the nearest free
spare of each kind, moves the named pins to the new nets, leaves the logic
that they replace in place and routes the touched nets again. A fix named
``NAME`` has its patch in ``eco/NAME/netlist.patch``. No cell of the base
layers moves, so the top's masks below the first routed metal stay as they
are, and the block's LEF changes only if a fix reaches a pin. A used spare
flip-flop takes its clock from the leaf of a register that it works with, so
it shares that register's clock gate. It is not scanned, so the chains and
the scan definition stay as released, and its logic is not covered by the
chains' stuck-at patterns. In release 2.3's trials the register that shares
the spare's leaf was clocked 0.53 ps later at SS in tklink and 1.11 ps later
in the derivative (run 032).

Each release's parts take their fixes from the commit below, which rebuilds
their layout and checks it against their DEF sum:

============================  ==========  ===================================================
parts                         commit      command
============================  ==========  ===================================================
release 2.4, tklink           eaa5f9e     ``make eco-metal ECO=NAME``, built in
                                          ``build/NAME``
release 2.4, derivative       eaa5f9e     ``make eco-metal PRODUCT=q128 ECO=NAME``, built in
                                          ``build/q128/NAME``
release 2.3, 2.1's product    7c415b3     ``make eco-metal ECO=NAME``, built in
                                          ``build/NAME``
release 2.3, derivative       7c415b3     ``make eco-metal PRODUCT=q128 ECO=NAME``, built in
                                          ``build/q128/NAME``
release 2.2, 2.1's product    a5f1069     ``make eco-metal ECO=NAME``
release 2.2, derivative       a5f1069     ``make eco-metal PRODUCT=q128 ECO=NAME
                                          RELEASE_SUM=$PWD/eco/q128.sha256
                                          ECO_DIR=$PWD/build/q128/NAME``
release 2.1                   eb2d7b1     ``make eco-metal ECO=NAME``
release 2.0                   c6bd7f9     ``make eco-metal ECO=NAME`` (its sum matched in
                                          run 022)
release 1.1                   b7c0210     ``make eco-metal ECO=NAME``, judged at 943 ps
                                          (run 019)
============================  ==========  ===================================================

From release 2.3's hand-off commit on, the stage checks each product against
its own sum (``eco/release.sha256`` or ``eco/q128.sha256``) and builds under
the product's folder. The trial fix (``eco/trial``) fits release 2.3's
layouts, so ``make trial`` and ``make trial PRODUCT=q128`` run at 7c415b3,
where they signed it off on both products (run 032), and a fix has no
default name after it. Before it, at a5f1069 and at release 2.3's commit
14ced39, the stage checks every product against ``eco/release.sha256`` and
builds in ``build/NAME``, so a derivative fix fails the sum there unless
``RELEASE_SUM`` names the derivative's, and would build beside release 2.1's
fixes unless ``ECO_DIR`` is given. At a5f1069 that command rebuilt the
derivative of release 2.2 with its sum and routed release 2.2's trial patch
on two spares with no violation (run 031). A derivative fix of release 2.2
has not been signed off there, since a5f1069 has no sign-off configuration
for a derivative trial. At 14ced39 a derivative fix has not been tried, so
fixes of release 2.3 parts are built from the hand-off commit.

Power
-----

At the sustained workload (the bench's ``workload`` run, at the typical
corner) release 2.4's tklink draws 47.1 mW at 1.2 GHz and 41.7 mW at 1.06
GHz (``make power-breakdown`` on the release run 034's layout), against
release 2.1's 47.3 and 41.9 mW (run 023). The SRAMs take 39.6 and 35.0 mW
of it. Their Liberty views give 6.1 and 5.5 mW, and the sign-off
configuration adds the specification's macro powers, 33.5 mW in the faster
grade (scaled to its clock) and 29.5 mW in the slower. If the specification's
powers are each macro's whole power, the Liberty part is counted twice. The
standard cells take 7.5 and 6.7 mW, of which the clock tree and its gates are
2.97 and 2.63 mW. Leakage is 1.29 mW at the typical corner, 1.16 mW of it in
the SRAMs, and the standard cells leak 1.02 mW at SS against 0.13 mW typical.
The plan's Power section splits release 2.2's figures by group and by unit. Glitch
power is left out, since the activity comes from a simulation without cell
delays. The SRAM share is an estimate, and the SRAMs' leakage at SS is not
known, since their views are typical only.

Derivative with a 128-word queue
--------------------------------

``tklink-q128`` is the same block with its track queue in one
``fakeregfile_128x64`` instead of the 64x64 register file and the skid of
flip-flops ahead of it. It drops into tklink's place without a change at
the top:

* The outline, every pin with its layer and shape, the keep-out, the
  corridor and the M9 supply straps are tklink's, and both take release
  2.1's pin places. ``make lef-compare`` holds the derivative's abstract to
  tklink's, outline and pins exactly.
* The function is tklink's, cycle for cycle: every link record comes in the same
  enabled cycle (design verification, Derivative with a 128-word queue).
* The port budgets, both speed grades and the views are as above, written by
  ``make views PRODUCT=q128`` into ``build/q128/flow/views``.

What differs is inside:

=================================  =======================  ========================
figure                             tklink                   derivative
=================================  =======================  ========================
track queue macro                  ``fakeregfile_64x64``    ``fakeregfile_128x64``
scan chains                        1,473 and 1,474          976 and 977
shift cycles to load every chain   1,474                    977
mean clock arrival at SS, FF       239.3, 145.9 ps          227.2, 137.4 ps
latest clock arrival at SS, FF     251.1, 154.4 ps          243.3, 156.6 ps
static IR drop at 1.2 GHz          1.28%, 1.07%             1.25%, 1.28%
static IR drop at 1.06 GHz         1.13%, 0.94%             1.11%, 1.13%
power at 1.2 GHz, 1.06 GHz         47.1, 41.7 mW            47.0, 41.6 mW
spare cell groups                  44                       37
=================================  =======================  ========================

Both columns are release 2.4's: the clock arrival and the chains from run
034, the drop and the power from run 033. The chains keep their pins, the
shift clock and the shift constraints, but they are shorter, so a pattern
loads in 977 shift cycles, and patterns must be generated from the
derivative's netlist and scan definition. The clock arrives about 12 ps
earlier at SS on average, which the top's tree takes from the derivative's timing
models, as for any block. The IR figures count 2.04 mW for the register file
at 1.2 GHz and 1.80 mW at 1.06 GHz, the specification's 64x64 power scaled by
the macros' areas, and are estimates. So the top keeps 1.72% of the 3% for
its own grid in the faster grade when it places either product. The power
is within 0.2 mW of tklink's, because the larger assumed macro
power and the smaller standard-cell power nearly cancel. Metal-only fixes of
derivative parts are built with ``PRODUCT=q128`` from the commits under Spare
cells and metal-only fixes, and release 2.3's trial fix signed off on the
derivative's 37 groups (run 032).

