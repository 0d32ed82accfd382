Run 034: release 2.4
====================

Release 2.4 is commit eaa5f9e. In a fresh clone of it on a newly laid
machine, with the build folder an empty folder and nothing else running,
``make signoff`` built both products' layouts side by side at 8 threads a
tool, ran the sign-off command at both grades of each, checked both routed
DEF sums, ran every project check of each product, then ``lef-compare`` and
``pin-places-compare`` with their faults. It ended with exit 0 after
2,545 s.

Sums
----

.. code-block:: text

   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK
   cd build/q128/flow/final && sha256sum --check eco/q128.sha256
   tklink.def: OK

Both routed DEFs are those of run 033's sign-off records byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in all four against run 033's rows. Setup at SS is
+20.8 and +130.8 ps in tklink and +9.5 and +119.5 ps in the derivative, hold
at FF +4.5 and +3.0 ps, clock skew 20.3 and 30.9 ps, port skew 11.6 and
20.3 ps, static IR drop 1.28% and 1.28% at 1.2 GHz, and power 47.102,
41.701, 46.989 and 41.599 mW, each as in run 033. The global route's
congestion reports list 49 and 34 congested gcells, as in run 033.

==================  ===============================  ===============================
check               tklink                           derivative
==================  ===============================  ===============================
mutants             28 of 30 (93%), 19 of 20 in      29 of 30 (97%), 19 of 20 in
                    control (95%); 2 proved          control (95%); 3 proved
                    equivalent, 1 set aside          equivalent, 2 set aside
survivors           ``tkl_select`` beat flags        ``tkl_select`` beat flags
                    without reset, ``tkl_rf_64x64``  without reset,
                    write gate without ``adv``,      ``tkl_bank_writer`` bin count
                    ``tkl_bank_writer`` bin count    bit 3 (control)
                    bit 3 (control)
coverage            615 of 619 lines, 243 of 245     608 of 614 lines, 246 of 249
                    branches                         branches
rtl check           630 of 36,736 points on random   633 of 24,804 points on random
                    runs                             runs
DRC                 36,466 markers in 15 rules not   33,158 markers in 14 rules not
                    judged, 71 of 352 windows        judged, 71 of 352 windows
==================  ===============================  ===============================

The lines and branches not covered are the set lines of the shift flags that
qualify the RTL's checks, which the locked bench does not reach, since it
holds ``scan_en`` at 0.

Proof chain
-----------

The sign-off command's equiv passed in all four (6 of 6 items).
``make synth-equiv`` proved each synthesized netlist equal to the RTL, and
``synth-equiv-fault`` caught the inverted port bit:

==========  ===========================================  ========================================
product     proof                                        fault
==========  ===========================================  ========================================
tklink      equivalent (exit 0), 1,868 compare points,   not equivalent (exit 1), ``_4892_``
            11,960 registers                             INVx1 to BUFx2
derivative  equivalent (exit 0), 1,678 compare points,   not equivalent (exit 1), ``_4916_``
            7,918 registers                              INVx2 to BUFx2
==========  ===========================================  ========================================

The derivative's placed netlist proof (``make equiv``) ended equivalent
(exit 0).

Project checks
--------------

Every check of ``PRODUCT_CHECKS`` passed for both products:

.. code-block:: text

   XSIM PASS                 (rtl and netlist, low and toggle, both products)
   SLVT share 13.61% / 18.52% against a limit of 28.0%: within
   Scan chains: 8, lengths 1473, 1474, 1474, 1474, 1474, 1474, 1474, 1474, 11791 flops
   Scan chains: 8, lengths 976, 977, 976, 977, 977, 976, 977, 977, 7813 flops
   SCAN PASS                 (both products)
   tklink routed:     slow insertion 251.1 ps, skew 20.5 ps (mean 239.3); fast 154.4 ps, skew 16.4 ps (mean 145.9)
   derivative routed: slow insertion 243.3 ps, skew 27.0 ps (mean 227.2); fast 156.6 ps, skew 29.7 ps (mean 137.4)
   Clock report: PASS (insertion under 300.0 ps at slow, skew under 30.0 ps)   (tree stage and routed, both)
   Floorplan checks: 0 failures; caught scan_long, scan_unstitched, cut_si   (both products)
   Hold and delay cells      1,168 / 819
   BENCH PASS                (12 runs at four lanes, both products)
   Model timing: PASS        (slow and fast at 833 and 943 ps and in shift mode, both products)
   rst_n to the synchronizer at slow: 24.6 ps / 26.6 ps, bound 300 ps, within
   SYNTH EQUIV PASS          (both products), caught port_inverted (both)
   SHIFT CHECKS PASS         (12 seeds at eight and four lanes, both products)
   caught unqualified_checks, checks_after_shift, inverted_record   (both products)
   TRACE COMPARE PASS: build/q128/rtl gives tklink's traces; caught shifted_trace
   LEF compare: PASS (249 pins with 286 shapes); caught moved_pin
   PIN PLACES PASS: 247 places of tklink.lef equal q128/pin_places.tcl; caught moved_pin

Power by group
--------------

``make power-breakdown`` on this run's layouts passed for both products
(every instance in one group and one unit). In tklink at 1.2 GHz the tree
buffers draw 2.783 mW and the clock gates 0.188 mW (2.459 and 0.166 mW at
1.06 GHz), the SRAMs 39.572 mW, of it 33.460 mW added by the configuration,
and the standard cells leak 1.023 mW at SS. In the derivative the tree
buffers draw 2.586 mW and the clock gates 0.155 mW at 1.2 GHz (2.285 and
0.137 mW at 1.06 GHz).

Not run
-------

No metal-only fix was built or signed off on release 2.4's layouts. The
DRC window draw, LVS by wire trace and missing antenna rules are as in
earlier releases.

CI
--

CI (``.ci/run``) ran on a fresh clone of 92adf6c, the commit that adds this
record and release 2.4's README, with an empty home folder and nothing else
running:

.. code-block:: text

   25 passed, 0 failed, in 264 s
