TKLink interface
================

TKLink sees three streams. Tracks and configuration packets arrive on the
track stream, clusters on the cluster stream, and one link record leaves on
the link stream for every track that is scored. Neither input stream can be
stalled by the block. Every register of the block, the stream port registers
aside, advances only on cycles that the chip's frame sequencer enables with
``adv_en``. This page gives every port, word format, timing rule and outcome
that a testbench needs.

Ports
-----

========================  =====  ======  ====================================================
port                      dir    width   use
========================  =====  ======  ====================================================
``core_clk``              in     1       the only clock, rising edge
``rst_n``                 in     1       reset, active low, asynchronous at the port
``adv_en``                in     1       advance enable from the frame sequencer
``trk_valid``             in     1       track stream word valid
``trk_data``              in     64      track stream word
``clu_valid``             in     1       cluster stream word valid
``clu_data``              in     64      cluster stream word
``lnk_valid``             out    1       link record valid
``lnk_data``              out    96      link record
``scan_en``               in     1       scan shift enable, 0 in functional mode
``scan_in``               in     8       scan chain inputs
``scan_out``              out    8       scan chain outputs (driven by the stitched chains)
========================  =====  ======  ====================================================

The size parameter ``LANES`` is 8 in the delivered block. A build with 4 lanes
is legal and behaves the same at the ports, except for the timing figures that
name ``LANES`` below. ``BEATS`` is 32 / ``LANES``, the number of enabled cycles
that one track occupies in the scoring lanes.

Enabled cycles
--------------

We number clock cycles by the rising edge that ends them. A cycle in which
``adv_en`` is high is an *enabled cycle*, and enabled cycles are counted 0, 1,
2 and so on from the end of reset. Every position on this page is an
enabled-cycle index.

Every block that the frame sequencer drives registers ``adv_en`` at its port,
this one included, so an enabled cycle qualifies the clock cycle after it. We
call that cycle its *transfer cycle*. Words move at the ports in transfer
cycles only, in both directions, so a receiver built like this block takes
every record exactly once.

* The word on an input stream in the transfer cycle of enabled cycle *n* is
  accepted when its ``valid`` is high, and it is the word of enabled cycle
  *n*. Words in any other cycle are ignored, whatever their ``valid``.
* The link outputs are registers, loaded at the end of every transfer cycle.
  The record of enabled cycle *n* is loaded at the end of the transfer cycle
  of *n*. It is shown from the next clock cycle until the end of the next
  transfer cycle, in which a receiver built like this block takes it, exactly
  once.
* ``lnk_valid`` is therefore high in exactly one transfer cycle for each
  record, although it can stay high over several clock cycles when the
  sequencer stalls. ``lnk_data`` holds the last record until the next one,
  and is 0 after reset.

For example, let ``adv_en`` be high in cycles 9, 10, 12 and 13 and low in
cycle 11. Cycles 10, 11, 13 and 14 are transfer cycles. Words presented in
cycle 12 are ignored. The link outputs change only after cycles 10, 11, 13
and 14, so they show the same in cycles 12 and 13. A record loaded at the end
of cycle 11 is taken by the receiver in cycle 13. A transfer cycle can be an
enabled cycle too, as cycle 10 is here.

Stall transparency follows from these rules. The same words in the same
enabled cycles give the same records in the same enabled cycles, however many
cycles with ``adv_en`` low are inserted between them.

Word formats
------------

Bits 63 and 62 of every stream word are the header.

=======  ==========================  ===============================
header   track stream                cluster stream
=======  ==========================  ===============================
``00``   track                       cluster
``01``   boundary                    boundary
``10``   configuration packet        ignored
``11``   ignored                     ignored
=======  ==========================  ===============================

Tracks and clusters share one field layout.

