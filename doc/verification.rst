TKLink verification
===================

The block is verified against a bit-exact Python model of the interface
specification. The model's generator (``model/gen_cases.py``) writes, for each
case, the stimulus of every clock cycle and the expected records with the
enabled cycle in which each must appear. The testbench (``tb/tklink_tb.sv``)
drives the stimulus, checks every record bit for bit and at its position, and
checks the output rules of the specification in every cycle.

Bench runs
----------

====================================================  ==============================================================
run                                                   what it covers
====================================================  ==============================================================
``+test=workload``                                    six events of 64 tracks every 540 enabled cycles; the power
                                                      workload and the throughput and latency figures
``+test=workload +stall=8 +seed=1``                   the same with random stalls, about one cycle in eight (stall
                                                      transparency)
``+test=stall_directed``                              stalls right after queue reads and back-to-back bank reads, and an
                                                      idle cycle before each kind of word
``+test=config``                                      settings changed in mid-event and in consecutive events
``+test=reset_mid``                                   reset in mid-traffic, a boundary on the line of the last reset
                                                      cycle, presented a cycle later and ignored, another on the
                                                      next line, packets (used) and a track (ignored) before the
                                                      first track boundary
``+test=reset_adv_low``                               resets with ``adv_en`` held low, also while a track's last beat is
                                                      in the select
``+test=boundary``                                    reset between the two boundaries of a frame, a lost track boundary
                                                      that closes its stream's event, a repeated cluster boundary
``+test=reuse``                                       one bin written in events 0, 2 and 4 of one buffer with other counts
``+test=skew``                                        boundary skew at its bound both ways, with full events, and a
                                                      burst of 16 tracks after an early track boundary
``+test=overflow``                                    124 tracks in one event and 10 of the next before scoring starts,
                                                      so 128 are held and 6 dropped, with the sticky flag
``+test=edges``                                       edge bins, phi wrap, ties, energies of 0 and 65535, saturation,
                                                      threshold, windows, full and returning bins, an event with no tracks
``+test=transfer,...,discard_drain``                  the seventeen directed cases below
====================================================  ==============================================================

Every run passes at eight lanes and on a four-lane build (``make bench``,
``make bench-lanes4``), where the latency is 18 and 22 enabled cycles.
Unit checks in ``tests/unit`` compare the log unit with the specification's
formula on all 65,536 inputs, and the lane and select on random tracks.

The directed cases of the last run
----------------------------------

The bench drives the words of each stimulus line one clock cycle after the
line's ``rst_n`` and ``adv_en``, in the line's transfer cycle, so a stall line
carries the words of the line before it and its own words fall into a cycle
that the block must ignore. A word meant for a given clock cycle therefore goes
with the line before, and this is how ``reset_last`` puts words into the last
cycle of the synchronized reset. The seventeen directed cases below run one after another in a single
run (``+test=transfer,burst,config_first,lost,copy_wait,reset_last,held_buffer,held_edge,settings_corner,boundary_pair,pair_wait,partner_restart,queue_full,settings_return,queue_128,settings_wrap,discard_drain``),
because the sign-off takes at most twelve bench runs. Each case begins in reset
and prints its own verdict.

======================  =================================================================
case                    what it covers
======================  =================================================================
``transfer``            ``adv_en`` low for single cycles before and after every kind of
                        word and around the enabled cycles of records, with valid junk on
                        both streams in every cycle that is not a transfer cycle
``burst``               16 tracks into the skid behind a full event, and 64-track bursts
                        right after the boundary that closes a full event, with the track
                        boundary 8 cycles before and after the cluster boundary
``config_first``        a configuration from enabled cycle 0 that event 0 is scored with,
                        a packet in the last reset cycle that is ignored, and a packet
                        taken while tracks are ignored after a lost boundary
``lost``                a lost cluster boundary and a lost track boundary between 64-track
                        events, the discarded partner events, partners 8 cycles late, and
                        one 9 cycles late that closes the open events of both streams
``copy_wait``           boundaries far closer than the contract allows, with new weights,
                        windows and threshold in every event, and the boundary two events
                        after a one-track event at every offset from 3 cycles before its
                        leave time to 32 after, with odd and even event counts, then
                        between the reads of a three-track event and followed at once by
                        packets
``reset_last``          three resets, each with one word in the last cycle of the
                        synchronized reset and the two cycles after it, all before the
                        transfer cycle of enabled cycle 0: track boundary 7 in a reset
                        during traffic, with cluster boundary 7 three enabled cycles
                        later, so that the records begin with event 8, then a packet that
                        sets the threshold to 0, and a cluster boundary, all ignored
