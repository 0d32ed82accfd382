TKLink design review
====================

The plan was reviewed before design work by working concrete cases through
it. Each row below is a fault shown with a failing case, the fix now in the
plan and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beats are read on consecutive enabled cycles. If the first lane register
       loads on the registered read strobe whatever the enable, a stall right after
       two reads overwrites beat k-1 with beat k, so candidates are lost and others
       scored twice.
     - high
     - Each SRAM clock comes through a clock gate on the registered advance
       enable, so a stalled cycle gives the macro no edge and its read data holds.
       Every lane register obeys the enable.
     - ``stall_directed`` (stalls right after back-to-back bank reads and after
       queue reads), ``workload +stall=8`` (random stalls)
   * - R2
     - The kit's model of the 256x128 ORs each write into an array that starts
       at X. Reuse of a buffer in events 0, 2 and 4 ORs tags and fields together.
     - high
     - Project models of both macros with plain writes and X read data after an
       edge with the enable low, named as the macros' models.
     - ``reuse`` (one bin written in events 0, 2 and 4 with different data and
       counts)
   * - R3
     - Stream port registers gated by the registered enable miss the word that
       follows an idle cycle.
     - high
     - At first the stream port registers were clocked every cycle. Since S1 they
       advance on the registered enable, which for the edge that takes a word is
       the enable of that word's own enabled cycle, so a word after an idle cycle
       is still taken.
     - ``stall_directed`` (an idle cycle before each kind of word), ``transfer``
   * - R4
     - A packet in window 5 was copied into the active settings at the boundary
       that opens window 6, while event 5 itself is scored, so it took effect one
       event early.
     - high
     - A shadow copy and two active copies. The shadow is copied at the track
       boundary that closes the packet's event, and each stage selects its copy
       by the index that travels with its track.
     - ``config`` (a change in mid-event, and changes in two consecutive events)
   * - R5
     - At four lanes, lane i reading bank i/2 never scores banks 2 and 3, and
       eight beats would need word indices past 3.
     - medium
     - At four lanes beat b reads word b/2 of banks 2(b mod 2) and 2(b mod 2)+1,
       so candidates come in the same order, and ties resolve the same way, at
       both sizes.
     - every bench run on the four-lane build (``make bench-lanes4``)
   * - R6
     - Reset released between the track and cluster boundaries of one frame
       starts the streams at different events, and tracks are scored against the
       wrong clusters until the next reset. A lost or repeated boundary does the same.
     - high
     - Boundary words carry the event number. Events are paired by number, the
       stream that is behind discards its event and the next record is flagged.
       After reset both streams start at the first number that both delivered.
     - ``boundary``
   * - R7
     - With a synchronous reset, flip-flops behind a closed clock gate see no
       edge if ``adv_en`` is low during reset, so ``lnk_valid`` is unknown or stale.
     - high
     - Every gate enable is the registered advance enable ANDed with its group's
       valid, ORed with the synchronized reset.
     - ``reset_adv_low``, and the four-state simulation from X after reset
   * - R8
     - With 64 tracks of event N queued, tracks of event N+1 arriving before the
       first queue read are dropped, and a lagging boundary drops more.
     - high
     - The interface bounds the boundary skew, and a 64-word skid ahead of the
       64-entry ring holds two full events (S2). At first a 4-word skid and a
       bound on the track rate stood here. Tracks beyond 128 held are dropped and
       flagged.
     - ``skew`` (skew at its bound both ways, no drop), ``burst``, ``overflow``
       (flag set, every other record correct)
   * - R9
     - The keep-out blocked only M1 to M4 while block signals on M5 to M7 and the
       M8/M9 mesh covered it, so the top could not wire its diode and monitor out.
     - medium
     - No cells and no block signal routing on M1 to M7 over the keep-out, no M8
       straps over it, M9 straps crossing it, and a corridor on M5 to M7 to the
       south edge.
     - the floorplan check on the placed design (``make check-floorplan``)

