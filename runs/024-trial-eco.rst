Run 024: the trial change on release 2.1's spares
=================================================

``make trial TRIAL_SIGNOFF_ARGS=--record`` ran at commit bf7090a on the build
of run 022, with ``eco/release.sha256`` already naming that build's routed
DEF (commit eb2d7b1 holds it with the rows that this run wrote). The trial is
not released. It clears a link record's matched bit when the record carries
the event mismatch flag, by gating the port register's matched bit
(``eco/trial``), as in run 021.

The patches applied to copies, the changed model changed 12 of the 24
released cases only in the matched bit, and the released RTL failed the trial
case on exactly the records that the change clears. The metal-only stage
rebuilt nothing, found the release's DEF by its sum and took the same two
spares as on release 2.0, whose places did not move:

.. code-block:: text

   REACH PASS: the bench fails on exactly the 17 records whose matched bit the rule clears
   tklink.def: OK
   Free spares: 616
   trial_matched_inv (inv) on spare_06_inv_0, 9.1 um from its pins
   trial_matched_nor (nor2) on spare_25_nor2_1, 13.7 um from its pins
   u_link_out.lnk_data\[4\]$_SDFF_PP0_/D moved to eco_trial_matched
   ECO: 2 spares used, 1 pins moved, 6 nets routed again, 2 nets new, 0 cells of the base layers changed
   Setup at slow WNS 16.1 ps, hold worst 15.0 ps at slow and 10.8 ps at fast
   ECO detailed route: 0 violations

A report of the patched path alone, on the flow's extraction at SS with 5%
OCV, gives 223.0 ps of setup slack into ``lnk_data[4]`` at 833 ps. The
trial's own sign-off configuration judged the patched layout at 833 ps under
the 1.2 GHz grade's limits, with the release's DEF as the start of
``[frozen]``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed (base_layers, placement, pins, outline: 0 changes)
   PASS  faults       1 of 1 items passed
           moved_flop caught by frozen:base_layers: 2 changes: g_lane[0].u_lane.beat[0]$_SDFF_PP0_
           (SDFHx1_ASAP7_75t_L gone from 103.248 29.43 R180) ... (new at 103.302 29.43 R180)
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
   figures: cell_area_um2=8242.9 setup_slack_ns=0.0201 hold_slack_ns=0.007578
   SIGNOFF PASS tklink-trial: 30 passed; not applicable: antenna, rebuilt, levels, record

The run wrote the trial's rows of ``runs/signoff.csv`` anew, since the cell
area fell with the hold cells by more than the record allows. Its mutant
draw caught 27 of 30 (90%) and 19 of 20 in control (95%), as in run 021.