``held_buffer``         the example of the specification, cluster boundary 7 repeated 12
                        cycles after it closed the full event 6, which keeps every record,
                        and a new event number whose cluster boundary finds its buffer
                        still read, so its track event is discarded
``held_edge``           a repeated cluster boundary in the last cycle that its buffer is
                        held, ``q + BEATS + 1``, and in the cycle after, at eight lanes and
                        at four, and cluster boundaries three and four cycles after the
                        pairing of an event without tracks
``settings_corner``     track boundary N before the last record of event N - 4, so that
                        event N is scored with the settings of event N - 2, and the same
                        events with the boundary after that record
``boundary_pair``       a full event closed by cluster boundary N in enabled cycle t, four
                        cycles after its track boundary, and a second cluster boundary, N
                        again or N + 1, in t + 1, t + 2 or t + 3 and in either buffer, so
                        that it finds the full event's buffer held while the event is on
                        its way to scoring, opens nothing, and every record of the full
                        event is kept unflagged
``pair_wait``           a full event closed by cluster boundary N in enabled cycle t, its
                        track boundary N in t + 4, and a second cluster boundary N in
                        t + 1, t + 2 or t + 3 and in either buffer, so that the short
                        cluster event N completes while the full event still waits for
                        its pairing and takes its place, and the full event leaves no
                        record
``partner_restart``     boundary N twice on one stream, 1, 4, 8 or 9 cycles apart, with
                        the other stream's boundary N in the cycle of the second, one
                        cycle before it or one after, and both boundaries twice, so that
                        the second boundary restarts the wait and a boundary of its own
                        cycle is its partner
``queue_full``          five or six track boundaries 1 to 3 cycles apart while the
                        cluster stream sends no boundary or is stalled behind a held
                        buffer, so that the fifth and sixth find four closed events
                        waiting and open nothing, and a lost close that finds four
                        waiting, with tracks after each of them. Two short epochs
                        after a reset, in which a lost close leaves four waiting and
                        no open event and a track boundary still opens one
``settings_return``     event N scored with the settings of event N - 2, and track
                        boundary N + 2 after the last record of event N - 4 but before
                        that of event N - 2, so that event N + 2 takes its own settings
``queue_128``           an event of exactly 128 tracks, one a cycle, scored in full with
                        every record position checked, then an event of 20
``settings_wrap``       events 5, 6 and 7 with one penalty value each, while event 5
                        waits in a closed-event descriptor whose index lies below the
                        head descriptor's, so that each score shows its settings
``discard_drain``       discards of open events of 103 and 100 tracks while most of them
                        are still in the skid, with the events behind them paired and a
                        cluster boundary that finds the next buffer held or free
======================  =================================================================

In ``copy_wait`` each group holds three track events. The first carries one
track (three in four groups), the second only a track boundary, and the third
opens a given number of cycles after the second, with its cluster boundary in
the same cycle. The cluster stream sees no boundary for the second event, so
cluster event one is closed as lost 9 cycles after the second track boundary and
the first event's track leaves the queue 4 cycles later. The first event's
records carry the mismatch flag for the lost boundary, and the first record of
the third event carries it for the discarded second event. The generator checks
that the third event's settings would change every record of the first event,
and that its threshold alone would change the first record. The record
positions are not checked, because the discards leave the model's leave times
open, but the contents of every record are.

The block keeps two settings copies, and a track boundary writes the copy that
the event two before it used. The case first failed on the RTL of run 012, in
21 records at eight lanes and 23 at four, for two reasons that the
specification rules out:

* A copy waited only for tracks between their queue read and their record.
  Tracks still in the queue were scored with the new settings, which happened
  when the boundary came 2 or 3 cycles before the first event's track left, or
  between the reads of a three-track event (records 0, 4, 8 and 12, and 289 to
  308).
* A copy that waited took the shadow when it was made rather than at its
  boundary, so packets sent right after the boundary while the first event's
  track was in flight reached the third event (records 313 to 327).

The second fault was reachable inside the stream contract at four lanes,
where a boundary can come 5 cycles before the last record of the event two
before it. The settings unit now also waits for queued events of the copy,
holds the shadow aside in a snapshot of the copy at the boundary, and keeps
the new event's reads back until the copy is made. ``copy_wait`` passes at
both lane counts since then.

