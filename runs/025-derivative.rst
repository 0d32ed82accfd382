Run 025: the derivative with one 128x64 register file as its track queue
========================================================================

This run built the derivative ``tklink-q128`` for the first time, three times
over, at 8 threads in the development build folder, and signed off the third
layout in both grades with ``--record``. The RTL is release 2.1's with the
queue and its wrapper from ``q128/rtl`` (design plan, Derivative with a
128-word queue). Release 2.1 was rebuilt beside it with the changed flow
scripts, and its placed DEF (``90222e2b``) and routed DEF (``02b0b003``)
still have the release's sums.

Synthesis
---------

At 833 ps synthesis gives 34,044 cells with the macros and 7,807 registers,
inside the plan's expected 34,300 cells and 7,800 to 7,900 flip-flops.
``make unit-area PRODUCT=q128`` puts the difference to release 2.1 in the
queue:

============================  ===================  ===================
unit at 833 ps                2.1 RTL              derivative
                              area um2, cells      area um2, cells
============================  ===================  ===================
lanes (``tkl_lane``, 8)       2,724.0, 19,018      2,718.5, 18,988
track queue                   1,531.2, 6,647       84.6, 621
settings unit                 1,156.9, 6,559       1,161.1, 6,705
other units and top level     1,169.3, 8,074       1,126.8, 7,721
synthesized                   6,581.4, 40,298      5,091.0, 34,035
flip-flops                    11,785               7,807
============================  ===================  ===================

The queue keeps 148 flip-flops, its descriptors, pointers and shadow counts,
against 4,126.

First layout: pins of the register file
---------------------------------------

The first layout routed with 27 violations, every one on M4 at the west edge
of the 128x64, eight of them shorts to its rails:

.. code-block:: text

   violation type: Short
       srcs: net:_2456_ net:VDD
       bbox = (101.8970, 118.0320) - (101.9290, 118.0560) on Layer M4

The router reached 89 of the macro's 150 connected pins by a via dropped from
M5 onto the pin. The via's M4 pad reaches 0.056 um past the pin's inner
edge. The 128x64's M4 rails start 0.048 um from its west edge, where the
64x64's start at 0.096 um, so on pins level with a rail the pad touches it.
The ECO stage then stopped on the shorts in its extraction. A reroute of the
macro's 150 nets on the routed database with M3 and M5 obstructed over the
pin column (0.1 um outside the macro to 0.15 um inside) reached every pin
along M4 and left no violation. The floorplan now adds these obstructions
for the derivative (``QUEUE_PIN_COLUMN``). The spare plan, the abstract and
its check now take the keep-out and the corridor as the obstructions off the
macros, since the spare plan stopped on the third M5 obstruction.

Second layout: pin places
-------------------------

The second layout routed clean, but ``make lef-compare`` failed on most
pins, for example ``clu_data[0]`` at 64.416 um against 2.1's 50.496 um. The
IO placer had placed the pins by the derivative's own placement, within the
same edges. The derivative now takes 2.1's pin places from
``q128/pin_places.tcl``, which ``flow/pin_places.py`` wrote from 2.1's
abstract, and the IO placer leaves them as they are.

Third layout
------------

With 2.1's pin places, six paths from the fetch's ``access_buffer`` register
to the lanes failed by up to 102.6 ps at placement, and the repair after the
tree met them. The layout routed clean, and its abstract equals 2.1's:

.. code-block:: text

   Outline 212.058 BY 151.47, 249 pins with 286 shapes, against 249 pins in build/flow/views/tklink.lef
   LEF compare: PASS
   caught moved_pin: FAIL pin lnk_data[0] has 1 shapes not in the reference and lacks 1, first M4 (211.974, 37.48, 212.058, 37.504)

==========================  ========================  ======================
figure                      release 2.1 (run 023)     derivative (run 025)
==========================  ========================  ======================
flip-flops, chain lengths   11,785, 1,473 and 1,474   7,807, 975 and 976
placed cells with spares    46,653, 660 spares        40,754, 555 spares
cell area                   8,242.9 um2               6,382.0 um2
routed utilization          63.1%                     57.3%
hold and delay cells        1,882                     2,643
SLVT share                  14.8%                     17.8%
global route                11 gcells                 36 gcells
detailed route              clean                     clean
==========================  ========================  ======================

The derivative's hold and delay cells are more than 2.1's although it has
two thirds of the flip-flops. After global routing the repair padded 168
endpoints with 1,990 cells, where 2.1's padded 208 with 1,049. By the load
that each hold cell drives, 956 in the second layout fed D pins of the
settings unit (2.1: 345), whose copies load their snapshots through paths of
one register to the next under two clock gates. In the third layout the tree
stage left 650 cells named as hold cells, and the repair after global
routing added 1,993, almost all of them the weakest delay cell
(``HB1xp67``). Of those, 1,246 feed D pins of the settings unit: 898 its
copies' penalty registers and 265 their snapshots. The tree is new, and we
have not traced why these registers' hold margin shrinks from the tree stage
to global routing. We have not tried to reduce them, since timing and the
other limits are met.

The congested gcells lie south-west of the keep-out, where the settings
unit and some lane cells stand under it (run 027), and at the keep-out's
north-west corner.
The detailed router leaves no violation there.

Sign-off
--------

Both grades passed, and their figures were written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tklink-q128-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=34035 die_area_um2=32120 core_area_um2=23859 cell_area_um2=6382 wire_length_um=3.3172e+05 power_mw=47.299 period_ns=0.833 setup_slack_ns=0.023074 hold_slack_ns=0.009544 ...

==============================  ====================  ====================
figure at 833 ps                release 2.1 (023)     derivative (025)
==============================  ====================  ====================
setup at SS                     +20.1 ps              +23.1 ps
hold at SS and FF               +9.5 and +7.0 ps      +27.2 and +9.5 ps
clock skew at SS                31.2 ps               23.0 ps
mean clock arrival at SS        260 ps                232 ps
port skew                       18.9 ps               8.6 ps
static IR drop (VDD, VSS)       0.64%, 0.70%          0.72%, 0.78%
power at the workload           47.34 mW              47.30 mW
==============================  ====================  ====================

At 943 ps the same layout passed with +133.1 ps of setup (2.1: +130.1 ps),
the same hold and skew, 0.64% and 0.69% of IR drop (2.1: 0.57% and 0.62%)
and 41.87 mW (2.1: 41.92 mW):

.. code-block:: text

   SIGNOFF PASS tklink-q128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's power counts 1.80 mW for its register file at 1.06 GHz
(2.04 mW at 1.2 GHz) where 2.1 counts 1.5 mW (1.70 mW), so its standard
cells draw 0.35 mW less than 2.1's at 1.06 GHz and 0.38 mW less at 1.2 GHz.

The first run's notes said that ``fakeregfile_64x64``, which the shared
block settings then named, is not placed in the derivative. Each product's
queue macro now has a settings file of its own (``signoff/queue-64x64.toml``
and ``signoff/queue-128x64.toml``).

The routed DEF's sum is in ``eco/q128.sha256``.