Two further points were judged not to be faults. Event spacing is 540 enabled
cycles, because the frame sequencer stops the block on idle words, so four
lanes still fit (537 cycles for a full event with the track boundary 8 cycles
late). The IR limit is judged at the sign-off typical corner with the
specification's macro powers.

Second review
-------------

A second review of the plan and the requirements, after the first layout was
signed off, brought four more cases. Each held for the plan at least in part,
and each now has a bench run. That run failed on the RTL of the first
sign-off and passes on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Input words counted in their own enabled cycle, while link records move
       on the registered enable one cycle later. With ``adv_en`` low only in cycle
       11, a receiver that samples as the block does loses the record shown in
       cycle 11 and takes the one shown in cycles 12 and 13 twice.
     - high
     - Words move at every port in the cycle after an enabled cycle. The stream
       port registers advance on the registered enable like all other registers,
       so scoring starts one enabled cycle later than before.
     - ``transfer``
   * - S2
     - With the ring full of event N, 16 tracks of event N+1 in 16 consecutive
       cycles overflow the 4-word skid, and the requirements set no rate limit.
     - high
     - A 64-word skid of flip-flops, so the queue holds 128 tracks, which are two
       full events. The rate rule left the stream contract.
     - ``burst``
   * - S3
     - Configuration sent after reset and before the first boundary was dropped,
       so event 0 ran with the reset settings and no flag.
     - high
     - Packets are accepted from the first transfer cycle after reset, and also
       while a stream ignores tracks after a lost boundary.
     - ``config_first``
   * - S4
     - A lost boundary merged two events on its stream. A lost cluster boundary
       let event N+1's clusters into event N, and a lost track boundary let N+1's
       tracks be scored against N's clusters, with no flag on those records. The
       reported clash of events N and N+2 in one buffer did not occur, because
       buffers alternate by boundary and not by event number.
     - medium
     - A boundary still missing 8 enabled cycles after its partner counts as lost.
       Its stream closes the open event, ignores its items until its next
       boundary, and every record of the closed event carries the mismatch flag.
     - ``lost``

Review of the changed architecture
----------------------------------

The changes of the second review (transfer cycles, the 128-track queue,
configuration before the first boundary, lost boundaries, and the copy wait
and snapshots of the settings unit) were reviewed against the requirements,
the interface specification and the plan. The review reported two cases, and
verification added three more: one from a test weakness and two where the
cases of this review found the specification silent. Each now has a directed
bench case, run on the current RTL at eight lanes and at four, and the cases
of T1 to T3 also on the RTL of run 013, where they failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The stream port registers were clocked in reset and kept their valid
       bits, so the word of the last reset cycle was accepted in the first
       enabled cycle. A track boundary there opened event 7, whose partner was
       never sent, and the block emitted records that must not appear. A packet
       there changed the first event's settings.
     - high
     - The valid bits clear while reset is high. The specification states that
       no word of the last reset cycle, or of the cycles before the transfer
       cycle of enabled cycle 0, is accepted.
     - ``reset_last`` (a track boundary, a packet and a cluster boundary in
       each of the last reset cycle and the two cycles after it)
   * - T2
     - A repeated cluster boundary 12 cycles after the one that closed a full
       event opened an event in the buffer that the full event was still read
       from. Its touched bits were cleared and its bins rewritten, and about 63
       of its records came out wrong and unflagged.
     - medium
     - A buffer is held from its event's boundary until the event has been
       read or discarded. A cluster boundary that finds its buffer held closes
       its event but opens none, so its track event is discarded and the next
       record is flagged. The specification gives the held cycles exactly.
     - ``held_buffer`` (the reported case), ``held_edge`` (the last held cycle
       and the first free one, with and without tracks)
   * - T3
     - The specification gives event N the settings of event N - 2 when its
       track boundary comes before event N - 4 has been scored, but the model
       did not implement it and no case reached it.
     - low
     - The model implements the rule. Under the held-buffer rule the corner is
       reached only when the boundaries of events N - 2 and N - 1 are refused.
       The RTL needed no change.
     - ``settings_corner``
   * - T4
     - With the track boundary 4 cycles after the cluster boundary that closed
       a full event, a second cluster boundary 1 to 3 cycles later dropped the
       full event's 64 records, while the specification and the model scored
       them. The fetch unit keeps one complete cluster event waiting, and the
       short event replaced it.
     - low
     - Outside the stream contract. The specification now states that one
       complete cluster event waits and that a newer one replaces it, which
       discards the older and flags the next record. The RTL is unchanged.
     - ``pair_wait``
   * - T5
     - The specification said nothing of the queue's four closed track events
       that wait, nor that a track event is discarded as soon as the cluster
       stream's open event is ahead of it, and the model differed from the RTL
       in both once a case reached them.
     - low
     - Outside the stream contract. The specification now gives both rules as
       the RTL has them, and the model follows.
     - ``queue_full``