For release 2.0 a copy and its snapshot load one enabled cycle after the
decision to load them, and the settings unit gives the lanes the copy of each
lane rank (design plan, Speed grades). The records stay where they were, so
the released cases judge the change unaltered, ``config``, ``copy_wait`` and
``settings_corner`` among them, at eight and four lanes. The settings unit
asserts in every run that no lane rank reading a copy holds a beat in the
cycle that loads the copy. We ran a copy of the RTL whose copies do not wait
for tracks in flight: the assertion failed in the combined run ("lane rank 0
reads settings copy 1 in the cycle that loads it"), and the released RTL
passes every run.

The first enabled cycle after reset is the third clock cycle after ``rst_n`` is
sampled high, and its transfer cycle the fourth. In ``reset_last`` each reset
puts its word into the three clock cycles before that transfer cycle. The first
of them is the last cycle in which the synchronized reset is asserted, and the
RTL of run 013 took the word presented there: track boundary 7 opened an event,
which was scored, so the case failed from record 32 on at both lane counts. The
generator checks that each word, taken in enabled cycle 0 instead, would change
the records, and that the threshold of 0 would clear 20 of the 24 matched bits
of event 20.

The RTL of run 013 also opened a cluster event in a buffer that was still read.
In ``held_buffer`` event 6 was then scored against the bins of the new event,
from record 17 on at eight lanes and 16 at four. In ``held_edge`` the full event
closes in cycle c and its track boundary follows in c + 4, so its buffer is held
up to ``c + 8 + 64 * BEATS``, and the closing cluster boundary comes again in
that cycle or the next. Whether it opened an event shows only in the mismatch flag of
the first record of the next event, because the second cluster event is
discarded. For the two boundaries that fall in the hold at four lanes but not at
eight, that record differs between the lane counts (events 24 and 26). No other
record of the case differs between the two expected files, apart from the
positions.

The first draft of the bank writer rules held a buffer one cycle longer,
up to ``q + BEATS + 2``, and up to the cycle after the pairing of an event
without tracks. Against it the RTL with held buffers failed ``held_edge`` at
both lane counts in 17 records, since the block frees the buffer in the cycle
after the last bank read of its event. That is the safe edge, so the rules now
give the block's cycles, ``q + BEATS + 1`` and ``max(c + 3, b + 2)``, and the case
passes.

Under the bank writer rules, the settings corner can be reached only when the
boundaries of events N - 2 and N - 1 find their buffer held, because the cluster
boundary of event N needs the buffer of event N - 2, which is free only after
its reads. In ``settings_corner`` both come 5 and 8 cycles after boundary N - 3
closes the one-track event N - 4, and their track events are discarded. Track
boundary N follows 17 cycles after boundary N - 3, which is before the record of
event N - 4 at both lane counts, and in the second group 31 cycles after it,
which is after that record. The generator checks that the settings of the other
event would change all 6 records of event N. The positions of those records are
not checked, because the specification leaves their leave times open. The RTL of
run 013 failed the case from record 16 on, in the record of event N - 4, since
boundary N - 2 took its buffer while it was read. The RTL with held buffers
passes it.

The copy of the settings that event N borrows is made once event N - 4 is
scored. Boundary N + 2 then finds no copy waiting, and the block gives event
N + 2 its own settings, even while records of event N - 2 are still to come.
The specification used to pass the borrowed settings on to event N + 2 in that
time, so the packets sent between boundaries N - 2 and N + 2 did not take
effect with event N + 2. We took the block's reading, because the requirements
have a packet take effect at the next event boundary, and the exception is
needed only while a copy waits and cannot also hold the settings of a later
event. The specification and the model now give event N the settings of event
N - 2 only while the copy for those is still waiting.

``settings_return`` reaches this corner in two groups. Event N - 4 has one
track and closes in cycle c, event N - 3 has four tracks and event N - 2
eight. Track boundary N - 2 comes in c + 7 and its cluster boundary in c + 14,
the first cycle in which the buffer of event N - 4 is free at both lane
counts. Boundaries N - 1, N and N + 1 come in c + 16, c + 17 and c + 30 and
find the buffer of event N - 3 held. Their track events are discarded against
the open cluster event N + 2 once the tracks of event N - 2 have left the
queue, while its records are in flight, and the flag goes to the first record
of event N + 2. Boundary N + 2 comes in c + 68 or c + 74, once event N - 3 can
no longer count among the four closed events, and 12 or 6 cycles before the
last record of event N - 2 at eight lanes. Packets between boundaries N and
N + 2 change the weights, windows and threshold, and packets right after
boundary N + 2 change them again. The generator checks that the former reading
would change all 6 records of each event N + 2 and no other record, and that
the packets after the boundary would change them too. With the expected
records of the former reading the case fails on the RTL at both lane counts,
in those 12 records from record 29 on. With the current ones it passes at both
lane counts, with every record position checked.

In ``pair_wait`` the full event N - 1 is complete on the cluster stream in t,
but its track event closes only in t + 4, so the event still waits for its
pairing when the second cluster boundary completes the short event N. Event N
takes its place, event N - 1 is discarded on both streams and none of its 64
records appears, and the first record of event N carries the mismatch flag. In
the first group nothing has been paired since reset, so that record stays
unflagged. One group of the ``boundary_pair`` kind moves the full events to the
other buffer, so every gap is taken in both with the flag. The second boundary finds the buffer of the waiting
event held and opens nothing, as in ``boundary_pair``, where the track boundary
comes before t and the full event pairs as it completes. A model that queued
every complete cluster event would score the seven waiting full events, and
with its expected records the case fails on the RTL at both lane counts, with
their 448 records missing. The generator checks this difference, and the case
passes with the rule of the specification.

In ``partner_restart`` each group closes a 16-track event N - 1 with boundaries
N from enabled cycle t on. In the first three groups cluster boundary N comes in
t and again in t + 1, t + 4 or t + 8, in the same cycle as track boundary N.
The repeated boundary restarts the wait, and the track boundary of its own cycle
is its partner, so nothing is lost. The model used to pair that track boundary
with the waiting cluster boundary of t and let the restarted wait run out, so it
closed track event N as lost 9 cycles after the restart. A probe of the pattern
with single-track events failed on the RTL at both lane counts in the record of
event 3. At eight lanes the model expected it at position 153 with the mismatch
flag, and the block gave it unflagged at 220. The block follows the
specification, where two boundaries in one cycle are partners, and the model
now pairs them first. With the former reading the case fails on the RTL at both
lane counts from record 16 on (191 records expected, 175 of them mismatched and
12 extra). The generator checks that the former reading changes the records of
those three groups and of no other.

The other groups take the neighbouring patterns, on which both readings agree.
A track boundary one cycle after the restart is its partner, and the short
cluster event N replaces the waiting event N - 1 as in ``pair_wait``. One cycle
before the restart it is the partner of the first boundary, so the restarted
wait runs out and track event N is closed as lost 9 cycles after the restart.
In t + 9 the first wait has run out already and closes track event N - 1, whose
records are flagged. Three groups swap the streams, and two send both boundaries
twice. The groups come 200 cycles apart rather than a frame, because a restart
completes cluster event N long before its track event closes, and a frame apart
its records would end beyond the 540-cycle window that the event figure is held
to. The second track events are discarded against the open cluster event as
soon as the fetch is idle, so the events after them pair on time. The model
leaves the positions of 7 of the 203 records open at both lane counts, after
the replaced events, and the bench checks their contents only.

In ``queue_full`` each group closes a base event B with track boundaries B + 1
to B + 4, one to three cycles apart. Events B to B + 3 then wait as closed
events and B + 4 is open, so the next one or two track boundaries find four
waiting and open nothing, and their tracks join event B + 4. In three groups the
cluster stream sends no boundary until cluster boundary B + 4 comes in the cycle
of the last track boundary. Event B still waits for its pairing then, and the
refused track boundary is the partner of that cluster boundary, so nothing is
lost. Cluster event B + 4 is then the open event, and once event B is scored,
events B + 1 to B + 3 are discarded against it one after another. In the other
two groups, cluster boundary B + 2 closes the short cluster event B + 1 and
finds the buffer of the 32-track event B held, which leaves the cluster stream
with no open event. A lone cluster boundary, refused as well, then has no
partner, and the track stream's lost close 9 cycles later finds four waiting.
Event B + 4 stays open and unflagged, but the tracks from that cycle up to the
next track boundary are ignored. That boundary opens nothing either, and the
tracks after it join event B + 4 again. Event B + 4 pairs with its own cluster
event a frame later and its first record is flagged.

Two groups show the early discard in the records. In the first a packet comes
just before the boundary that opens nothing. Event B + 4 keeps the settings of
the event two before, as it must, and the recovery event 306 opens long after
events B + 1 to B + 3 were discarded, so it takes the packet. In the third
group track boundary B + 6 closes event B + 4 200 cycles after the burst and
B + 7 follows 3 cycles later. Only event B + 4 waits then, so B + 7 opens an
event, which takes the last two tracks and is discarded against cluster event
B + 8. After the probes of the first epoch, two short epochs follow a reset. In
each, a one-track event and two short events wait behind an 11-track event,
cluster boundary 3 finds a held buffer, and a lone cluster boundary makes the
track stream's lost close the fourth closed event, with no open event left.
Track boundary 8 comes 5 cycles after that close or in its cycle, and opens
event 8 all the same.

The generator checks each of these outcomes, and that three other readings
would give other records: a block that opens an event at every track boundary
(events B + 4 would keep only the tracks before the first refused boundary), a
block that compares track events with complete cluster events only (event 306
would take the settings from before the packet and event B + 6 would keep
three records) and a block whose boundary opens nothing with four waiting and
no open event (track 980 of the short epochs would give no record). Events
B + 4 open before event B is scored, so they take the settings of the event two
before and their leave times are open. The bench checks 60 of the 219 records
for contents only.

We count an event as waiting up to the cycle in which its last track leaves the
queue, and an event discarded against the open cluster event up to the cycle in
which the fetch releases it. The model warns when a boundary falls near either
edge, and the case keeps clear of them. Single-track probes swept over the
first edge found the RTL on the model's side at both lane counts: a boundary in
the last track's leave cycle opens nothing, and one in the next cycle opens an
event. The second edge was not swept.

The fetch compares one pair of events at a time and only while idle, as the
specification's event rules give. It sees a boundary on the cluster stream 3
cycles after it and a new track event 2 cycles after its boundary, as for
complete events. It is idle 2 cycles after the last track of a scored event has
left the queue. A discard step takes every held track of the event, from the
ring and the skid alike, so a closed event holds the fetch for 2 cycles, or 1
without tracks, and an open event until the fetch sees it closed and empty. In
``lost`` track event 11 is discarded 3 cycles after cluster boundary 12, and in
a model test a closed event and the open event after it are discarded 2 and 4
cycles after the last track of the event before them has left. The flag of
such a discard goes to the next track that leaves the queue. The model counts a
discarded track as held up to the step after the discard, and a track that
comes while its event is open and discarded up to the step after it came. It
warns when the queue comes near full while a discard is still to come or meets
its own close, and the locked cases keep clear of that.

``queue_128`` sends 128 tracks of event 40, one a cycle, and clusters in 10
bins, then event 41 with 20 tracks after a packet that changes its settings.
Every record position is checked: event 40's 128 records come from enabled
cycle 632 to 1140 at eight lanes and 636 to 1652 at four, and event 41's from
1732 and 1736, with no drop and no flag.

``settings_wrap`` sets every weight to 0, both windows to 1023 and all 32
penalty entries to one value before each track boundary, so that each score
shows the settings it was computed with. Events 1 and 2 move the closed-event
descriptors on, so that event 5 waits in descriptor 0 while the head is
descriptor 3. Boundaries 3 and 4 come on both streams, track boundaries 5, 6
and 7 come alone (the cluster stream closes event 4 as lost), and boundary 7
follows the last record of event 3 while event 5 still waits for its cluster
event. Events 5, 6 and 7 then score 2000, 3000 and 4000. At four lanes event
3 ends later, so the case repeats the pattern after a reset with boundary 7
after that record, and in the first part at four lanes event 7 takes the
settings of event 5 under the exception of the Configuration timing rules.
The case has 186 records, all found. The model leaves the positions of those
5 borrowing records open and checks the rest.

``discard_drain`` has two parts, each after a reset. In the first, track event
100 sends 103 tracks with no cluster partner and is discarded while open
against cluster event 101, three cycles after that boundary. Event 101 has
three tracks and completes 13 cycles later, and a lone cluster boundary 103
comes 6 cycles after that and finds event 101's buffer held, so it opens
nothing. The first track of event 101 leaves the queue in enabled cycle 1238,
its three records come from 1256 to 1264 at eight lanes, and three later
events follow. In the second, cluster event 199 and track event 200 with 100
tracks are discarded, event 201 pairs without tracks, and cluster boundary 203
takes the buffer that event 201 held. Its track event is closed as lost and
gives one record with the mismatch flag. Every record position of the case is
checked.

The output monitor fails a record that is shown in two transfer cycles, and a
record that is missing from the transfer cycle of its own enabled cycle.
The event figure counts every event of a run. Under the stream contract the
longest event takes 281 enabled cycles at eight lanes and 537 at four, in
``skew`` and ``burst``, and the latency stays at 18 and 22. Runs that break the
contract on purpose take longer: the 124-track event of ``overflow`` takes 514
at eight lanes and 1010 at four, and the last run takes 286 and 574, the latter
in ``held_buffer``, where event 10 waits for the full event 9. The four-lane figures are
outside the 540-cycle window, as expected for traffic that the contract
excludes. ``make signoff`` runs the four-lane build and fails when one of its
runs fails, but no bar applies to its figures.

Mutants and coverage
--------------------

In the whole sign-off run 014 the mutant check caught 27 of 30 drawn mutants
(90%, against a bar of 85%) and 19 of 20 in control logic (95%, against 70%),
proved one more equivalent and set one aside. Release 2.0's RTL, which
release 2.1 keeps, gives the same scores and the same four survivors (runs
020 and 023 at 943 ps). At 833 ps in run 023 the command proved the copy
wait's issue term equivalent within its minute, so three survived there. In
run 032, on a faster build machine, it did so at both grades of both
products, so release 2.1's product kept three survivors (two of 30 and one of
20 in control logic) and the derivative, which has no 64x64 write gate, two.
Release 2.4's repaired RTL gives the same survivors in run 034 at both
grades: tklink caught 28 of 30 (93%) and 19 of 20 in control logic (95%),
with two more proved equivalent and one set aside, and the derivative 29 of
30 (97%) and 19 of 20, with three proved equivalent and two set aside.
In a sign-off of the same RTL
on an older layout one more control mutant survived, the bank writer's
boundary refusal without the term for an event whose close is still on its
way to the fetch unit. ``boundary_pair`` was written for it, and a copy of the
RTL without that term fails it. Four mutants survive, and we found no test
for them, for these reasons:

