Run 030: release 2.3
====================

Release 2.3 is commit 14ced39. In a fresh clone of it, with the build folder
an empty folder and nothing else running, ``make signoff`` built both
products' layouts side by side at 8 threads a tool, then ran the sign-off
command at both grades of each product, checked the routed DEF sums and ran
every project check of each, and ``make lef-compare lef-compare-fault``. It
ended with exit 0 after 4,449 s. ``make trial`` then built the trial change
on release 2.1's product and signed it off (1,376 s), mapping the patch onto the same spares as in run 029.

Sums
----

.. code-block:: text

   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK
   cd build/q128/flow/final && sha256sum --check eco/q128.sha256
   tklink.def: OK

Both routed DEFs are run 029's, byte for byte, and both placed DEFs have
release 2.2's sums, so the placement is unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-trial: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in all five against the rows of run 029. The
figures equal run 029's (``runs/029-release-2.3-records.rst``): setup at SS
+14.3 and +124.3 ps in release 2.1's product and +20.6 and +130.6 ps in the
derivative, hold +4.5 and +4.7 ps at FF, sign-off clock skew 19.4 and 19.7
ps, power 46.922, 41.541, 47.087 and 41.685 mW.

Project checks
--------------

Every check of ``PRODUCT_CHECKS`` passed for both products:

.. code-block:: text

   tklink.def: OK                                  (def-sum, both products)
   XSIM PASS                                       (rtl and netlist, low and toggle, both products)
   SLVT share 10.23% against a limit of 28.0%: within
   SLVT share 16.55% against a limit of 28.0%: within
   SCAN PASS                                       (both products)
   Clock report: PASS (insertion under 300.0 ps at slow, skew under 30.0 ps)   (tree stage and routed, both)
   Hold and delay cells                      1,276
   Hold and delay cells                      650
   caught scan_long, scan_unstitched, cut_si       (floorplan checks' faults)
   BENCH PASS                                      (24 runs at four lanes)
   Table gap of tklink_slow.lib: 2.15 ps at lnk_valid rising_edge cell_rise, ..., limit 2.90 ps, within
   Verdict: EQUIVALENT (exit 0)                    (the derivative's placed netlist)
   TRACE COMPARE PASS: build/q128/rtl gives release 2.1's traces
   caught shifted_trace
   LEF compare: PASS
   caught moved_pin: FAIL pin lnk_data[0] has 1 shapes not in the reference and lacks 1

The derivative's 38 traces equal release 2.1's at eight and four lanes.

CI
--

``.ci/run`` on a fresh clone of e6d0ac7, the commit that records this run,
with an empty home folder and nothing else running: 24 passed, 0 failed, in
686 s.