Review of release 1.0 and of the spare cells
--------------------------------------------

Release 1.0 was reviewed for what it hands the chip's top, and the plan for
spare cells and metal-only fixes was reviewed before any run. Rows E1 to E5
are faults of that plan, and rows R1.0-1 to R1.0-4 are findings on release
1.0. Each is fixed and covered as below. Runs 016 to 018 are recorded under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A patch copied as a resynthesized fan-in cone brings masters that no
       spare has (XOR, AND3, half adders, SLVT cells). The ECO stage of the
       flow repairs, legalizes and refills, which resizes, adds and moves
       cells, so a frozen check of base layers and placement fails on the
       first trial.
     - high
     - The metal-only stage (``flow/eco_metal.tcl``) takes a small patch
       mapped by hand onto the spares' own masters, at their LVT threshold,
       connects the nearest free spare of each kind, leaves the replaced
       logic in place and disconnected, and runs no sizing, repair,
       legalization or refill. It fails when any base-layer cell changed.
       Timing is mended only with spare buffers and routing.
     - run 018: the trial's sign-off, ``[frozen]`` keeping base layers,
       placement, pins and outline, and the ``moved_flop`` fault, one
       flip-flop moved by a site, which ``[frozen]`` fails
   * - E2
     - The bench compares records with the model's expected files, so a real
       trial change either fails every case that reaches it or passes
       untested, and a bench on the RTL never touches the patched netlist.
     - high
     - The trial patches copies of the RTL and the model (``eco/trial``),
       regenerates every case with the changed model, adds a case that
       reaches the change, and has its own design description and sign-off
       configuration, so the bench and the gate-level runs judge the patched
       netlist, and equivalence holds it to the trial RTL's synthesis.
     - ``make trial-reach`` (the released RTL fails the trial case on exactly
       its 17 cleared records), run 018 (bench, gate-level runs and
       equivalence on the trial)
   * - E3
     - Every flip-flop is swapped to a scan flip-flop and stitched after
       global placement. A scan spare added after the stitch is on no chain,
       and one added before is stitched with a tied clock and stops the
       shift. About 185 more flip-flops would also push a chain past 1,500.
     - high
     - Spare flip-flops are plain ``DFFHQNx1`` cells added after the stitch,
       with data and clock tied to their group's tie cell. A used one is not
       scanned, and the plan and the integration notes say so.
     - ``make ci-floorplan`` (8 chains of 1,475 and 1,476, spares off the
       chains) and ``make scan-sim``, runs 016 and 017
   * - E4
     - Both SDCs hold ``scan_en`` by case analysis, so a shift-mode model has
       no arc for it and the read-back compares nothing. ``rst_n`` has only a
       bound from pin to first stage, which leaves out clock latency that a
       model arc includes.
     - medium
     - Shift mode times ``scan_en`` as an input at the shift port budget.
       ``make views`` writes shift models at SS and FF, and ``rst_n`` is handed
       over as a stated bound of 300 ps that ``make reset-bound`` holds the
       block's own delay to. The routed ECO stage repairs the one ``scan_en``
       hold path that missed.
     - ``make views-check`` at both corners with the shift models, and
       ``make views-check-bad`` with a shift model missing the ``scan_en``
       arcs, which fails
   * - E5
     - The flow rebuilds the netlist and every stage from the RTL, so a fix
       built from changed RTL in a fresh clone lays the block out anew, a
       full-mask change shipped as metal-only, and an empty build folder
       holds no start database for ``[frozen]``. Tags do not travel with the
       repository.
     - high
     - A fix starts from the released layout. ``make eco-metal`` first builds
       the release from the released sources and checks its DEF against the
       SHA-256 sum that the release records (``eco/release.sha256``), and
       only then patches a copy. The changed RTL stays beside the released
       one. Releases are named by commit in the README.
     - run 018's log: the release rebuilt and equal, then patched
   * - R1.0-1
     - The read-back of the views covered neither shift mode nor the
       ``rst_n`` and ``scan_en`` ports, while the top times the scan-enable
       tree and the shift paths from these views.
     - medium
     - As E4.
     - as E4
   * - R1.0-2
     - The specification and the RTL read one settings corner two ways: when
       event N borrows event N - 2's settings, event N + 2 got event N's
       borrowed settings by the specification and its own by the RTL.
     - low
     - The requirements let configuration take effect at the next event
       boundary, which the RTL does. The specification and the model now
       state the RTL's rule.
     - ``settings_return``, which the former reading fails on all 6 records
       of each event N + 2
   * - R1.0-3
     - Global routing leaves gcells one track over their adjusted capacity
       at the keep-out's corners (17 in release 1.0), while detailed routing
       is clean.
     - low
     - Stays listed in the README with the figure after the spares.
     - run 017: 17 gcells, detailed route clean
   * - R1.0-4
     - The power of run 015 was split only four ways, so later power work had
       no breakdown to start from.
     - low
     - ``make power-breakdown`` sums the sign-off command's instance table by
       group, kind and unit, with leakage at SS from its power check at SS.
     - the plan's Power section, from run 017