================================================  ===============================================
survivor                                          reason
================================================  ===============================================
``tkl_select`` beat flags without reset           the flag clock also runs in reset, so any reset
                                                  of three or more edges flushes the flags, and the
                                                  next first beat reloads the running best
``tkl_rf_64x64`` write gate without ``adv``       in a stalled cycle the skid's head is written
                                                  again to the same free entry, which changes nothing
``tkl_config`` copy wait without the issue term   since the settings unit also waits for the
                                                  queued events of a copy, a read of the copy in
                                                  the boundary's cycle always comes from such an
                                                  event, so the term no longer changes anything
``tkl_bank_writer`` bin count bit 3 held at 1     equivalent: the count of a bin then runs from 9
                                                  to 15 and wraps to 8 after the eighth cluster,
                                                  and every use of it (the pair bit, the word
                                                  address, the test for 8) sees the same values
================================================  ===============================================

Before the settings unit changed, the copy-wait survivor was a weakness of
the test set: apart from ``copy_wait`` no run makes a settings copy wait, at
either lane count, and against the RTL of run 012 with this mutant
``copy_wait`` failed one record more. Against the current RTL the mutant
passes every run, for the reason in the table, while a copy of the RTL
without the wait fails ``copy_wait``. The term stays redundant with the
loads a cycle later, since a track of the copy issued in the decision's cycle
belongs to an event that is still queued. In run 014 all runs together cover
every line and branch of the RTL (580 lines, 229 branches), and in run 020
every one of release 2.0's (602 lines, 239 branches), against bars of 90%.
Release 2.4's checks rest from a scan shift until a reset through flags that
the locked bench, which holds ``scan_en`` at 0, never sets. In run 034 the
runs cover 615 of 619 lines and 243 of 245 branches of tklink's RTL (99.4%
and 99.2%): the four lines and two branches missed are the set lines of the
flags in ``tkl_config`` and ``tkl_link_out``. In the derivative they cover
608 of 614 lines and 246 of 249 branches (99.0% and 98.8%), missing its
queue's flag as well. ``make shift-checks`` raises ``scan_en`` and so sets the
flags, and a copy without the flag fails it (Checks through a scan shift).

