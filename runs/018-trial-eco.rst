Run 018: the trial change on release 1.1's spares
=================================================

``make trial TRIAL_SIGNOFF_ARGS=--record`` ran at commit 2db6d14 in the
clone of run 017, whose build folder holds release 1.1 as ``make signoff``
built it from commit 44e9976. The trial is not released. It clears a link
record's matched bit when the record carries the event mismatch flag
(``eco/trial``), and the run took 27 minutes, 25 of them in its sign-off.

The patches applied to copies of the RTL and the model. The changed model
regenerated every case, which changed 238 records of 12 of the 24 released
cases only in bit 4, and wrote the trial case. The released RTL failed the
trial case on exactly the records that the change clears:

.. code-block:: text

   12 of 24 released cases changed
   REACH PASS: the bench fails on exactly the 17 records whose matched bit the rule clears

The metal-only stage then checked the release, patched it and routed the
touched nets again. The stage itself ran in 13 s and the final report in 9 s:

.. code-block:: text

   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK
   Free spares: 644
   trial_matched_inv (inv) on spare_01_inv_0, 9.1 um from its pins
   trial_matched_nor (nor2) on spare_21_nor2_0, 1.6 um from its pins
   u_link_out.record_q\[4\]$_SDFF_PP0_/D moved to eco_trial_matched
   ECO: 2 spares used, 1 pins moved, 6 nets routed again, 2 nets new, 0 cells of the base layers changed
   Setup at slow WNS 32.2 ps, hold worst 23.8 ps at slow and 8.3 ps at fast
   ECO detailed route: 0 violations

The patched path into ``record_q[4]`` keeps 147.3 ps of setup slack at SS,
through the inverter (26.9 ps) and the NOR2 (40.4 ps). The trial's own
sign-off configuration (``signoff/trial.toml``) judged the patched layout
against the trial RTL, its synthesis and its cases, with the release's DEF as
the start of ``[frozen]``:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed (base_layers, placement, pins, outline: 0 changes)
   PASS  faults       1 of 1 items passed
           moved_flop caught by frozen:base_layers: 2 changes: g_lane[0].u_lane.beat[0]$_SDFF_PP0_
           (SDFHx1_ASAP7_75t_L gone from 96.606 14.04 MY) ... (new at 96.66 14.04 MY)
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   SIGNOFF PASS tklink-trial: 30 passed; not applicable: antenna, rebuilt, levels, record

The run wrote the trial's rows of ``runs/signoff.csv`` under
``tklink-trial``, so its record check was not applicable here. The sign-off
command counts 7 nets routed again where the stage counted 6. The
``moved_flop`` fault is one scan flip-flop of the patched DEF moved by one
site, and ``[frozen]`` caught it, which shows that the check sees a
base-layer change.

Setup at SS is +41.0 ps and hold +7.9 ps at FF, as in release 1.1, and the
mutants of the trial RTL were caught at 87% overall and 95% in control.

The release in this run was built by ``make signoff`` in the same clone, not
again by the trial, since its sources were unchanged and make found it up to
date. The trial's log shows its sum checked before the patch. The inner
synthesis call of ``make trial-synth`` warns that two rules build
``build/trial/final/tklink.gds``, because the trial's synthesis and its
layout share the folder ``build/trial``. Only the metal-only stage's rule
runs for it.