Review of the 1.2 GHz grade
---------------------------

The plan for a 1.2 GHz grade of the same layout was reviewed before any run,
with release 1.1's plan, constraints, sign-off configuration, chain check,
metal-only stage and a timing report of its routed database at 833 ps. Rows
G1 to G5 are its faults. Runs 019 and 020 are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.1 has 11,807 scan flip-flops in 8 chains of 1,475 and 1,476,
       and the floorplan check fails a chain of 1,500. Copies of the eta and
       phi weights in all eight lanes add about 256 flip-flops, more than the
       185 left, and a ninth chain would change the pins.
     - medium
     - Flip-flops that the RTL adds count against the chain plan. No setting
       is copied into the lanes. The settings unit picks one copy for all
       lanes, which removes the lanes' 32 copy bits, and the registered copy
       decisions and rank copy bits add 10, so the block has 11,785.
     - ``make unit-area`` before and after the change, and the floorplan
       check and ``make scan-sim`` on the 2.0 layout: chains of 1,473 and
       1,474 (run 020)
   * - G2
     - The settings copies load through a gate enabled by ``adv & copy_now``,
       and ``copy_now`` comes from the queue's closed-event count on a path
       that fails by 56.8 ps into the two central gates at 833 ps. Lane copies
       loaded in the same cycle would put that enable on eight more gates.
     - high
     - The copy and snapshot decisions are registered, and the loads follow
       one enabled cycle later, so no queue state reaches the gates. There are
       no lane copies. The settings unit asserts that no lane rank reading a
       copy holds a beat in its loading cycle.
     - the assertion in every bench run, the ``config``, ``copy_wait`` and
       ``settings_corner`` cases at 8 and 4 lanes, a copy of the RTL without
       the in-flight wait, which fails the assertion, and run 020's slack
   * - G3
     - A draft gave the grade's port budgets as shares of the period (376,
       332, 416 and 416 ps), which asks less of the block and more of the
       top, since the neighbours' clock-to-output, the top's wires and the
       skew between blocks do not shrink with the period.
     - high
     - The grade keeps the absolute delays (425, 375, 470 and 470 ps), and
       the scan ports keep 283 ps in functional mode. The integration notes
       give one set of budgets for both grades.
     - the 1.2 GHz sign-off's port budgets in functional mode (run 020)
   * - G4
     - A metal-only fix of a 1.1 part cannot be built from 44e9976, which has
       no ``eco/release.sha256`` and still clocks a used spare flip-flop from
       the nearest leaf.
     - high
     - Fixes of 1.1 parts are built from b7c0210, the last commit before the
       grade's work, whose rebuilt DEF equals release 1.1's. The README and
       the integration notes say that 44e9976 rebuilds the layout and b7c0210
       builds its fixes.
     - ``make eco-release`` in a fresh clone of b7c0210: the DEF's sum
       matches (run 019)
   * - G5
     - Placed timing within about 5% of 833 ps accepts about -42 ps at
       placement, where repair has already run on ideal clocks, and in
       release 1.0 nothing after placement recovered more than a few ps. Such
       an idea costs a whole build.
     - medium
     - An idea goes to the tree and routing only with placed WNS at least
       the placed-to-sign-off loss of release 1.1 at 943 ps, which was a gain
       of 6.8 ps, so the bar is 0 ps, and with no more congested gcells than
       release 1.1's 17. Clock-gate enables are judged by their own loss.
     - run 019's tries and run 020, with placed, routed and sign-off WNS side
       by side

