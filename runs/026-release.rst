Run 026: release 2.2, release 2.1 and the 128-word derivative from one commit
==============================================================================

``make signoff`` ran in a fresh clone of commit 27ba7fa with an empty build
folder, at 8 threads a tool. It built release 2.1's layout and the
derivative's side by side, with their views, then ran the sign-off command at
both grades of each product, checked both routed DEF sums, ran every project
check on each product, and compared the derivative's abstract with 2.1's.
It took 4,705 s and ended with exit 2, because one of the four sign-offs
stopped on a fault of the command, below. That sign-off was run again on
the same build and passed.

Layouts and sums
----------------

Both layouts came out as run 022 and run 025 built them. The placed, tree
and routed DEFs of release 2.1 and the routed DEF of the derivative have the
committed sums:

.. code-block:: text

   tklink: layout and views exit 0
   q128: layout and views exit 0
   tklink.def: OK      (release 2.1, eco/release.sha256)
   tklink.def: OK      (derivative, eco/q128.sha256)

The derivative's routed DEF is byte for byte run 025's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tklink (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tklink-q128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The failed check did not judge the design. Its harness could not start one
bench of the mutant draw:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 141 s
           error run: the bench did not start: prlimit: failed to execute .../signoff/tklink/mutants/bench0/test=skew.sh: Text file busy

The command writes each bench script and then runs it, and the script was
still open for writing when it was started. While this sign-off ran, two
power-only runs of the command and placement trials (run 027) shared the
machine. The same configuration on the same build, run again alone in 951 s,
passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 445 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed against the committed rows, with 19 of 19 figures
in each grade of each product.

=============================  ==================  ==================  ==================  ==================
figure                         2.1 at 833 ps       2.1 at 943 ps       q128 at 833 ps      q128 at 943 ps
=============================  ==================  ==================  ==================  ==================
setup at SS                    +20.1 ps            +130.1 ps           +23.1 ps            +133.1 ps
hold                           +7.0 ps             +7.0 ps             +9.5 ps             +9.5 ps
cell area                      8,242.9 um2         8,242.9 um2         6,382.0 um2         6,382.0 um2
wire length                    387,850 um          387,850 um          331,720 um          331,720 um
power at the workload          47.344 mW           41.915 mW           47.299 mW           41.874 mW
synthesized cells              40,298              40,298              34,035              34,035
timed endpoints                62,066              62,066              41,988              41,988
=============================  ==================  ==================  ==================  ==================

Project checks
--------------

Every check passed on both products: the four-state reset runs on RTL and
netlist, the SLVT share (14.82% and 17.79%), the scan shift through all 8
chains, both clock reports, the floorplan check on the placed and the final
database with its two faulty copies caught, the hold table and its fault,
the four-lane bench (12 of 12), the read-back of the views at both clocks
and in shift mode with the reset bound and the table gaps (2.86 ps and
1.32 ps against 2.9 ps). On the derivative the equivalence of the placed
netlist with its RTL, the trace comparison with its shifted-trace fault,
and the abstract comparison with its moved-pin fault passed as well:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   TRACE COMPARE PASS: build/q128/rtl gives release 2.1's traces
   caught shifted_trace: FAIL l8 workload: first difference at record 0 of case workload (line 3): ...
   LEF compare: PASS
   caught moved_pin: FAIL pin lnk_data[0] has 1 shapes not in the reference and lacks 1, ...

The derivative's routed layout, from this run's build:

.. image:: 026-q128-signed-off.png
   :width: 600

Rebuild after the release
-------------------------

Commit 6c1e14f shares the rule for the floorplan's openings between the spare
plan and the abstract and tidies the product settings, with no intended
change of output. ``make layouts`` in a fresh clone of it built both
products again in 348 s with the checks below. Both routed DEFs have their
release sums, and the placed DEFs and the abstracts equal this run's byte for
byte:

.. code-block:: text

   tklink.def: OK      (release 2.1)
   tklink.def: OK      (derivative)
   Abstract: PASS, the LEF's pins and obstructions agree with the GDS and the database   (both)
   LEF compare: PASS

CI
--

``.ci/run`` on a fresh clone of the commit that records this run (2f3a65f),
with an empty home folder and nothing else running, passed all 24 steps in
four lanes in 553 s. On dd38ed1, after the refactor, it passed all 24 in
811 s, likewise alone.