=========  =====  ==============================================================
bits       width  field
=========  =====  ==============================================================
63:62      2      header ``00``
61:52      10     ``eta``, unsigned position at the shower-maximum layer
51:42      10     ``phi``, unsigned angle, taken modulo 1024
41:26      16     ``energy``, unsigned
25:20      6      ``shape0`` (cluster: measured, track: expected)
19:14      6      ``shape1`` (cluster: measured, track: expected)
13:0       14     ``id``, copied into the link record (tracks only)
=========  =====  ==============================================================

A boundary word has header ``01`` and the event number in bits 11:0. Bits
61:12 are ignored. A boundary word *opens* the event whose number it carries
and *closes* the event that was open on its stream.

A configuration packet is one word: header ``10``, register address in bits
61:56, data in bits 15:0. Bits 55:16 are ignored.

Coarse bins
-----------

The coarse bin of a position is ``eta_bin = eta[9:6]`` and
``phi_bin = phi[9:6]``, so there are 16 by 16 bins. A cluster is stored in the
bin of its own position.

Configuration registers
-----------------------

=========  ============  =========  ========  =========================================
address    name          bits       reset     use
=========  ============  =========  ========  =========================================
0x00       ``w_eta``     7:0        16        weight of the squared eta residual
0x00       ``w_phi``     15:8       16        weight of the squared phi residual
0x01       ``w_shape0``  7:0        4         weight of the shape0 residual
0x01       ``w_shape1``  15:8       4         weight of the shape1 residual
0x02       ``win_eta``   9:0        1023      eta search window
0x03       ``win_phi``   9:0        1023      phi search window
0x04       ``thresh``    15:0       0xFFFF    match threshold
0x20-0x3F  ``penalty``   15:0       0         energy penalty table, entry = address - 0x20
=========  ============  =========  ========  =========================================

Writes to other addresses are ignored. Unused data bits of a register are
ignored.

Packets write a shadow copy. Each track boundary word copies the shadow into
the settings of the event that it opens, and the event keeps them until it is
scored. A packet therefore takes effect from the next event on, and no event
is ever scored with a mix of old and new settings. Reset sets the shadow and
every settings copy to the reset values. Packets are accepted from enabled
cycle 0 after reset, also before the first track boundary, so a configuration
sent ahead of the first event is used by it.

Scoring
-------

Each track is compared with the 32 cluster slots of a 2x2 window of coarse
bins. With ``eb = eta[9:6]`` and ``pb = phi[9:6]`` of the track, the window
holds the bins ``eta_bin`` in {``eb``, ``eb2``} and ``phi_bin`` in {``pb``,
``pb2``}, where ``eb2 = eb + 1`` if ``eta[5]`` is 1, else ``eb - 1``, and
``pb2 = (pb + 1) mod 16`` if ``phi[5]`` is 1, else ``(pb - 1) mod 16``. The
phi bins wrap. An ``eb2`` of -1 or 16 is outside the detector, and its bins
give no candidates.

The 32 slots are numbered ``slot = 8 * word + 2 * bank + record``, where
``bank = 2 * phi_bin[0] + eta_bin[0]`` of the bin, and a bin's cluster *k*
(in arrival order, 0 to 7) sits at ``word = k / 2`` and ``record = k mod 2``.

A slot is a *candidate* when its bin is inside the detector, it holds a
cluster of this event (see the bank writer rules below), and the cluster lies
inside the search windows. For a candidate, with ``t`` the track and ``c`` the
cluster, all arithmetic exact and every division a floor:

==================  ===========================================================================
quantity            definition
==================  ===========================================================================
``deta``            ``c.eta - t.eta``, from -1023 to 1023
``dphi``            ``((c.phi - t.phi + 512) mod 1024) - 512``, from -512 to 511
window              ``|deta| <= win_eta`` and ``|dphi| <= win_phi``
``ae``, ``ap``      ``min(|deta|, 255)``, ``min(|dphi|, 255)``
``pos``             ``(w_eta * ae * ae + w_phi * ap * ap) / 256``
``shape``           ``w_shape0 * |c.shape0 - t.shape0| + w_shape1 * |c.shape1 - t.shape1|``
``dlog``            ``log2q(c.energy) - log2q(t.energy)``, from -1023 to 1023
``index``           ``min(max(dlog / 32 + 16, 0), 31)``
``score``           ``min(pos + shape + penalty[index], 65535)``
==================  ===========================================================================