Review of the scan order
------------------------

The plan to stitch the chains again by clock net was reviewed before any run,
with release 2.0's flow, chain check, sign-off record and routed netlist. Rows
H1 to H4 are its faults. Runs 022 to 024 are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Moving the stitch from placement to after the tree leaves the placed
       database without chains. The floorplan check then skips its chain
       section and passes, and it runs only on the placed database, so the
       chain limit of 1,500 would be checked nowhere.
     - high
     - The stitch at placement stays. The second stitch runs after the tree,
       before the repair after the tree, among the same scan flip-flops and
       between the same scan port buffers. ``make signoff`` runs the
       floorplan check on the final database too (``make floorplan-final``),
       and the check fails a placed database that has no chains.
     - ``make ci`` with its chain lines and its new ``scan_unstitched`` fault;
       ``make floorplan-final``: 8 chains under 1,500 on the final database,
       and copies with a chain of 1,550 and with no chains both fail
   * - H2
     - Without the stitch at placement every later step would see another
       netlist, so the placement and the tree would no longer be release
       2.0's, whose 833 ps closure came from the third of three tries. Small
       changes at the tree stage moved setup by 25 ps before.
     - medium
     - The placed DEF and the tree before the second stitch must equal
       release 2.0's by their sums, and the tree stage's summary is compared
       with 2.0's before routing.
     - run 022: sums of ``3_place.def`` and ``4_0_tree.def`` against 2.0's,
       and tree-stage, routed and sign-off WNS of both releases side by side
   * - H3
     - The sign-off record holds the cell area within 2% of its row (8,759.6
       um2). Removing about 8,500 hold cells takes off about 520 um2 (5.9%),
       so a fresh-clone ``make signoff`` without renewed rows fails the
       record in both grades and in the trial.
     - medium
     - The rows are renewed with ``--record`` on the 2.1 build for both
       grades and for the trial, ``make views-check`` runs on that build, and
       the rows are committed with the new DEF sum before the release run.
     - the release run shows the record passing in both grades (run 023),
       and the trial passes on 2.1's spares with its rows renewed (run 024)
   * - H4
     - The first plan expected the placement density to fall to about 56%,
       but hold repair runs after the tree, so the 61.9% at placement holds
       no hold cells and does not move. Lower density is no argument for
       clearing the congested gcells, which come from lane wiring through the
       keep-out's corner gaps.
     - medium
     - Expected figures corrected: placement unchanged, about 520 um2 less
       cell area, routed utilization about 63%, die unchanged. The congestion
       row stays in ``signoff/pending`` and is reported, not aimed at.
     - the placement and final reports in run 022, and the README's 2.0 and
       2.1 columns

