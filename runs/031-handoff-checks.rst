Run 031: release 2.3 on a new build machine, the proof chain and the derivative's trial
=======================================================================================

The build machine was replaced by one with the same synthesis, layout,
simulation and equivalence tools (``tools/README.rst`` versions, unchanged)
and the same sign-off command. ``make signoff`` of commit 610deaa in a
checkout with an empty build folder ran for 2,974 s with exit 0. The target
for the synthesized-netlist proof was added to that checkout while the run was
on, so the derivative's part of the run also ran it.

.. code-block:: text

   tklink: layout and views exit 0
   q128: layout and views exit 0
   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tklink.def: OK        (both products, eco/release.sha256 and eco/q128.sha256)

Both layouts took about 3 minutes each, against about 6 on the old machine,
and both routed DEFs are release 2.3's byte for byte. The sign-off figures
equal run 030's except the mutants, whose verdicts rest on proofs of about a
minute each. Here 28 of 30 were caught in release 2.1's product at both
grades and 29 of 30 in the derivative (run 030: 27 and 28, 28 and 29).

Proof of the synthesized netlist
--------------------------------

A first script proved each product's synthesized netlist against the RTL
with the checker's stages from a second synthesis run, which gave the flow's
netlist byte for byte, and with every port compared and ``scan_en`` held at 0.

=====================  ===============  =========  ==============  =======
product                verdict          exit       compare points  time
=====================  ===============  =========  ==============  =======
release 2.1's product  equivalent       0          1,868           70 s
derivative             equivalent       0          1,678           55 s
=====================  ===============  =========  ==============  =======

The checker's own listing of what stays open under the stages (its ``open``
command on release 2.1's job) reported that nothing stays open. Its report notes
that the stages alone left four points of the control rule undecided within
their share of the budget, which the full search then decided. No try was
needed, since both proofs decided.

The fault swaps the inverter that drives ``lnk_data[4]`` for a buffer. In
release 2.1's product (``INVx2`` to ``BUFx2``) it ended not equivalent
(exit 1), and the checker named the port register's data
as the place to mend. In the derivative the driver is an ``INVx1``, and the
first form of the script asked for a ``BUFx1``, which the library lacks. The
checker refused the netlist:

.. code-block:: text

   MISSED port_inverted: exit 3, where only 1 (not equivalent) counts

The target failed, as it must on a refusal. The script now always takes
drive x2, which both kinds have, and the derivative's fault ended with exit 1.

Pin places
----------

``q128/pin_places.tcl`` now names release 2.1's abstract and its routed DEF
sum (02b0b003...) as its source. The derivative, rebuilt from the floorplan
with the new first line, gave ``eco/q128.sha256`` again (138 s). ``make
pin-places-compare`` wrote the places again from release 2.3's abstract of
2.1's product and found all 247 equal to the file, and the fault caught a pin
moved by 1 um:

.. code-block:: text

   PIN PLACES PASS: 247 places of tklink.lef equal q128/pin_places.tcl
   caught moved_pin: build/q128/lef-compare/moved_pin_places.tcl q128/pin_places.tcl differ: byte 6705, line 69

Derivative's metal-only stage at a5f1069
----------------------------------------

In a checkout of a5f1069 with an empty build folder, ``make eco-metal
PRODUCT=q128 ECO=trial RELEASE_SUM=$PWD/eco/q128.sha256
ECO_DIR=$PWD/build/q128/trial`` rebuilt release 2.2's derivative and
applied that commit's trial patch (no flip-flop) in 254 s, exit 0:

.. code-block:: text

   tklink.def: OK
   trial_matched_inv (inv) on spare_07_inv_1, 15.7 um from its pins
   trial_matched_nor (nor2) on spare_13_nor2_1, 14.4 um from its pins
   ECO: 2 spares used, 1 pins moved, 6 nets routed again, 2 nets new, 0 cells of the base layers changed
   ECO detailed route: 0 violations

The patched layout was not signed off, since a5f1069 has no sign-off
configuration for a derivative trial.

Derivative's trial
------------------

The trial's make files and the metal-only stage now follow ``PRODUCT``.
In a second checkout of 610deaa with these commits (ba5b9e3 there, 3b4ae04
here) and an empty build folder, ``make trial PRODUCT=q128
TRIAL_SIGNOFF_ARGS=--record`` ran in 814 s, then ``make trial`` in 971 s,
both with exit 0. The rows of ``tklink-q128-trial`` in ``runs/signoff.csv``
are those that this run wrote.

.. code-block:: text

   trial_matched_inv (inv) on spare_07_inv_1, 15.8 um from its pins
   trial_matched_nor (nor2) on spare_13_nor2_1, 14.5 um from its pins
   trial_matched_copy (dff) on spare_13_dff_1, 21.0 um from its pins
   ECO: 3 spares used, 1 pins moved, 8 nets routed again, 3 nets new, 0 cells of the base layers changed
   PASS  frozen       4 of 4 items passed, 166 s
   PASS  faults       1 of 1 items passed, 173 s
   SIGNOFF PASS tklink-q128-trial: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS tklink-trial: 31 passed; not applicable: antenna, rebuilt, levels

The derivative's spare flip-flop stands 21.0 um from its pins, against 7.8 um
in release 2.1's product, and its leaf carries 22 sinks against 13, so the
port register's clock moves more:

=======================  ==========  =====================  =====================
product                  leaf sinks  SS, release to trial   FF, release to trial
=======================  ==========  =====================  =====================
release 2.1's product    13 to 14    233.818 to 234.349 ps  142.028 to 142.347 ps
derivative               22 to 23    219.495 to 220.603 ps  131.992 to 132.546 ps
=======================  ==========  =====================  =====================

Hold at FF in the derivative's trial is +4.4 ps against its release's +4.7 ps,
and setup at 833 ps stays +20.6 ps. The record check of the derivative's trial
was not applicable in this run, which wrote its rows. The release run judges
them.