Equivalence of the netlists
---------------------------

The routed netlist is proved equal to the RTL through the synthesized netlist
(``build/flow/synth/tklink.v``, and ``build/q128/flow/synth/tklink.v`` for the
derivative). The equivalence checker proves that file equal to the RTL, and
the sign-off command's ``equiv`` proves the final netlist equal to the same
file and fails on any point it cannot decide. Both proofs are complete, so
together they cover the routed block. ``make signoff`` runs the first for
both products (``make synth-equiv``).

=====================  =========================  ====================  ==========================================
proof                  netlist against            run by                result in run 034
=====================  =========================  ====================  ==========================================
``make synth-equiv``   synthesized netlist, RTL   equivalence checker   equivalent, complete: 1,868 compare points
                                                                        (derivative 1,678), 11,960 registers
                                                                        (7,918)
sign-off ``equiv``     final netlist,             sign-off command      6 of 6 items, no undecided point
                       synthesized netlist
sign-off ``rtl``       final netlist, RTL         sign-off command      7 of 7 items, but 630 of 36,736 points
                                                                        (633 of 24,804) rest on random runs
``make equiv`` (CI)    placed netlist, RTL        equivalence checker   equivalent, complete
=====================  =========================  ====================  ==========================================

The synthesized-netlist proof holds ``scan_en`` at 0, as the sign-off command
does in functional mode, and compares every port, ``scan_out`` included,
since the chains are stitched only in the layout. It starts from four cycles
of reset. Registers are matched freely rather than one to one, and the nine
SRAM macros are compared at their pins. Its guides are the inner stages of a
second synthesis run, which must give the flow's netlist byte for byte, or the
target fails. The checker's verdict names the control rule (no pulse on a
clock or clear that the RTL lacks) as a best-effort guard and gives no
clock-crossing sign-off, which the block, with one clock, does not need. The
placed proof in CI takes the chains' ``scan_out`` off both sides and runs with
the control rule off, because each scan flip-flop's SI reads a register of
the reset synchronizer.