Review of the 128-word derivative
---------------------------------

The plan for the derivative with one 128x64 register file as its track queue
was reviewed before any run, with release 2.1's queue, flow, sign-off
configurations, CI and size tables. Rows J1 to J5 are its faults. Runs 025
to 027 are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - At a discard, release 2.1 removes at most the words that stand in its
       64-entry ring, and the skid then drains one word a step. A 128-entry
       ring would remove the whole event at once. With 128 tracks held and a
       discarded head event of 124 tracks, 2.1 finishes that event about 61
       steps later, so every later record of the derivative would come
       early. A discard of an open event also differs by a step. The locked
       cases never reach this, because the model flags a queue near full
       after a discard.
     - high
     - The derivative keeps 2.1's ring and skid fill levels as shadow counts,
       updated exactly as 2.1 updates them, and takes the read availability
       and the discard limit from them. This also gives 2.1's read timing of
       two steps after arrival.
     - ``make trace-compare`` with own cases of a discarded event of more
       than 64 tracks, two discards back to back and a discard of an open
       event, at eight and four lanes, and the lockstep queue check
   * - J2
     - Picking the derivative by a package parameter would put 2.1's queue
       under a new generate scope, rename its cells and change its routed
       DEF, so ``eco/release.sha256`` would no longer match and 2.1's
       metal-only fixes would stop. The flow reads every file in ``rtl/`` and
       the locked bench compiles every file of its RTL folder, so a second
       module of the same name cannot stand there. ``make signoff`` did not
       check the release's DEF sum.
     - high
     - ``rtl/``, ``design.json`` and ``design-1060.json`` stay as released.
       The derivative's queue and wrapper stand in ``q128/rtl/``, picked by
       the derivative's own design descriptions and an RTL folder that make
       assembles. ``make signoff`` checks both routed DEF sums, and CI checks
       2.1's placed DEF sum.
     - the sum checks of the release run, and CI's placed DEF sum
   * - J3
     - The derivative's limits were drafts with wrong comments on the
       macros' leakage and on which clock each macro power belongs to.
     - medium
     - The comments were corrected and both files validated before they were
       locked. The project takes them in with its first landing, since its
       lock check fails until then.
     - the lock check in CI and in the release run
   * - J4
     - CI took 17 to 18 minutes. Two more bench builds, trace runs of two
       RTLs and the derivative's synthesis, placement and early sign-off
       would take it past 20 minutes, and leaving the derivative's flow out
       would show a break in its settings only in the release run.
     - medium
     - 2.1's traces are generated once and committed with their generator,
       since its RTL is frozen. CI runs independent steps side by side and
       runs the derivative's synthesis, placement and early sign-off.
     - CI's time on a fresh clone with an empty home folder
   * - J5
     - The expected figures subtracted only the 60 words that the second
       design review added. The derivative drops all 64 skid words and their
       pointers (3,968 and 19 flip-flops).
     - low
     - Expected figures recomputed in the plan's derivative section.
     - the derivative's size table by unit against 2.1's

Clock tree for power
--------------------

