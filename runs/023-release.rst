Run 023: release 2.1 from a fresh clone, signed off at both grades
==================================================================

Commit eb2d7b1 was cloned into an empty folder, with its build folder linked
to an empty folder, and ``make signoff`` ran there at 8 threads: synthesis at
833 ps, the layout with its spare cells and both scan stitches, the views,
the sign-off command at 833 ps (``signoff/tklink-1200.toml``) and at 943 ps
(``signoff/tklink.toml``) and the project's own checks, in 41 minutes. The
placed DEF and the tree before the second stitch came out with release 2.0's
sums, and the routed DEF with the sum that ``eco/release.sha256`` records
from run 022:

.. code-block:: text

   90222e2bd3d130bd92d44adc67b0d4ba6643dd823d7d85cd6f26f77bb6026092  3_place.def
   22c0039c33c7c87a9295055e89fddaa905f380b3a7e2106b0d5197639a7f1bab  4_0_tree.def
   Scan order: 11785 flops on 727 clock nets, 726 hops between nets, 361 of them to a later clock, 32338.7 um between flops, 1 buffers of the first stitch removed
   Hold and delay cells: 1443
   Global route: 11 congested gcells
   Cells 46653 (no fill, decap or tap), 8242.9 um2
   tklink.def: OK

The sign-off command passed every check at 833 ps under the 1.2 GHz grade's
limits, the record that run 022 renewed among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed (all 93 %, control 95 %)
   PASS  rtl          7 of 7 items passed (631 of 36718 compare points on 20000 random cycles)
   PASS  record       19 of 19 items passed
   figures: cell_area_um2=8242.9 wire_length_um=3.8785e+05 power_mw=47.344 period_ns=0.833 setup_slack_ns=0.0201 hold_slack_ns=0.007004
   SIGNOFF PASS tklink-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and at 943 ps under the 1.06 GHz grade's:

.. code-block:: text

   PASS  mutants      2 of 2 items passed (all 90 %, control 95 %)
   PASS  record       19 of 19 items passed
   figures: cell_area_um2=8242.9 wire_length_um=3.8785e+05 power_mw=41.915 period_ns=0.943 setup_slack_ns=0.1301 hold_slack_ns=0.007004
   SIGNOFF PASS tklink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold is +9.5 ps at SS and +7.0 ps at FF in both grades, against +9.1 and
+5.4 ps for release 2.0. The command's skew is 31.2 ps (2.0: 28.1), its port
skew 18.9 ps and its worst register clock slew 27.0 ps. The drop is 0.64% and
0.70% at 1.2 GHz, 0.57% and 0.62% at 1.06 GHz. At 833 ps the command proved
the copy wait's issue-term mutant equivalent within its minute and drew
another, which was caught, so three mutants survived there. At 943 ps the
proof did not finish and the same four as in release 2.0 survived.

So did the project's own checks in the same run:

.. code-block:: text

   rtl low, rtl toggle, netlist low, netlist toggle: XSIM PASS
   SLVT share 14.82% against a limit of 28.0%: within
   chain 0 ... chain 7, 0 errors; SCAN PASS
   slow insertion 276.2 ps, skew 28.2 ps (routed); Clock report: PASS
   Floorplan checks: 0 failures (placed and final databases)
   caught scan_long: FAIL chain 0 has 1550 flops, not under 1,500
   caught scan_unstitched: FAIL no scan input reaches a scan flop, although 11785 of 11785 scan flops are placed
   Hold and delay cells 1,882; in chains ending only at SI pins 807 in 596 chains
   caught cut_si: FAIL chain 4 breaks after g_lane[0].u_lane.g_flags.last[0]$_SDFF_PP0_: ...
   make bench-lanes4: 12 of 12 runs BENCH PASS
   Model timing at slow and fast, at 833 ps and at 943 ps, and both in shift mode: PASS,
       every difference within 2.9 ps and its wires
   Scan netlist: PASS, 8 chains equal in the netlist, the scan definition and the shift bench
   Abstract: PASS
   rst_n to u_ports.u_sync.stage[0]$_DFF_P_/D at slow: 28.6 ps, bound 300 ps, within
   Table gap of tklink_slow.lib: 2.86 ps, limit 2.90 ps, within

The views of the release are those that ``make views`` wrote in this run, and
``tklink.scandef`` follows the new order. ``runs/023-signed-off.png`` is the
routed layout.

Against release 2.0 the layout has 8,686 fewer cells and 516.7 um2 (5.9%)
less cell area, with the same die and placement. Setup slack rose by 10.3 ps
in both grades, hold at FF by 1.6 ps, and the sign-off skew by 3.1 ps, to
1.2 ps over the plan's 30 ps (run 022 gives the cause). Power at the
workload is 47.3 and 41.9 mW, as for 2.0, and the SLVT share rose from 11.2%
to 14.8%.

What stays open is listed in the README: 11 congested gcells at global
route, the sign-off skew over the plan's budget, 631 compare points of the
netlist proof left to random simulation, the surviving mutants and the parts
of DRC and LVS that the kit's decks leave out.

After the release, commit 25247f4 moved the steps that both scan stitches
repeated (the reset stage search, the pins' origin, a cell's centre and the
free core area) into ``flow/buffer_walk.tcl``. The layout was built again from placement on
this run's synthesis, and the placed DEF, the tree DEF and the routed DEF came
out with the same sums (``tklink.def: OK``).