``log2q(x)`` is the base-2 logarithm of a 16-bit unsigned value in fixed
point, 4 integer and 6 fraction bits, formed by a leading-zero count and a
16-segment table with linear interpolation, truncating at every step:

#. ``log2q(0) = 0``.
#. ``p`` is the position of the leading one of ``x`` (0 to 15).
#. ``m = (x << (15 - p)) mod 32768`` is the 15-bit mantissa below the
   leading one. ``s = m / 2048`` is the segment (0 to 15) and
   ``t = m mod 2048`` the position inside it.
#. ``base[k] = floor(1024 * log2(1 + k / 16))`` for k from 0 to 16, so
   ``base[0] = 0`` and ``base[16] = 1024``.
#. ``f = base[s] + ((base[s + 1] - base[s]) * t) / 2048``, from 0 to 1023.
#. ``log2q(x) = 64 * p + f / 16``.

The best candidate has the lowest score. Of equal scores the lower slot wins.
A track is *found* when it has at least one candidate, and *matched* when it
is found and the best score is at most ``thresh``.

Link record
-----------

One record leaves for every track that is scored.

=======  =====  ================================================================
bits     width  field
=======  =====  ================================================================
95:82    14     track ``id``
81:72    10     track ``eta``
71:62    10     track ``phi``
61:46    16     track ``energy``
45:30    16     best score, 0xFFFF when not found
29:25    5      best slot, 0 when not found
24:21    4      ``eb - 1 + eta[5]`` modulo 16, the lower eta bin of the window
20:17    4      ``pb - 1 + phi[5]`` modulo 16, the lower phi bin of the window
16:5     12     event number
4        1      matched
3        1      found
2        1      track overflow, sticky (see the queue rules)
1        1      event mismatch (see the event rules)
0        1      cluster overflow in this event (see the bank writer rules)
=======  =====  ================================================================

Events
------

Each stream is divided into events by its boundary words. The tracks and
configuration packets between the track boundaries numbered N and the next one
belong to track event N, and the clusters between the cluster boundaries
likewise to cluster event N.

The upstream keeps to this contract:

* An event carries at most 64 tracks and at most 8 clusters in any bin.
* Consecutive boundaries on one stream are at least 540 enabled cycles
  apart, and the two boundaries that open one event arrive within 8 enabled
  cycles of each other, in either order.
* The clusters of one bin arrive together, one bin after another in any
  order of bins.

Tracks may come in any enabled cycle, so an event may send all its tracks in
a burst right after its boundary. Cluster event N is stored while it arrives.
An event is *complete* on a stream when the boundary that closes it has been
accepted there. Scoring of event N starts when it is complete on both streams,
and its tracks are scored in arrival order.

The event numbers of the two streams are compared one comparison at a time,
and only in an enabled cycle in which no event is being scored or discarded. A
comparison takes the oldest track event not yet scored and the oldest complete
cluster event, or the cluster stream's open event when no complete one waits.
Number A is *behind* B when ``(B - A) mod 4096`` lies from 1 to 2047. When the
two numbers are equal and both events are complete, they are scored together.
When one of them is behind the other, its whole event is discarded (a track
event with no records, a cluster event with no scoring). A track event behind
the open cluster event is discarded in the same way, since its partner can no
longer come, but an open cluster event is never discarded. Of two numbers
exactly 2048 apart, a complete cluster event counts as behind, and against the
open cluster event neither is behind.

After a scored event whose last track left the queue in enabled cycle *q*,
the next comparison is made in *q* + 2. A cluster event's discard takes
effect at once, and the next comparison can follow in the next enabled
cycle. A track event that gives no records is *done* one enabled cycle
before the next comparison can be made. A scored event without tracks is done
1 enabled cycle after its pairing. A track event discarded by the comparison
in *d* is done in *d* + 2, or in *d* + 1 when none of its tracks is held, and
never before *b* + 2, where *b* is the position of the boundary word or lost
boundary that closes it. The queue rules below say when the tracks of a
discarded event leave the queue.