The plan for release 2.3, a clock tree planned for power in both products
with the same RTL, outline and pins, was reviewed against release 2.2's
routed trees and their power at the workload before any layout run of a new
tree. Rows K1 to K5 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A 30% cut of the 3.179 mW that tree buffers and clock gates draw
       must come from a small part of it. The group holds 991 instances
       (976 tree buffers and 15 SRAM clock buffers and taps), and the 44
       leaf nets without a buffer are the spare groups' tied clocks. The
       clock gates, their clock pins, the SRAM clock path, which toggles in
       every workload cycle, and the flip-flops' clock pins stay, so the
       cut would be most of the rest. The derivative's 292 fewer buffers
       saved only 4.3%.
     - high
     - The fixed and the reducible part are measured and written in the
       plan before any change. The aim is at least 20% less in tree buffers
       and clock gates together, with the share of the reducible part that
       the change removes reported.
     - the plan's clock power split for both products (``make
       clock-power``), and ``make power-breakdown`` before and after at
       both clocks
   * - K2
     - BUFx4 leaves of 20 to 35 flip-flops (14 to 25 fF) move about 1.3 ps
       per fF at SS, against about 0.56 ps for a BUFx12f on 15. The 10 to
       15% gap between estimated and routed wire then moves each such leaf
       3 to 5 ps, where one net 1.8 fF heavier already took release 2.1's
       sign-off skew from 28.1 to 31.2 ps. The clock slew would reach about
       78 ps at SS and 52 ps at TT (limit 60 ps), and the slower edge adds
       about 6 ps of clock-to-output on every path it launches, against
       +20.1 ps of setup slack at 833 ps.
     - high
     - Leaf drivers and cluster sizes are chosen by load sensitivity, so
       that a 15% load error moves a leaf by about 1 ps, with the clock slew
       well inside 60 ps at TT. The builder's skew target leaves room below
       30 ps for routing. The setup effect of each leaf's slew is checked at
       the tree stage before routing.
     - ``make clock-sensitivity`` and ``make clock-report`` at the tree
       stage and routed, and the sign-off command's skew, for both products
   * - K3
     - The SRAM clocks must arrive about 50 ps before the registers' mean
       through a fixed chain (tap buffer, clock gate, BUFx12f, the 86 um M7
       wire) of about 110 to 127 ps at SS. An insertion of 220 ps would put
       the tap on a trunk net that arrives by 30 to 44 ps, about 117 um or
       more from the queue's gates. The SRAM clocks would then land near
       the mean, and the macros' 50 ps hold time would need some 2,500 hold
       cells, above the 1,882 cap.
     - medium
     - No insertion aim below today's. Insertion stays under 300 ps, and
       the SRAM clocks stay about 50 ps before the registers' mean,
       reported as now.
     - ``make clock-report``'s SRAM arrivals and ``make hold-table`` for
       both products
   * - K4
     - A spare flip-flop joined by a metal-only fix adds about 2.5 fF to
       its leaf: about 1.3 ps on a BUFx12f leaf, about 3.2 ps on a BUFx4
       leaf of 25 fF, and about 12.5 ps on a small group driven straight
       from a clock gate, whose slew would pass 60 ps at TT. The metal-only
       stage cannot resize or rebalance, and the trial uses only an
       inverter and a NOR2, so it never shows this.
     - medium
     - Every leaf and every gate-driven group keeps room for one more sink
       at a spare's distance: clock slew under 60 ps at TT and an arrival
       shift of about 2 ps at most. The metal-only trial on the new layout
       connects one spare flip-flop besides its logic.
     - ``make clock-sensitivity``, and the trial's sign-off on the new
       layout with the spare flip-flop clocked from its leaf
   * - K5
     - Meeting the power aim moves the workload power by about 2% (30% of
       3.179 mW is 2.01% of 47.344 mW), past the record check's 2% against
       ``runs/signoff.csv``, in both grades and in the trial, so a
       fresh-clone release run would fail ``record``.
     - medium
     - The rows are renewed with ``--record`` on the new build for both
       grades of both products and for the trial, and committed with the new
       DEF sums before the release run.
     - the release run's ``record`` item in all five sign-offs

Release 2.3's hand-off
----------------------

