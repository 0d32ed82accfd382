Run 021: the trial change on release 2.0's spares
=================================================

``make trial TRIAL_SIGNOFF_ARGS=--record`` ran at commit 631025f in the
clone of run 020, whose build folder holds release 2.0 as ``make signoff``
built it from commit 093315a. The later commit changes only the power
breakdown, which the trial does not run. The trial is not released. It clears
a link record's matched bit when the record carries the event mismatch flag
(``eco/trial``), and the run took 30 minutes, most of them in its sign-off at
833 ps under the 1.2 GHz grade's limits.

A first mapping of the trial on this layout, made in run 019's copy of it,
gated the matched term ahead of the record register, as run 018 did on
release 1.1. That input keeps 22.4 ps of setup slack at 833 ps, the nearest
free inverter and NOR2 stood 16.7 and 20.7 um from its pins, and the
metal-only stage refused the result:

.. code-block:: text

   Setup at slow WNS -62.6 ps, hold worst 11.4 ps at slow and 7.9 ps at fast
   3 pins over their slew limit, 0 over their capacitance limit
   Error: the metal-only change moved 0 base-layer cells, left 3 limit violations or negative slack

The trial now ANDs the port register's matched bit with the inverse of its
mismatch bit, which gives the same records one register later, where the
input comes straight from the record register. The patches applied to
copies, the changed model changed 238 records of 12 of the 24 released cases
only in bit 4, as before, and the released RTL failed the trial case on
exactly the records that the change clears:

.. code-block:: text

   REACH PASS: the bench fails on exactly the 17 records whose matched bit the rule clears
   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK
   Free spares: 616
   trial_matched_inv (inv) on spare_06_inv_0, 9.1 um from its pins
   trial_matched_nor (nor2) on spare_25_nor2_1, 13.9 um from its pins
   u_link_out.lnk_data\[4\]$_SDFF_PP0_/D moved to eco_trial_matched
   ECO: 2 spares used, 1 pins moved, 6 nets routed again, 2 nets new, 0 cells of the base layers changed
   Setup at slow WNS 5.8 ps, hold worst 11.4 ps at slow and 7.9 ps at fast
   ECO detailed route: 0 violations

The patched path into ``lnk_data[4]`` keeps 232.8 ps of setup slack at SS.
The trial's own sign-off configuration (``signoff/trial.toml``) judged the
patched layout against the trial RTL, its synthesis and its cases, with the
release's DEF as the start of ``[frozen]``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed (base_layers, placement, pins, outline: 0 changes)
   PASS  faults       1 of 1 items passed
           moved_flop caught by frozen:base_layers: 2 changes: g_lane[0].u_lane.beat[0]$_SDFF_PP0_
           (SDFHx1_ASAP7_75t_L gone from 103.248 29.43 R180) ... (new at 103.302 29.43 R180)
   PASS  mutants      2 of 2 items passed (all 90 %, control 95 %)
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
   figures: setup_slack_ns 0.009847 hold_slack_ns 0.00544
   SIGNOFF PASS tklink-trial: 30 passed; not applicable: antenna, rebuilt, levels, record

The run wrote the trial's rows of ``runs/signoff.csv`` anew, at 833 ps, so
its record check was not applicable here. Setup and hold are those of the
release, since the patched path is not the worst. The inner synthesis call
still warns that two rules build ``build/trial/final/tklink.gds``, as in run
018. Only the metal-only stage's rule runs for it.