A discard or replacement sets the mismatch flag in the record of the first
track that leaves the queue after it. Records of tracks already read stay
unflagged, and several discards before that track flag it once. Discards
before the first pairing after reset set no flag, so after reset both streams
start at the first event number that both have delivered.

The block keeps one complete cluster event waiting for its pairing. A cluster
event that becomes complete while another still waits takes its place, and the
waiting one is discarded. When the track event that matches the waiting one
closes in the enabled cycle in which the newer cluster event completes, by a
boundary word or a lost boundary alike, the waiting event is paired first if
no event is being scored. A track event that opens up to 2 enabled cycles
before a replacement may be compared with either cluster event. With the
contract kept an event waits for its pairing no longer than the scoring of the
event before it, so a replacement needs boundaries closer than the contract
allows.

The two boundaries that open one event are *partners*. When a boundary is
accepted on one stream in enabled cycle *t* and the other stream accepts no
boundary from *t* - 8 to *t* + 8 that is not already a partner, the other
stream's boundary counts as *lost*. That stream then closes its open event in
enabled cycle *t* + 9, as if the boundary had come there, and ignores its
tracks or clusters from *t* + 9 on until its next boundary word, which is
accepted as usual, also in *t* + 9. Configuration packets are still accepted.
Every record of an event that was closed this way, on either stream, carries
the mismatch flag. A stream without an open event closes nothing. Two
boundaries in the same cycle are partners of each other, also when one of them
restarts a wait. A second boundary on a stream that still waits for its
partner starts a new wait, and the first is then never lost. Partners are
found by the order in which boundaries arrive, and their event numbers are
compared only at the comparisons above.

For example, let track boundary 7 come in enabled cycle 1000 and cluster
boundary 7 be lost. Cluster event 6 is closed in cycle 1009, and clusters are
ignored until cluster boundary 8. Track event 6 is scored with the clusters
that came up to cycle 1008 and every record carries the mismatch flag. Track
event 7 is discarded at the comparison with cluster event 8, so the first
record of event 8 carries the flag too.

Timing
------

All positions are enabled cycles. For event N, let ``c`` be the position of the
cluster boundary that closes it and ``b`` that of the track boundary that
closes it, or the cycle in which a lost boundary closed it. The comparison
that pairs the event comes in enabled cycle ``a``, at the earliest in
``max(c + 3, b + 2)`` and after every comparison ahead of it (see the event
rules). Track *k* of the event (from 0) leaves the queue at

* ``q[0] = max(c + 4, b + 3, q_prev + BEATS, r + 1, a + 1)``,
* ``q[k] = q[k-1] + BEATS``,

where ``q_prev`` is the leave time of the last track of the event scored
before, and ``r`` is the position of the last record of the earlier events
that used the settings copy of event N before the copy took the settings that
event N is scored with. Events take the two settings copies in turn, and an
event whose copy is still used by an earlier event waits for that event's last
record. This term matters when the event between the two is discarded. The
term ``a + 1`` matters only after discards or an event without tracks. Every
track of the event is in the ring by the time it leaves. Its record is at the
output in enabled cycle ``q[k] + 14 + BEATS``, that is 18 cycles after it
leaves the queue at eight lanes and 22 at four. The latency limit of the
specification, 16 + ``BEATS``, counts from ``q[k]`` to the record.

With the contract kept, an event of 64 tracks ends its records at most
``8 + 3 + 63 * BEATS + 14 + BEATS`` enabled cycles after ``c``, when its track
boundary comes 8 cycles after the cluster boundary: 281 at eight lanes and
537 at four, both inside the 540-cycle window.

Queue rules
-----------