``make synth-equiv-fault`` proves a copy of the synthesized netlist in which
the inverter that drives ``lnk_data[4]`` is swapped for a buffer, so one link
record bit comes out inverted. It runs in a folder of its own and counts as
caught only when the checker ends with exit 1 (not equivalent). An answer of
2 (undecided) or 3 (refused) counts as missed. The first form of this fault
swapped the derivative's ``INVx1`` for a ``BUFx1``, a cell that the library
lacks, and the checker refused it (exit 3), which the target reported as
missed (run 031).

The sign-off command's ``rtl`` check proves the final netlist against the RTL
directly and leaves these points to 64 random runs of 20,000 cycles, which
found no difference:

====================================================  ===============  ==========
registers                                             tklink           derivative
====================================================  ===============  ==========
lanes' weighted residual terms (``phi_term``,         157, 156,        157, 155,
``eta_term``, ``shape0_term``, ``shape1_term``)       80, 79           80, 80
lanes' square bits (``eta_square_bits``,              43, 42           42, 46
``phi_square_bits``)
lanes' ``cluster_log``                                32               32
lanes' ``position_shape``                             34               33
fetch unit's ``log_q``                                4                4
bank writer (``overflow``, ``bin_live``, bin flags,   2                4
``pending``)
write-data input of the queue macro                   1                0
all                                                   630 of 36,736    633 of 24,804
====================================================  ===============  ==========

