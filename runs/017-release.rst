Run 017: release 1.1 from a fresh clone
=======================================

Commit 44e9976 was cloned into an empty folder, with its build folder linked
to an empty folder, and ``make signoff`` ran there at 8 threads: synthesis,
the layout with its spare cells, the views, the whole sign-off command and
the project's own checks, in 26 minutes. The routed DEF came out byte for
byte that of run 016, and its SHA-256 sum is the one in
``eco/release.sha256``.

.. code-block:: text

   [FLOW-040] 42890 cells, 11807 of them registers, area 18071.5
   Spares: 46 groups of 15 cells for 45699 logic cells
   Global route: 17 congested gcells
   Detailed route: 0 violations
   ECO: 3 cells new, resized or moved, 0 removed, 5 nets routed again
   Cells 57924 (no fill, decap or tap), 8992.4 um2

The sign-off command passed every check, the record that run 016 renewed
among them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed (all 90 %, control 95 %)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed (617 of 36784 compare points on 20000 random cycles)
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns 0.040925 hold_slack_ns 0.007946 clock_skew_ns 0.026454 ir_drop_pct 0.617
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So did the project's own checks in the same run:

.. code-block:: text

   rtl low, rtl toggle, netlist low, netlist toggle: XSIM PASS
   SLVT share 11.20% against a limit of 28.0%: within
   chain 0: length 1475 ... chain 7: length 1476, 0 errors; SCAN PASS
   Clock report: PASS (tree stage and routed; 92 spare flip-flops left out)
   Floorplan checks: 0 failures (690 spare cells in 46 groups)
   make bench-lanes4: 12 of 12 runs BENCH PASS
   Model timing at slow, fast, and both in shift mode: PASS, every difference within 1.8 ps and its wires
   Scan netlist: PASS; Abstract: PASS
   rst_n to u_ports.u_sync.stage[0]$_DFF_P_/D at slow: 23.0 ps, bound 300 ps, within
   Table gap of tklink_slow.lib: 1.73 ps, limit 1.80 ps, within

The views of the release are those that ``make views`` wrote in this run:
``tklink.gds``, ``tklink.lef``, ``tklink_slow.lib``, ``tklink_fast.lib``,
``tklink_shift_slow.lib``, ``tklink_shift_fast.lib``, ``tklink.v``,
``tklink.scandef``, ``tklink.spef``, ``tklink_func.sdc``,
``tklink_shift.sdc`` and ``tklink_spares.txt`` (690 spares, 644 of them
free). ``runs/017-signed-off.png`` is the routed layout. What stays open is
listed in the README: 17 congested gcells at global route, 617 compare
points of the netlist proof left to random simulation, four surviving
mutants and the parts of DRC and LVS that the kit's decks leave out.

CI (``.ci/run``) ran on a fresh clone of the same commit with an empty home
folder and 4 threads, while this run was in its sign-off: 14 steps passed
and none failed, in 22 minutes and 27 seconds. That is over the 20 minutes
that CI aims at, because the two runs shared the machine. Run alone on a
fresh clone of commit 129d8d9, which adds only run records, documents, the
release's DEF sum and the trial's ``--record`` setting, CI passed the same 14
steps in 18 minutes and 17 seconds.