The queue holds up to 128 tracks: a 64-entry ring in the two-port register
file and a skid of 64 words ahead of it. A track counts as held from its
acceptance until it leaves the queue, and a track that leaves in enabled
cycle *q* no longer counts as held for a track that arrives in *q*. A track
that arrives while 128 tracks are held is dropped, and gives no record. The
track overflow flag is then set in every record of enabled cycle *d* + 2 or
later until reset, where *d* is the enabled cycle of the dropped track. With
the contract kept no track is dropped, because at most two events are held
at once, the one being scored and the next, however fast their tracks come.

A discard removes the held tracks of the event from the ring and the skid
alike. For a track event discarded by the comparison in *d*, the tracks
accepted up to *d* - 1 leave the queue in *d* + 1, so they no longer count as
held for a track that arrives in *d* + 1. An event that is still open takes
tracks after that too. They enter the queue and count as held, so at 128 held
they are dropped and set the flag, and each leaves the queue 2 enabled cycles
after its acceptance. The first track of the event behind leaves as the
timing rules give, through the term ``a + 1``.

Besides the open track event, the queue keeps at most four closed track
events. A closed event counts among the four up to the enabled cycle in which
its last track leaves the queue, and no longer in the next. A closed event
without tracks waits until it is paired or discarded, and counts in the
enabled cycle of that comparison but not in the next. A track boundary or a
lost boundary closes the open event only while fewer than four wait. Otherwise
the open event stays open and unflagged, a track boundary opens nothing, and
the tracks that follow join the open event (after a lost boundary they are
still ignored until the next boundary). A track boundary that finds no open
event opens one, however many wait. With the contract kept at most one closed
event waits.

Bank writer rules
-----------------

Clusters of event N are written into one of two buffers, taken in turn by
successive cluster events. In a bin, the first 8 clusters of the event are
stored in arrival order. A ninth or later cluster of a bin, and any cluster of
a bin whose clusters already arrived earlier in the event and were followed by
another bin, is dropped. A cluster of another bin ends the run of the bin
before it, also when that cluster is dropped. A drop sets the cluster
overflow flag in every record of event N.

A buffer is held from the cluster boundary that opens its event until the
event has been read for scoring, that is up to enabled cycle
``q + BEATS + 1``, where ``q`` is the leave time of the event's last track, or
until the event is discarded. An event without tracks holds its buffer up to
enabled cycle ``max(c + 3, b + 2)``, the earliest cycle of the comparison that
pairs it, with ``c`` and ``b`` as in the timing rules, when no earlier event
is still read then. A cluster boundary up to 3 enabled cycles after a discard or replacement that frees a buffer may find that
buffer held or free, and this includes the boundary whose own closing event
replaces the waiting one. With the contract kept, the buffer that the next
cluster event takes is always free by its boundary. A cluster boundary that
finds that buffer still held, which only boundaries closer than the contract
allows can do, closes the open event as usual but opens none. Clusters are
then ignored until the next cluster boundary, which takes the same buffer if
it is free by then. Since no cluster event of that boundary's number is ever
complete, its track event is discarded at a later comparison, which sets the
mismatch flag.

For example, at eight lanes let cluster boundary 7 close a full event 6 in
enabled cycle 1000 and track boundary 7 follow in cycle 1004, so that event 6
is read from its buffer until about cycle 1260. A second cluster boundary word
7 in cycle 1012 closes the 12-cycle cluster event 7 in the other buffer and
finds event 6's buffer held, so it opens nothing, and every record of event 6
is unchanged.

A slot of a bin holds a cluster of event N when the bin received clusters in
event N and the slot is below the number it received. The stored record
format (tag, closing record, touched bitmap) belongs to the implementation
and does not show at the ports, but a bin that was written in an earlier event
and is not written in event N gives no candidates, and a bin with fewer clusters
in event N than in an earlier one gives only the new ones.

Configuration timing
--------------------

A packet is written to the shadow at once, whatever the state of the track
stream: before the first boundary after reset, inside an event and while the
stream ignores tracks after a lost boundary. Two packets to one address leave
the later one's data. The copy into the settings of the next event happens at
the track boundary that opens it, so a packet and the boundary can never meet
on the same cycle with an undefined outcome: a packet always precedes or
follows the boundary in the stream.

