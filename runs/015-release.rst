Run 015: release 1.0 from a fresh clone
=======================================

Commit e6e3fff was cloned into an empty folder, with its build folder
linked to an empty folder, and ``make signoff`` ran there at 8 threads:
synthesis, the layout, the views, the whole sign-off command and the
project's own checks, in 23 minutes. The routed DEF came out byte for byte
that of run 014, and the flow printed the same figures:

.. code-block:: text

   [FLOW-040] 42890 cells, 11807 of them registers, area 18071.5
   Global route: 17 congested gcells
   Detailed route: 0 violations
   ECO: setup at slow WNS 30.4 ps, hold worst 25.7 ps at slow and 8.8 ps at fast
   Cells 58721 (no fill, decap or tap), 9021.8 um2

The sign-off command passed every check, the record of run 014 among them:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed (all 90 %, control 95 %)
   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns 0.036266 hold_slack_ns 0.008542 clock_skew_ns 0.026 ir_drop_pct 0.617
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So did the project's own checks in the same run:

.. code-block:: text

   rtl low, rtl toggle, netlist low, netlist toggle: XSIM PASS
   SLVT share 10.80% against a limit of 28.0%: within
   chain 0: length 1475 ... chain 7: length 1476, 0 errors; SCAN PASS
   Clock report: PASS (tree stage and routed)
   Floorplan checks: 0 failures
   make bench-lanes4: 12 of 12 runs BENCH PASS
   Model timing at slow: PASS; Model timing at fast: PASS
   Scan netlist: PASS; Abstract: PASS

The views of the release are those that ``make views`` wrote in this run:
``tklink.gds``, ``tklink.lef``, ``tklink_slow.lib``, ``tklink_fast.lib``,
``tklink.v``, ``tklink.scandef``, ``tklink.spef``, ``tklink_func.sdc`` and
``tklink_shift.sdc``. What stays open is listed in the README: 17 congested
gcells at global route, 614 compare points of the netlist proof left to
random simulation, four surviving mutants, the parts of DRC and LVS that the
kit's decks leave out, and one settings corner far outside the contract.

CI (``.ci/run``) then ran on a fresh clone of commit 475827e, which adds
only this record and the documents to e6e3fff, with an empty home folder
and 4 threads: 13 steps passed and none failed, in about 17 minutes.
