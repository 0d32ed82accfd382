Run 032: release 2.3's hand-off
===============================

Release 2.3's hand-off is commit 7c415b3. In a fresh clone of it, with the
build folder an empty folder and nothing else running, ``make signoff``
built both products' layouts side by side at 8 threads a tool, ran the
sign-off command at both grades of each, checked both routed DEF sums, ran
every project check of each product with the new proofs of the synthesized
netlists and their faults, then ``lef-compare`` and ``pin-places-compare``
with their faults. It ended with exit 0 after 2,960 s. ``make trial`` then
built and signed off the trial on release 2.1's product (1,042 s, exit 0),
and ``make trial PRODUCT=q128`` on the derivative (860 s, exit 0).

Sums
----

.. code-block:: text

   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK
   cd build/q128/flow/final && sha256sum --check eco/q128.sha256
   tklink.def: OK

Both routed DEFs are release 2.3's (runs 029 and 030) byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-trial: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS tklink-q128-trial: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in all six, the derivative's trial against the rows
of run 031. Setup, hold, skew, power and IR equal run 030's: setup at SS
+14.3 and +124.3 ps in release 2.1's product and +20.6 and +130.6 ps in the
derivative, hold +4.5 and +4.7 ps at FF, clock skew 19.4 and 19.7 ps, power
46.922, 41.541, 47.087 and 41.685 mW. The mutants differ, as in run 031:
28 of 30 and 19 of 20 in release 2.1's product at both grades, and 29 of 30
and 19 of 20 in the derivative.

Proof chain
-----------

The sign-off command's equiv passed in all four (6 of 6 items, no undecided
point). ``make synth-equiv`` proved each synthesized netlist equal to the
RTL, and ``make synth-equiv-fault`` caught the inverted port bit, each from
a folder of its own:

=====================  ==============================  ===============================
product                proof                           fault
=====================  ==============================  ===============================
release 2.1's product  equivalent (exit 0), 1,868      not equivalent (exit 1),
                       compare points, 50 s            ``_4879_`` INVx2 to BUFx2, 66 s
derivative             equivalent (exit 0), 1,678      not equivalent (exit 1),
                       compare points, 33 s            ``_4900_`` INVx1 to BUFx2, 47 s
=====================  ==============================  ===============================

.. code-block:: text

   SYNTH EQUIV PASS: tklink.v of tklink equals the RTL
   SYNTH EQUIV PASS: tklink.v of tklink-q128 equals the RTL

Both faults were reported as caught. The derivative's placed netlist proof
(``make equiv``) ended equivalent (exit 0) as before. The rtl check's notes
left 631 of 36,718 and 639 of 24,786 points to random runs, and its
``points.txt`` lists equal run 031's line for line.

Project checks
--------------

Every check of ``PRODUCT_CHECKS`` passed for both products:

.. code-block:: text

   tklink.def: OK                                  (def-sum, both products)
   XSIM PASS                                       (rtl and netlist, low and toggle, both products)
   SLVT SHARE PASS                                 (both products)
   SCAN PASS                                       (both products)
   Clock report: PASS (insertion under 300.0 ps at slow, skew under 30.0 ps)   (tree stage and routed, both)
   Hold and delay cells                      1,276
   Hold and delay cells                      650
   caught scan_long, scan_unstitched, cut_si       (floorplan checks' faults, both products)
   BENCH PASS                                      (12 runs at four lanes, both products)
   Table gap of tklink_slow.lib: 1.69 ps at lnk_data[92] rising_edge cell_rise, 1.00 ps along one axis, limit 2.90 ps, within
   Table gap of tklink_slow.lib: 2.15 ps at lnk_valid rising_edge cell_rise, 1.54 ps along one axis, limit 2.90 ps, within
   TRACE COMPARE PASS: build/q128/rtl gives release 2.1's traces
   caught shifted_trace: FAIL l8 workload: first difference at record 0 of case workload (line 3): ...
   LEF compare: PASS
   caught moved_pin: FAIL pin lnk_data[0] has 1 shapes not in the reference and lacks 1, ...
   PIN PLACES PASS: 247 places of tklink.lef equal q128/pin_places.tcl
   caught moved_pin: build/q128/lef-compare/moved_pin_places.tcl q128/pin_places.tcl differ: byte 6705, line 69

Trials
------

Both trials mapped the patch onto the same spares as in run 031:

.. code-block:: text

   release 2.1's product
   trial_matched_inv (inv) on spare_06_inv_0, 9.1 um from its pins
   trial_matched_nor (nor2) on spare_16_nor2_0, 16.8 um from its pins
   trial_matched_copy (dff) on spare_00_dff_1, 7.8 um from its pins
   ECO: 3 spares used, 1 pins moved, 9 nets routed again, 3 nets new, 0 cells of the base layers changed
   derivative
   trial_matched_inv (inv) on spare_07_inv_1, 15.8 um from its pins
   trial_matched_nor (nor2) on spare_13_nor2_1, 14.5 um from its pins
   trial_matched_copy (dff) on spare_13_dff_1, 21.0 um from its pins
   ECO: 3 spares used, 1 pins moved, 8 nets routed again, 3 nets new, 0 cells of the base layers changed

``[frozen]`` passed in both with no change to the base layers, placement,
pins or outline, and each moved-flop fault was caught. ``make
trial-arrival`` gave the port register's arrival shift from the spare
flip-flop on its leaf, and ``trial-arrival-bad`` failed on a register that
does not exist in both:

=======================  ==========  ==========  ==========
product                  leaf sinks  SS          FF
=======================  ==========  ==========  ==========
release 2.1's product    13 to 14    +0.531 ps   +0.319 ps
derivative               22 to 23    +1.108 ps   +0.553 ps
=======================  ==========  ==========  ==========

CI
--

CI (``.ci/run``) ran on a fresh clone of 4e5fc4b, the commit that adds
this record, with an empty home folder and nothing else running. Its steps
are unchanged, and it took 411 s, against 686 s for release 2.3's record
commit on the old machine:

.. code-block:: text

   24 passed, 0 failed, in 411 s

Commit 85c9a9e then wrote the stage synthesis and the job filling of the two
proofs once. ``make -n`` gives the same commands as before for both products
and both proofs. On release 2.1's product, with run 031's netlists (the same
files as this run's), ``make equiv``, ``synth-equiv`` and
``synth-equiv-fault`` gave the same verdicts, and a netlist other than the
stages' was still refused. The derivative's proofs were not run again. CI on
a fresh clone of 85c9a9e with an empty home folder passed 24 of 24 in 393 s.

Not run
-------

No derivative fix of release 2.2 was signed off (run 031 built one at
a5f1069 without a sign-off). The project's DRC window draw, LVS by wire
trace and missing antenna rules are as in earlier releases.