This holds also when boundaries come faster than the contract allows. One
case far outside it is the exception. Let event K be the event whose own track
boundary gave event N-2 its settings. K is N-2 itself, unless event N-2 was
scored with the settings of event N-4 under this rule. When the track boundary
of event N comes before event K-2, or an earlier event of the same settings
copy (K-4, K-6 and so on), has been scored to its last record, event N is
scored with the settings of event N-2. Events of the other copy do not count,
even when their records are still to come. Otherwise event
N takes its own settings at its boundary, as usual. A boundary in the enabled
cycle of the last record of event K-2 counts as after it.

The rule counts track events in the order in which boundaries open them, so
N-2 is the track event opened two before N, whatever its number, and a
discarded event counts like a scored one. An event that gives
no records counts as scored to its last record in the enabled cycle in which
it is done (see the event rules). A track boundary that opens no event,
because four closed events wait, leaves the settings copies alone and does
not count.

For example, let the track boundary of event N come before the last record of
event N-4, so that event N is scored with the settings of event N-2. When the
track boundary of event N+2 comes after that record, event N+2 takes its own
settings, even while records of events N-2 and N are still to come, and the
packets sent up to its boundary take effect with it. Only a boundary N+2 that
also comes before the last record of event N-4 gives event N+2 the settings
of event N-2. The timing rules give the leave times in these cases too, since
an event that waits for its settings copy is held back by the term ``r``.

Where requests meet
-------------------

=========================================  ==================================================
requests                                   outcome
=========================================  ==================================================
bank write and bank read, one bank         never meet: event N is read from one buffer while
                                           event N+1 is written to the other, and a boundary
                                           that finds its buffer held opens no event
queue write and queue read, one entry      never meet: an entry is read at least 2 enabled
                                           cycles after its track was accepted, and written
                                           again only after it was read or discarded
a discard that reaches into the skid and   no track of the event behind moves into the
a move from the skid into the ring         ring in that cycle, and from the next one a cycle
                                           moves again while the ring has room
track and cluster words, one cycle         independent; both are accepted
configuration packet and its use           the packet's event is scored with the old
                                           settings, the next event with the new
boundary and track, one stream             cannot meet: one word per cycle
the two boundaries of one event            either order within 8 cycles gives the same records
lost boundary and a boundary, one stream,  the open event is closed as lost, and the boundary
one cycle                                  then opens its own event
=========================================  ==================================================

Reset
-----

``rst_n`` is synchronized to ``core_clk`` by two flip-flops and acts
synchronously on every register, whatever ``adv_en`` does. The reset acts
only if a rising edge of ``core_clk`` samples ``rst_n`` low, so ``core_clk``
must run while ``rst_n`` is low, and ``rst_n`` must stay low over at least two
rising edges of ``core_clk``. The reset takes
effect from the third rising edge after ``rst_n`` falls, and ends at the second
rising edge after ``rst_n`` is sampled high. While the block is in reset, no
word is accepted and ``lnk_valid`` is low. A word presented in the last cycle
of reset, or in any cycle before the transfer cycle of enabled cycle 0, is
never accepted. After reset, each stream ignores
tracks or clusters until its first boundary word. Configuration packets are
accepted from the first transfer cycle on. The first cycle after reset ends is
enabled cycle 0 when ``adv_en`` is high in it, and a word presented in its
transfer cycle, the next clock cycle, is accepted.

Records of tracks that were in flight when reset asserted are lost, the
settings return to their reset values and both buffers and the queue are empty.

Scan
----

With ``scan_en`` high the flip-flops form 8 chains from ``scan_in[i]`` to
``scan_out[i]``, shifted at up to 100 MHz. The SRAMs are neither written nor
read while ``scan_en`` is high. In functional mode ``scan_en`` must be 0 and
``scan_out`` is unused. After a shift the registers hold what was shifted in,
so the block must be reset before functional use.