Release 2.3 was reviewed for what a chip team needs before it signs for the
block, with both layouts and the four locked limits kept as released. Rows L1
to L5 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The trial copies only ``rtl/``, while the derivative's RTL list takes
       its queue and wrapper from ``q128/rtl/``, so a derivative trial stops
       in synthesis on a missing file, and a fix copied in would judge 2.1's
       queue. The metal-only stage checks every product's released layout
       against ``eco/release.sha256``, so the derivative's DEF fails the sum
       and no start DEF is written. The trial's configuration and design
       description name the 64x64 macro, and its fault edits 2.1's build.
     - high
     - The trial's make files and the metal-only stage follow ``PRODUCT``:
       the copy comes from the product's RTL list, the released DEF is
       checked against the product's own sum, and every build lies under the
       product's folder. The derivative has its own trial description with
       the 128x64 and its model, and its own configuration with its locked
       limits at 833 ps, the 128x64 settings, a ``[frozen]`` table and its
       own moved-flop fault. Its record rows were written before the release
       run.
     - the derivative's trial signed off in run 032 (``[frozen]``
       passing, moved-flop fault caught), with 2.1's trial and its sum
       unchanged
   * - L2
     - The integration notes sent metal-only fixes of release 2.2 parts of
       either product to a5f1069, and of release 2.3 parts to 14ced39, where
       the stage checks every product against ``eco/release.sha256``, so
       ``make eco-metal PRODUCT=q128`` fails at both. A chip team would take
       a route that no run had taken.
     - high
     - The notes name the hand-off commit for fixes of release 2.3 parts of
       either product, with the commands, and give the settings with which
       a5f1069 builds a derivative fix of release 2.2, as run 031 took them.
     - the derivative's trial in run 032, from the commit that the notes
       name, and the metal-only stage on the derivative at a5f1069 in run
       031
   * - L3
     - A proof of the routed netlist against the RTL would rest on hints from
       synthesis, which the repairs after placement, the tree, global routing
       and the ECO stage no longer match, and the points that the sign-off
       command's rtl check leaves undecided lie in the same multiplier cones.
       An undecided proof listed as pending would make ``make signoff`` fail,
       so a job that changes no layout would withdraw a signed-off release.
     - high
     - The chain is proved instead. The equivalence checker proves each
       product's synthesized netlist, which its stages match byte for byte,
       equal to the RTL, and the sign-off command's equiv proves the final
       netlist equal to the same file and fails on any undecided point. A
       proof that stayed undecided after three tries would be listed and run
       outside ``make signoff``.
     - ``make synth-equiv`` for both products in run 032 (equivalent),
       beside the command's equiv passing
   * - L4
     - The equivalence checker ends with 0, 1, 2 (no answer) or 3 (refused),
       and a real fault can end as 2, so a time-out would count as a fault
       seen failing. A proof target made again with another database in the
       same make call is not rebuilt, and all proofs share one folder, so a
       later target could report an earlier verdict.
     - medium
     - The fault is a change of function planted in a copy of the
       synthesized netlist (one link record bit inverted at its port), proved
       in its own folder and counted as caught only on exit 1, in every
       ``make signoff``. The proof runs in a folder of its own, and both are
       phony targets that start from an empty folder.
     - ``synth-equiv-fault`` for both products in run 032 (not equivalent,
       exit 1); in run 031 a first fault on the derivative was refused
       (exit 3) and counted as missed
   * - L5
     - The proof's budget and job file also drive CI's placed proof and its
       ``link_inverted`` fault, which run one after the other in one CI lane,
       and the trial's make file feeds CI's reach check. Tries that raise the
       shared budget or change those files would lengthen CI, and no CI run
       was planned.
     - medium
     - The new proof has its own budget (``SYNTH_EQUIV_BUDGET_S``) and job.
       CI is run alone on a fresh clone of the record commit with an empty
       home folder, and its time is recorded.
     - CI's time in run 032's record, against 686 s for release 2.3's
       record commit