The lists come from the check's ``points.txt`` at 833 ps in run 034.

Four-state reset simulation
---------------------------

``make xsim`` runs the RTL and the synthesized netlist from an unknown state
in the four-state simulator, with ``adv_en`` held low through reset in one run
and toggling in the other. ``lnk_valid`` and ``lnk_data`` must be known from
the third clock edge after ``rst_n`` falls. A copy of the RTL without the
reset term in the link output's clock-gate enable fails it.

Checks through a scan shift
---------------------------

The RTL's checks (the settings and threshold copies, and the derivative's
ring) rest from the first edge with ``scan_en`` high until a reset has acted,
since a shift leaves no functional state. The locked bench holds ``scan_en``
at 0, so ``make shift-checks`` runs an own harness
(``checks/trace/shift_tb.sv``) on each product's RTL at eight and four lanes,
12 seeds each. It plays the ``workload`` case, raises ``scan_en`` for 100 to
600 cycles after a random record with random ``scan_in``, ``adv_en`` and
stream words, runs up to 128 cycles with ``scan_en`` low in half the rounds,
and holds ``rst_n`` low over 1 to 6 edges, ten times over. It then plays the
``transfer`` case from its start and judges its records and positions as the
bench does. A run passes only when no check of the RTL fired.

``make shift-checks-fault`` must see three copies fail: the RTL with the
shift qualification taken off its checks, the RTL with only the flag taken
off, and the ``transfer`` case with one expected bit inverted. Only the
settings-copy check fires in these runs. The threshold check and the
derivative's ring checks stayed quiet without their qualification over 20
seeds and six other traffic cases, because the RTL has no chains, so a shift
runs the functional logic and does not scramble the state. A harness that
plants random state would be needed to reach them. The harness does not show
that the flag clears at the reset, since a flag that never cleared would
only keep the checks off.

Trial change of the metal-only stage
------------------------------------

The trial fits release 2.3's layouts and runs at its hand-off commit
7c415b3. Its files stay in ``eco/trial`` and ``signoff/``, and ``make`` no
longer includes ``eco/trial.mk``. The text below describes it at that
commit.

The trial change (``eco/trial``) clears a record's matched bit when the
record carries the event mismatch flag. Since release 2.0 it does so at the
port register rather than ahead of the record register, where 2.0 has too
little slack for two spares (``eco/trial/README.rst``), and the records are
the same. It is verified like a design of its own. ``make trial-cases`` applies the patch to copies of the model and the
generator and writes every case again, with the trial case added. The rule
changes 238 records of 12 of the 24 released cases at eight lanes, each only
in bit 4 and each with bit 1 set, and no stimulus. The trial case has five
events of 24 tracks, a lost cluster boundary and a discarded track event, so
that 25 of its 96 records carry the mismatch flag and 17 of these are found
within the threshold. ``make trial-reach`` runs that case on the released RTL
and passes only when the bench fails on exactly those 17 records, and only in
the matched bit. CI runs it at every landing. ``make trial-bench`` runs all
twelve runs on the patched RTL with the trial's cases, and the trial's
sign-off configuration runs them on the patched layout's netlist too. From
release 2.3 the patch also puts a spare flip-flop on the clock leaf of the
port register; its data input is the new matched term and its output drives
nothing, so the records are those of the patched RTL.

The derivative takes the same three patches, since its output unit is 2.1's
and synthesis gives the port registers the same names. ``make trial
PRODUCT=q128`` copies the derivative's own RTL list, with its queue and
128x64 wrapper, and builds under ``build/q128/trial``. Its sign-off
configuration (``signoff/trial-q128.toml``, ``tklink-q128-trial``) holds the
derivative's locked limits at 833 ps and its queue macro's model, and its
``[frozen]`` table and moved-flop fault refer to the derivative's released
routed DEF. ``make trial-reach PRODUCT=q128`` gives the same 17 records on the
derivative's RTL.

Under the rule the generator's own aim check of ``copy_wait`` fails. The
first event of each of its groups is closed by a lost boundary, so every
record of that event is flagged, and the check that one event's threshold
alone flips the first record's matched bit can no longer hold. The case's
records are still written and judged. ``eco/trial/case_misses.txt`` lists
this one problem, and any other problem of the generator fails the target.

Derivative with a 128-word queue
--------------------------------

The derivative must give tklink's link records in the same enabled cycles,
so the RTL in ``rtl/`` is its reference. The locked bench runs on the
derivative's RTL at eight and four lanes (``make bench PRODUCT=q128``,
``make bench-lanes4 PRODUCT=q128``) and gives tklink's figures in every run:
latency 18 cycles at eight lanes and 22 at four, and the same event lengths.
The sign-off command runs the bench, coverage and mutants on it as on tklink.

Of the locked cases only ``discard_drain`` discards an event while part of it
still waits in tklink's skid, and the model keeps clear of a queue near full
around a discard. Two own checks cover that regime more widely, and neither
needs the model:

* ``make trace-compare`` runs an own harness (``checks/trace/trace_tb.sv``)
  that drives a case exactly as the locked bench does and writes each link
  record with its enabled cycle, and the queue's fill counters at the end. It
  compares the derivative's traces with tklink's, which ``make traces``
  generates from ``rtl/`` and which are committed in ``tests/traces``,
  for all twelve bench runs and six own cases, at eight and four lanes. When
  the traces are generated, the locked runs' records must equal the cases'
  expected records, so the harness counts enabled cycles as the bench does.
  ``make trace-compare-fault`` shows it failing on a trace whose cycles are
  shifted by one.
* ``tests/unit/queue_compare_check.py`` drives tklink's queue and the
  derivative's side by side with the same random stimulus, within the rules
  by which the fetch issues, discards and releases, and compares every output
  in every cycle, for 150,000 enabled steps at each of six seeds.

================================  =============================================================
own case                          what it reaches on tklink (eight lanes)
================================  =============================================================
``discard_big``                   an event of 124 tracks whose cluster event is lost, discarded
                                  while 128 are held and the skid is full
``discard_pair``                  events of 70 and 58 tracks discarded back to back at 128 held
``discard_open``                  an open event of 118 tracks discarded
``discard_open_small``            an open event of a few tracks discarded
``discard_open_step``             the last track one cycle before the lost close
``discard_open_flag``             the same, with the next events one or two cycles apart
================================  =============================================================

A run with stalls (one in eight, seed 3) repeats all six. The target fails
when a case misses its regime by the counters of tklink's trace. The last two
cases sit where a discard released one cycle earlier or later changes a
record: with cluster boundary 5 one cycle later, ``discard_open_flag`` gives
other record contents, and one cycle earlier other positions.

In run 025 the mutant check caught 28 of 30 drawn mutants of the
derivative's RTL (93%) and 19 of 20 in control logic (95%) in both grades,
proved two more equivalent and set two aside. Three survive, the select's
beat flags without reset, the copy wait's issue term and the bank writer's
count bit, for the reasons in the table below. All runs cover every line and
branch of the derivative's RTL (596 lines, 238 branches). Run 034's figures
on release 2.4's RTL are under Mutants and coverage.

The derivative's RTL also asserts that the words between its ring pointers
are the tracks held, which covers the wrap at 128, that nothing is written at
128 held and that a track is dropped exactly then, and that neither shadow
count passes 64. Each assertion fired on a copy of the RTL broken for it.
