"""Bit-exact reference model of the TKLink block at its ports."""

from collections import deque
from dataclasses import dataclass, field, replace

QUEUE_DEPTH = 128
RING_DEPTH = 64
CLOSED_EVENTS = 4
PARTNER_WINDOW = 8
BIN_DEPTH = 8
SCORE_MAX = 0xFFFF
UNCHECKED = 0xFFFFFFFF

HEADER_ITEM = 0
HEADER_BOUNDARY = 1
HEADER_CONFIG = 2

# Energy logarithm
# The ratio of energies is taken in the log domain as in "LNS with Co-Transformation Competes with
# Floating-Point" (section 1, Introduction), and the logarithm is read from a segment table with a
# chord between stored points, as in its section 2.2 (LNS Implementation Methods) and in "Less memory
# and high accuracy logarithmic number system architecture for arithmetic operations" (section 2.1,
# Interpolation procedure in LNS). Here the table holds log2(1 + k/16) in 1/1024 steps.
LOG_BASE = (0, 89, 174, 253, 329, 401, 470, 536, 599, 659, 717, 773, 826, 878, 928, 977, 1024)


def log2q(value):
    if value == 0:
        return 0
    lead = value.bit_length() - 1
    mantissa = (value << (15 - lead)) & 0x7FFF
    segment = mantissa >> 11
    offset = mantissa & 0x7FF
    step = LOG_BASE[segment + 1] - LOG_BASE[segment]
    fraction = LOG_BASE[segment] + (step * offset) // 2048
    return 64 * lead + fraction // 16


# Words

@dataclass(frozen=True)
class Item:
    eta: int
    phi: int
    energy: int
    shape0: int
    shape1: int
    ident: int = 0

    def word(self):
        return ((self.eta & 0x3FF) << 52 | (self.phi & 0x3FF) << 42 | (self.energy & 0xFFFF) << 26
                | (self.shape0 & 0x3F) << 20 | (self.shape1 & 0x3F) << 14 | (self.ident & 0x3FFF))

    @classmethod
    def from_word(cls, word):
        return cls((word >> 52) & 0x3FF, (word >> 42) & 0x3FF, (word >> 26) & 0xFFFF,
                   (word >> 20) & 0x3F, (word >> 14) & 0x3F, word & 0x3FFF)

    @property
    def coarse_bin(self):
        return (self.eta >> 6, self.phi >> 6)


def boundary_word(number, filler=0):
    return HEADER_BOUNDARY << 62 | (filler & ((1 << 50) - 1)) << 12 | (number & 0xFFF)


def config_word(address, data, filler=0):
    return HEADER_CONFIG << 62 | (address & 0x3F) << 56 | (filler & ((1 << 40) - 1)) << 16 | (data & 0xFFFF)


def header(word):
    return word >> 62


# Settings

@dataclass(frozen=True)
class Settings:
    w_eta: int = 16
    w_phi: int = 16
    w_shape0: int = 4
    w_shape1: int = 4
    win_eta: int = 1023
    win_phi: int = 1023
    thresh: int = 0xFFFF
    penalty: tuple = (0,) * 32

    def written(self, address, data):
        if address == 0x00:
            return replace(self, w_eta=data & 0xFF, w_phi=(data >> 8) & 0xFF)
        if address == 0x01:
            return replace(self, w_shape0=data & 0xFF, w_shape1=(data >> 8) & 0xFF)
        if address == 0x02:
            return replace(self, win_eta=data & 0x3FF)
        if address == 0x03:
            return replace(self, win_phi=data & 0x3FF)
        if address == 0x04:
            return replace(self, thresh=data & 0xFFFF)
        if 0x20 <= address <= 0x3F:
            table = list(self.penalty)
            table[address - 0x20] = data & 0xFFFF
            return replace(self, penalty=tuple(table))
        return self

    def packets(self):
        """Configuration (address, data) pairs that load these settings."""
        pairs = [(0x00, self.w_eta | self.w_phi << 8), (0x01, self.w_shape0 | self.w_shape1 << 8),
                 (0x02, self.win_eta), (0x03, self.win_phi), (0x04, self.thresh)]
        pairs += [(0x20 + i, value) for i, value in enumerate(self.penalty)]
        return pairs


# Scoring

def residuals(track, cluster):
    deta = cluster.eta - track.eta
    dphi = ((cluster.phi - track.phi + 512) % 1024) - 512
    return deta, dphi


def penalty_index(track, cluster):
    dlog = log2q(cluster.energy) - log2q(track.energy)
    return min(max(dlog // 32 + 16, 0), 31)


def score(track, cluster, settings):
    """Score of one pair, or None when the cluster is outside the search windows."""
    deta, dphi = residuals(track, cluster)
    if abs(deta) > settings.win_eta or abs(dphi) > settings.win_phi:
        return None
    ae = min(abs(deta), 255)
    ap = min(abs(dphi), 255)
    position = (settings.w_eta * ae * ae + settings.w_phi * ap * ap) // 256
    shape = (settings.w_shape0 * abs(cluster.shape0 - track.shape0)
             + settings.w_shape1 * abs(cluster.shape1 - track.shape1))
    total = position + shape + settings.penalty[penalty_index(track, cluster)]
    return min(total, SCORE_MAX)


def window_bins(track):
    """The 2x2 window of coarse bins, without the bins outside the detector."""
    eta_bin, phi_bin = track.coarse_bin
    eta_next = eta_bin + 1 if track.eta >> 5 & 1 else eta_bin - 1
    phi_next = (phi_bin + 1) % 16 if track.phi >> 5 & 1 else (phi_bin - 1) % 16
    return [(e, p) for e in (eta_bin, eta_next) if 0 <= e <= 15 for p in (phi_bin, phi_next)]


def slot_of(coarse_bin, k):
    eta_bin, phi_bin = coarse_bin
    bank = 2 * (phi_bin & 1) + (eta_bin & 1)
    return 8 * (k // 2) + 2 * bank + k % 2


@dataclass
class Match:
    found: bool
    score: int
    slot: int
    candidates: list            # (slot, score, cluster) of every candidate
    ties: int                   # candidates that share the best score


def best_match(track, bins, settings):
    candidates = []
    for coarse_bin in window_bins(track):
        for k, cluster in enumerate(bins.get(coarse_bin, ())):
            value = score(track, cluster, settings)
            if value is not None:
                candidates.append((slot_of(coarse_bin, k), value, cluster))
    if not candidates:
        return Match(False, SCORE_MAX, 0, candidates, 0)
    best_slot, best_score, _ = min(candidates, key=lambda c: (c[1], c[0]))
    ties = sum(1 for c in candidates if c[1] == best_score)
    return Match(True, best_score, best_slot, candidates, ties)


# Link record

RECORD_FIELDS = (
    ("ident", 82, 14), ("eta", 72, 10), ("phi", 62, 10), ("energy", 46, 16), ("score", 30, 16),
    ("slot", 25, 5), ("eta_low", 21, 4), ("phi_low", 17, 4), ("event", 5, 12), ("matched", 4, 1),
    ("found", 3, 1), ("track_overflow", 2, 1), ("mismatch", 1, 1), ("cluster_overflow", 0, 1),
)


def pack_record(**values):
    data = 0
    for name, low, width in RECORD_FIELDS:
        value = int(values[name])
        assert 0 <= value < 1 << width, (name, value)
        data |= value << low
    return data


def unpack_record(data):
    return {name: (data >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


@dataclass
class Record:
    track: Item
    event: int
    match: Match
    matched: bool
    cluster_overflow: bool
    q: int
    pos: int
    checked: bool
    arrival: int
    epoch: int
    lost_boundary: bool = False
    track_overflow: bool = False
    mismatch: bool = False

    @property
    def data(self):
        eta_bin, phi_bin = self.track.coarse_bin
        return pack_record(
            ident=self.track.ident, eta=self.track.eta, phi=self.track.phi, energy=self.track.energy,
            score=self.match.score, slot=self.match.slot,
            eta_low=(eta_bin - 1 + (self.track.eta >> 5 & 1)) % 16,
            phi_low=(phi_bin - 1 + (self.track.phi >> 5 & 1)) % 16,
            event=self.event, matched=self.matched, found=self.match.found,
            track_overflow=self.track_overflow, mismatch=self.mismatch,
            cluster_overflow=self.cluster_overflow)

    @property
    def expected_q(self):
        return self.q if self.checked else UNCHECKED

    @property
    def expected_pos(self):
        return self.pos if self.checked else UNCHECKED


# Port cycles and options

@dataclass
class PortCycle:
    rst_n: int = 1
    adv_en: int = 1
    trk_valid: int = 0
    clu_valid: int = 0
    trk_data: int = 0
    clu_data: int = 0


@dataclass(frozen=True)
class Options:
    """Readings of points where the specification can be read more than one way."""
    reset_start: int = 2             # first line in reset, counted from the line where rst_n falls
    reset_end: int = 3               # first line out of reset, counted from the line where rst_n rises
    held_at_leave: bool = False      # a track still counts as held in its own leave cycle
    dropped_cluster_moves_bin: bool = True
    unchecked_slack: int = 128       # cycles by which a discard may delay the next pairing
    held_slack: int = 8              # cycles by which an unchecked leave time may delay a buffer's release
    # Kinds of word taken when they come before the first boundary after reset
    early_words: frozenset = frozenset({"config"})
    # Off only to show that a case tells apart a block that opens an event in a held buffer
    refuse_held_buffer: bool = True
    # Off only to show that a case tells apart a block that queues every complete cluster event
    replace_waiting: bool = True
    # Off only to show that a case tells apart a block that pairs a boundary with the waiting one of the
    # other stream, before the boundary that came with it in the same cycle
    same_cycle_partners: bool = True
    # Off only to show that a case tells apart a block that opens an event at every track boundary, however
    # many closed events wait
    closed_event_limit: bool = True
    # Off only to show that a case tells apart a block whose boundary opens nothing when it finds four closed
    # events waiting and no open event
    open_when_none: bool = True
    # Off only to show that a case tells apart a block that compares track events with complete cluster events
    # only
    early_discard: bool = True
    # Off only to show that a case tells apart a block that passes borrowed settings on to event N + 2 whenever
    # event N - 2 has records to come, also after their copy was made
    borrow_from_waiting_copy: bool = True


# Events

@dataclass(eq=False)
class Track:
    item: Item
    arrival: int
    event: "TrackEvent" = field(repr=False)
    index: int
    q: int = None
    entry: int = None
    discarded: bool = False


@dataclass(eq=False)
class TrackEvent:
    number: int
    opened: int
    settings: Settings
    tracks: list = field(default_factory=list)
    dropped: int = 0
    state: str = "waiting"
    closed: int = None
    lost_boundary: bool = False
    cluster: "ClusterEvent" = None
    paired_at: int = None
    discarded_at: int = None
    checked: bool = True
    sequence: int = None
    records: list = field(default_factory=list)
    borrowed: bool = False          # scored with the settings of the event two before
    source: int = None              # index of the event whose boundary gave the settings
    fetch_ready: int = None         # first cycle in which the fetch can take it, if free
    fetched: int = None             # cycle in which the fetch paired or discarded it
    early: bool = False             # discarded against the open cluster event


@dataclass(eq=False)
class ClusterEvent:
    number: int
    opened: int
    buffer: int
    completed: int = None
    lost_boundary: bool = False
    bins: dict = field(default_factory=dict)
    closed_bins: set = field(default_factory=set)
    current_bin: tuple = None
    stored: int = 0
    dropped: int = 0
    track: "TrackEvent" = None
    discarded_at: int = None
    discard_sequence: int = None
    reached: int = None             # first comparison with the track event of its number
    replaced_by: "ClusterEvent" = None
    drop_ready: int = None          # first cycle in which the fetch can drop it, if free
    drop_after: "TrackEvent" = None # what the fetch takes before it drops it
    prompt: bool = False            # that comparison came as it completed, after no discard


class Epoch:
    """State between two resets."""

    def __init__(self, index, lanes, options):
        self.index = index
        self.beats = 32 // lanes
        self.options = options
        self.shadow = Settings()
        self.track_event = None
        self.track_stopped = False
        self.cluster_event = None
        self.track_events = []
        self.cluster_events = []
        self.complete = deque()
        self.next_track = 0
        self.paired_once = False
        self.scoring = deque()
        self.waits = {"track": None, "cluster": None}
        self.losses = []
        self.ignored = {"track": 0, "cluster": 0}
        self.live = []
        self.ring = []
        self.skid_waits = 0
        self.last_q = None
        self.last_q_checked = True
        self.records = []
        self.drops = []
        self.discards = []
        self.flag_discards = []
        self.max_held = 0
        self.sequence = 0
        self.warnings = []
        self.early_tracks = []
        self.early_clusters = []
        self.next_buffer = 0
        self.refusals = []
        self.takeovers = []
        self.replacements = []
        self.kept_open = []
        self.queue_decisions = []
        self.opened_now = None
        self.early_discards = []
        self.opened_full = []
        self.exact_flags = set()
        self.fetch_order = []
        self.first_pair = None
        self.open_view = {}

    def cycle(self, x, track_word, cluster_word):
        self.queue_decisions = []
        self.opened_now = None
        self.expire(x)
        boundaries = []
        if track_word is not None and self.track_word(x, track_word):
            boundaries.append("track")
        if cluster_word is not None and self.cluster_word(x, cluster_word):
            boundaries.append("cluster")
        self.partner(x, boundaries)
        self.pair(x)
        self.same_cycle(x)
        self.start()
        self.open_view[x] = self.cluster_event
        self.discard_early(x)

    def same_cycle(self, x):
        # The specification does not order a boundary and a pairing or discard of the same cycle
        for counted in self.queue_decisions:
            if len(self.count_waiting(x, counted)[2]) < CLOSED_EVENTS:
                self.warn(x, "track boundary or lost close in the cycle of a pairing that releases one of the "
                          "four closed events waiting")
        if self.opened_now is not None:
            for event in self.track_events[:self.opened_now - 3]:
                if event.discarded_at == x or (event.paired_at == x and not event.tracks):
                    self.warn(x, f"track boundary in the cycle that event {event.number}, four or more before it, "
                              "is discarded or paired without tracks")

    # Partner boundaries

    def partner(self, x, boundaries):
        if len(boundaries) == 2 and self.options.same_cycle_partners:
            # The two boundaries of one cycle are partners, also when one stream waited already: its
            # boundary there starts a new wait, which the other one ends at once
            self.waits = {"track": None, "cluster": None}
            return
        for stream in boundaries:
            other = "cluster" if stream == "track" else "track"
            if self.waits[other] is not None:
                self.waits[other] = None
            else:
                self.waits[stream] = x

    def expire(self, x):
        for stream, other in (("track", "cluster"), ("cluster", "track")):
            since = self.waits[stream]
            if since is not None and x > since + PARTNER_WINDOW:
                self.waits[stream] = None
                if other == "track" and self.track_event is not None:
                    self.losses.append((x, other, self.track_event.number))
                    if self.queue_full(x):
                        # The close finds four events waiting, so the event stays open, but the stream
                        # still ignores tracks up to its next boundary
                        self.kept_open.append((x, "lost", self.track_event.number))
                        self.track_stopped = True
                    else:
                        self.close_track_event(x, lost=True)
                elif other == "cluster" and self.cluster_event is not None:
                    self.losses.append((x, other, self.cluster_event.number))
                    self.close_cluster_event(x, lost=True)
                else:
                    self.losses.append((x, other, None))

    # Track stream

    def track_word(self, x, word):
        kind = header(word)
        if kind == HEADER_BOUNDARY:
            self.track_stopped = False
            # A boundary that finds no open event opens one, however many wait
            if (self.track_event is not None or not self.options.open_when_none) and self.track_events \
                    and self.queue_full(x):
                # Still a boundary for partnering, but it closes and opens nothing, and copies no settings
                self.kept_open.append((x, "boundary", word & 0xFFF))
                return True
            if self.track_event is not None:
                self.close_track_event(x)
            elif self.track_events and self.options.closed_event_limit and self.queue_full(x):
                self.opened_full.append((x, word & 0xFFF))
            index = len(self.track_events)
            self.opened_now = index
            lender = self.lender(x, index)
            if lender is not None:
                self.track_event = TrackEvent(word & 0xFFF, x, lender.settings, borrowed=True, source=lender.source)
            else:
                self.track_event = TrackEvent(word & 0xFFF, x, self.shadow, source=index)
            self.track_events.append(self.track_event)
            for arrival, item in self.early_tracks:
                self.accept_track(arrival, item)
            self.early_tracks = []
            return True
        if not self.track_events:
            self.early_track_word(x, word)
        elif kind == HEADER_CONFIG:
            self.shadow = self.shadow.written((word >> 56) & 0x3F, word & 0xFFFF)
        elif kind == HEADER_ITEM and self.track_event is not None and not self.track_stopped:
            self.accept_track(x, Item.from_word(word))
        elif kind == HEADER_ITEM:
            self.ignored["track"] += 1
        return False

    def early_track_word(self, x, word):
        # The cases send words before the first boundary to show that a block which treated them
        # otherwise would give other records
        kind = header(word)
        if kind == HEADER_CONFIG and "config" in self.options.early_words:
            self.shadow = self.shadow.written((word >> 56) & 0x3F, word & 0xFFFF)
        elif kind == HEADER_ITEM and "track" in self.options.early_words:
            self.early_tracks.append((x, Item.from_word(word)))

    def close_track_event(self, x, lost=False):
        self.track_event.closed = x
        self.track_event.lost_boundary = lost
        self.track_event = None

    # Closed events in the queue

    def queue_full(self, x):
        """Whether four closed track events wait at cycle x."""
        if not self.options.closed_event_limit:
            return False
        sure, possible, waiting = self.count_waiting(x)
        if sure < CLOSED_EVENTS <= possible:
            self.warn(x, "track boundary or lost close while the release of a closed event is open, with "
                      f"{sure} to {possible} events waiting")
        full = len(waiting) >= CLOSED_EVENTS
        if full:
            self.queue_decisions.append(waiting)
        return full

    def count_waiting(self, x, events=None):
        """Closed track events waiting at cycle x: how many surely, how many possibly, and the events by the
        model's own reading."""
        # The queue frees its places in order, so no event counts as gone before the one ahead of it
        sure = possible = 0
        waiting = []
        reading = latest = -1
        for event in self.track_events if events is None else events:
            if event.closed is None:
                continue
            earliest, own, last = self.release(event)
            reading = None if reading is None or own is None else max(reading, own)
            latest = None if latest is None or last is None else max(latest, last)
            sure += earliest is None or x < earliest
            possible += latest is None or x < latest
            if reading is None or x < reading:
                waiting.append(event)
        return sure, possible, waiting

    def release(self, event):
        """First cycle in which a closed track event no longer waits: the earliest reading, the model's own and
        the latest, each None while not known yet. We take the cycle after its last track left the queue, but
        the event is scored only with its last record, and a discard or an event without tracks leaves when the
        fetch reaches it."""
        margin = self.options.held_slack
        if event.early:
            # Read off the fetch's release of a discarded event, two cycles either side left open
            done = self.discard_done(event)
            if done is None:
                return None, None, None
            return done - 2, done, done + 2
        if event.state == "paired" and event.tracks:
            last = event.tracks[-1].q
            if last is None:
                return None, None, None
            return last, last + 1, last + 14 + self.beats + 2 + (0 if event.checked else margin)
        if event.state == "paired":
            done = event.paired_at
        elif event.state == "discarded":
            done = max(event.discarded_at, event.closed)
        else:
            return None, None, None
        return done, done + 1, done + 4 + margin

    def held(self, x):
        kept = []
        for track in self.live:
            if track.discarded:
                gone = self.discard_leave(track)
                keep = gone is None or x <= gone
            else:
                keep = track.q is None or track.q > x or (self.options.held_at_leave and track.q == x)
            if keep:
                kept.append(track)
        self.live = kept
        return len(self.live)

    def discard_leave(self, track):
        """Last cycle in which a discarded track still counts as held, or None while the discard step is not
        known yet. The step in the cycle after the discard takes every held track of the event, from the ring
        and the skid, and a track that comes while the event is open leaves in the cycle after it came. Both
        still count as held in their leave cycle."""
        taken = self.fetched(track.event)
        if taken is None:
            return None
        return max(taken, track.arrival) + 1

    def accept_track(self, x, item):
        event = self.track_event
        held = self.held(x)
        if held >= QUEUE_DEPTH - 8:
            if any(t.discarded and self.discard_leave(t) is None for t in self.live):
                self.warn(x, "queue near full while the discard of a track event is still to come")
            for other in self.track_events:
                if other.state == "discarded" and other.tracks and other.closed is not None \
                        and self.fetched(other) is not None and abs(other.closed + 1 - self.fetched(other)) <= 1:
                    self.warn(x, f"queue near full after track event {other.number} was discarded as it closed")
            if any(t.q is not None and not t.event.checked for t in self.live):
                self.warn(x, "queue near full while leave times are unchecked")
        if held >= QUEUE_DEPTH:
            event.dropped += 1
            self.drops.append(x)
            return
        track = Track(item, x, event, len(event.tracks))
        event.tracks.append(track)
        if event.state == "discarded":
            track.discarded = True
        self.live.append(track)
        self.max_held = max(self.max_held, held + 1)

    # Cluster stream

    def cluster_word(self, x, word):
        kind = header(word)
        if kind == HEADER_BOUNDARY:
            if self.cluster_event is not None:
                self.close_cluster_event(x)
            buffer = self.next_buffer
            held = self.buffer_held(x, buffer)
            if held and self.options.refuse_held_buffer:
                # The boundary opens nothing, so clusters are ignored until the next one, which asks
                # for the same buffer again
                self.refusals.append((x, word & 0xFFF, buffer))
                return True
            self.cluster_event = ClusterEvent(word & 0xFFF, x, buffer)
            self.cluster_events.append(self.cluster_event)
            if held:
                self.takeovers.append(self.cluster_event)
            self.next_buffer = 1 - buffer
            for cluster in self.early_clusters:
                self.store_cluster(cluster)
            self.early_clusters = []
            return True
        if kind != HEADER_ITEM:
            return False
        if self.cluster_event is not None:
            self.store_cluster(Item.from_word(word))
        elif not self.cluster_events:
            if "cluster" in self.options.early_words:
                self.early_clusters.append(Item.from_word(word))
        else:
            self.ignored["cluster"] += 1
        return False

    def close_cluster_event(self, x, lost=False):
        self.cluster_event.completed = x
        self.cluster_event.lost_boundary = lost
        self.complete.append(self.cluster_event)
        self.cluster_event = None

    def store_cluster(self, cluster):
        event = self.cluster_event
        coarse_bin = cluster.coarse_bin
        returning = coarse_bin in event.closed_bins
        moves = not returning or self.options.dropped_cluster_moves_bin
        if moves and coarse_bin != event.current_bin:
            if event.current_bin is not None:
                event.closed_bins.add(event.current_bin)
            event.current_bin = coarse_bin
        stored = event.bins.setdefault(coarse_bin, [])
        if returning or len(stored) >= BIN_DEPTH:
            event.dropped += 1
            return
        stored.append(cluster)
        event.stored += 1

    # Pairing

    def pair(self, x):
        # The event completed in this cycle comes last, so that an older one whose track event closed in
        # this cycle too is paired first and is not replaced
        fresh = [e for e in self.complete if e.completed == x]
        self.complete = deque(e for e in self.complete if e.completed != x)
        involved = self.compare(x, False)
        for cluster_event in fresh:
            if self.complete and self.options.replace_waiting:
                self.replace(x, self.complete.popleft(), cluster_event)
                involved = True
            self.complete.append(cluster_event)
            involved = self.compare(x, involved)

    def compare(self, x, involved):
        while self.complete and self.next_track < len(self.track_events):
            cluster_event = self.complete[0]
            track_event = self.track_events[self.next_track]
            if cluster_event.number == track_event.number:
                if cluster_event.reached is None:
                    cluster_event.reached = x
                    cluster_event.prompt = not involved and x == cluster_event.completed
                # The pair waits until the track event is complete too
                if track_event.closed is None:
                    break
                self.complete.popleft()
                self.next_track += 1
                track_event.state = "paired"
                track_event.cluster = cluster_event
                cluster_event.track = track_event
                track_event.paired_at = x
                track_event.fetch_ready = max(cluster_event.completed + 3, track_event.closed + 2)
                self.fetch_order.append(track_event)
                if self.first_pair is None:
                    self.first_pair = track_event
                track_event.sequence = self.sequence
                self.sequence += 1
                track_event.checked = cluster_event.prompt
                self.paired_once = True
                self.scoring.append(track_event)
                involved = False
                continue
            distance = (cluster_event.number - track_event.number) % 4096
            if distance == 2048:
                self.warn(x, "event numbers 2048 apart, neither is behind")
            if 1 <= distance <= 2047:
                track_event.state = "discarded"
                track_event.discarded_at = x
                track_event.fetch_ready = max(cluster_event.completed + 3, track_event.opened + 2)
                self.fetch_order.append(track_event)
                for track in track_event.tracks:
                    track.discarded = True
                self.next_track += 1
                self.discards.append((x, "track", track_event.number))
                self.flag_discard(x)
            else:
                self.complete.popleft()
                cluster_event.drop_ready = max(cluster_event.completed + 3, track_event.opened + 2)
                cluster_event.drop_after = self.fetch_order[-1] if self.fetch_order else None
                self.drop_cluster_event(x, cluster_event)
            involved = True
        return involved

    def replace(self, x, waiting, newer):
        # The block keeps one complete cluster event waiting, so the newer one overwrites it
        self.replacements.append((x, waiting.number, newer.number))
        waiting.replaced_by = newer
        self.drop_cluster_event(x, waiting)

    def drop_cluster_event(self, x, cluster_event):
        cluster_event.discarded_at = x
        cluster_event.discard_sequence = self.sequence
        self.discards.append((x, "cluster", cluster_event.number))
        self.flag_discard(x)

    def flag_discard(self, x):
        if self.paired_once:
            self.flag_discards.append((x, self.sequence))
        self.sequence += 1

    # Fetch timing

    def fetched(self, event):
        """Cycle in which the fetch pairs or discards a track event, or None while not known yet. The fetch takes
        one event at a time, in order, and only while idle."""
        if event.fetched is None:
            index = self.fetch_order.index(event)
            free = self.free_after(self.fetch_order[index - 1] if index else None)
            if free is not None:
                event.fetched = max(event.fetch_ready, free)
        return event.fetched

    def free_after(self, event):
        """First cycle in which the fetch is idle again after the event, or None while not known yet."""
        if event is None:
            return 0
        taken = self.fetched(event)
        if taken is None:
            return None
        if event.state == "paired" and event.tracks:
            last = event.tracks[-1].q
            return None if last is None else last + 2
        if event.state == "paired":
            return taken + 2
        done = self.discard_done(event)
        return None if done is None else done + 1

    def discard_done(self, event):
        """Last cycle in which the fetch is busy with a discarded track event. The step in the cycle after the
        discard takes every held track of the event at once, from the ring and the skid, and a track that comes
        while the event is open leaves in the cycle after it came. The fetch sees the close two cycles after it,
        and the event is done once it is seen closed and empty."""
        taken = self.fetched(event)
        if taken is None or event.closed is None:
            return None
        return max(taken + 1 + (1 if event.tracks else 0), event.closed + 2)

    def cluster_gone(self, event):
        """Last cycle in which a complete cluster event still waits at the fetch, or None while it waits."""
        if event.track is not None:
            return self.fetched(event.track)
        if event.replaced_by is not None:
            return event.replaced_by.completed + 2
        if event.discarded_at is not None:
            free = self.free_after(event.drop_after)
            return None if free is None else max(event.drop_ready, free)
        return None

    def ready_waiting(self, x):
        for event in self.cluster_events[-6:]:
            if event.completed is not None and event.completed + 3 <= x:
                gone = self.cluster_gone(event)
                if gone is None or gone >= x:
                    return True
        return False

    def discard_early(self, x):
        # The fetch sees the cluster stream's open event three cycles after its boundary and a new track event
        # two cycles after its own, as with complete events
        if not self.options.early_discard or self.next_track >= len(self.track_events):
            return
        event = self.track_events[self.next_track]
        free = self.free_after(self.fetch_order[-1] if self.fetch_order else None)
        opened = self.open_view.get(x - 3)
        if free is None or x < free or x < event.opened + 2 or opened is None or self.ready_waiting(x):
            return
        distance = (opened.number - event.number) % 4096
        if not 1 <= distance <= 2047:
            return
        event.state = "discarded"
        event.early = True
        event.discarded_at = event.fetch_ready = event.fetched = x
        self.fetch_order.append(event)
        for track in event.tracks:
            track.discarded = True
        self.next_track += 1
        self.early_discards.append((x, event.number))
        # The flag goes to the next track that leaves the queue, so it is kept as a record position
        if self.first_pair is not None and self.fetched(self.first_pair) is not None \
                and self.fetched(self.first_pair) < x:
            self.flag_discards.append((x + 14 + self.beats, self.sequence))
            self.exact_flags.add(self.sequence)
        self.sequence += 1

    def start(self):
        # Scoring starts once the event is complete on both streams, in pairing order
        while self.scoring and self.scoring[0].closed is not None:
            self.schedule(self.scoring.popleft())

    def ring_entry(self, track):
        # Earliest cycle in which the track is in the ring, one entry per cycle in acceptance
        # order, and the place of the track 64 ahead is free only after that track has left
        entry = track.arrival + 2
        if self.ring:
            entry = max(entry, self.ring[-1].entry + 1)
        if len(self.ring) >= RING_DEPTH:
            entry = max(entry, self.ring[-RING_DEPTH].q + 1)
        return entry

    def schedule(self, event):
        cluster = event.cluster
        q = max(cluster.completed + 4, event.closed + 3)
        taken = self.fetched(event)
        if taken is None:
            self.warn(event.paired_at, f"event {event.number} paired before the fetch is known to be free")
        elif taken + 1 > max(q, (self.last_q or 0) + self.beats):
            # An early discard still held the fetch
            q = taken + 1
            event.checked = False
        if self.last_q is not None:
            if not self.last_q_checked and self.last_q + self.beats + self.options.unchecked_slack > q:
                event.checked = False
            q = max(q, self.last_q + self.beats)
        if event.tracks and self.copy_may_wait(event, q):
            event.checked = False
        for track in event.tracks:
            track.entry = self.ring_entry(track)
            if q < track.entry + 1:
                # Still in the skid when its turn comes, so when it can leave depends on the ring
                # entry rule, which is not part of the ports' timing rules
                q = track.entry + 1
                event.checked = False
                self.skid_waits += 1
            track.q = q
            self.ring.append(track)
            match = best_match(track.item, cluster.bins, event.settings)
            record = Record(track=track.item, event=event.number, match=match,
                            matched=match.found and match.score <= event.settings.thresh,
                            cluster_overflow=cluster.dropped > 0, q=q, pos=q + 14 + self.beats,
                            checked=event.checked, arrival=track.arrival, epoch=self.index,
                            lost_boundary=event.lost_boundary or cluster.lost_boundary)
            event.records.append(record)
            self.records.append(record)
            self.last_q = q
            q += self.beats
        if event.tracks:
            self.last_q_checked = event.checked

    # Buffers

    def buffer_held(self, x, buffer):
        held = False
        for event in self.cluster_events:
            if event.buffer == buffer:
                end = self.held_until(event, x)
                held = held or end is None or x <= end
        return held

    def held_until(self, event, x):
        """Last cycle in which the event holds its buffer, or None while that is not known yet."""
        if event.discarded_at is not None:
            # The block drops a cluster event only once the fetch is free, so the release is exact only
            # when no earlier event was still leaving the queue
            earlier = self.paired_before(event.discard_sequence)
            if any(e.tracks[-1].q is None for e in earlier):
                self.warn(x, f"buffer of discarded cluster event {event.number} asked for while earlier "
                          "events wait to be scored")
            elif earlier and max(e.tracks[-1].q for e in earlier) + self.beats + 4 >= x:
                self.warn(x, f"buffer of discarded cluster event {event.number} asked for while an earlier "
                          "event was read")
            return event.discarded_at
        track_event = event.track
        if track_event is None or track_event.closed is None:
            return None
        if track_event.tracks:
            if track_event.tracks[-1].q is None:
                return None
            end = track_event.tracks[-1].q + self.beats + 1
            if not track_event.checked and end < x <= end + self.options.held_slack:
                self.warn(x, f"buffer of event {track_event.number} asked for just after its unchecked reads")
            return end
        # Without tracks the pairing gives the release, and the block pairs only once the fetch is free
        end = max(track_event.paired_at, track_event.closed) + 3
        reached = event.reached
        if track_event.closed > reached and reached + 1 < x <= end + 2:
            self.warn(x, f"buffer of event {track_event.number}, without tracks, asked for between its cluster "
                      "close and its track close")
        earlier = [e for e in self.paired_before(track_event.sequence) if e.tracks[-1].q is not None]
        if earlier and end < x <= max(e.tracks[-1].q for e in earlier) + self.beats + 4:
            self.warn(x, f"buffer of event {track_event.number}, without tracks, asked for while an earlier "
                      "event was read")
        return end

    def paired_before(self, sequence):
        return [e for e in self.track_events if e.state == "paired" and e.tracks and e.sequence < sequence]

    def taken_over(self):
        """Records of events whose buffer a later event took while they were read. Each track that leaves
        the queue from the takeover on finds the later event's clusters only."""
        for newer in self.takeovers:
            for event in self.track_events:
                older = event.cluster
                if older is None or older is newer or older.buffer != newer.buffer or older.opened > newer.opened:
                    continue
                for record in event.records:
                    if record.q >= newer.opened:
                        record.match = best_match(record.track, newer.bins, event.settings)
                        record.matched = record.match.found and record.match.score <= event.settings.thresh

    # Settings copies

    def scored_at(self, event):
        """Cycle of the event's last record, whether that is exact, or None while it is to come."""
        if event.early:
            return self.discard_done(event), True
        if event.state == "discarded":
            return event.discarded_at, False
        if event.state != "paired" or event.closed is None:
            return None, True
        if event.tracks:
            if event.tracks[-1].q is None:
                return None, True
            return event.records[-1].pos, event.checked
        return max(event.paired_at, event.closed), False

    def scoring_behind(self, x, events):
        """Whether one of the events still has records to come at cycle x."""
        behind = False
        for event in events:
            done, exact = self.scored_at(event)
            if done is None or x < done:
                behind = True
            # The block counts a track as done a cycle or two before its record shows, and releases
            # discarded events and events without tracks when the fetch reaches them
            margin = 3 if exact else self.options.held_slack
            if done is not None and abs(x - done) <= margin:
                self.warn(x, f"track boundary near the end of event {event.number}, four or more before it")
        return behind

    def lender(self, x, index):
        """The event two before, when the track event opened now at `index` is scored with its settings, else
        None. Those settings came from the boundary of the lender's source, and the copy for them waits until
        the event two before the source, and every earlier one, has been scored."""
        if index < 2:
            return None
        before = self.track_events[index - 2]
        source = before.source if self.options.borrow_from_waiting_copy else index - 2
        if source >= 2 and self.scoring_behind(x, self.track_events[:source - 1]):
            return before
        return None

    def copy_may_wait(self, event, q):
        """Whether the event may wait for its settings copy beyond its leave time."""
        if event.borrowed:
            return True
        index = self.track_events.index(event)
        if index < 2:
            return False
        # The copy waits for every earlier event of the same copy, and one discarded early can be done before
        # the records of the event two before it
        ends = [self.scored_at(e)[0] for e in self.track_events[index - 2::-2]]
        if None in ends:
            return True
        done = max(ends)
        return event.opened < done and q <= done + 4

    def warn(self, x, text):
        self.warnings.append(f"epoch {self.index} cycle {x}: {text}")

    # Flags that depend on output order

    def settle(self):
        self.taken_over()
        self.records.sort(key=lambda r: r.pos)
        first_drop = self.drops[0] if self.drops else None
        for record in self.records:
            record.track_overflow = first_drop is not None and record.pos > first_drop
            if first_drop is not None and record.q <= first_drop + 2 and record.pos >= first_drop - 2:
                self.warn(first_drop, "track dropped while a record was in flight")
        pending = [moment for moment, _ in self.flag_discards]
        index = 0
        for record in self.records:
            flagged = False
            while index < len(pending) and pending[index] < record.pos:
                flagged = True
                index += 1
            record.mismatch = flagged or record.lost_boundary
        for moment, sequence in self.flag_discards:
            if sequence in self.exact_flags:
                continue
            for event in self.track_events:
                if event.sequence is not None and event.sequence < sequence:
                    if any(r.pos >= moment - 2 for r in event.records):
                        self.warn(moment, f"discard while records of event {event.number} were in flight")
        # A track event that is discarded while still open may be dropped only when it closes
        for event in self.track_events:
            if event.early:
                continue
            if event.discarded_at is not None and (event.closed is None or event.closed > event.discarded_at):
                end = event.closed if event.closed is not None else event.discarded_at
                if any(event.discarded_at - 2 <= r.pos <= end + 4 for r in self.records):
                    self.warn(event.discarded_at, f"open track event {event.number} discarded while records "
                              "were due")


@dataclass
class Result:
    records: list           # records seen at the port, in order
    lost: list              # records cut off by a reset or by the end of the stimulus
    epochs: list
    lines: int
    enabled: int
    lanes: int

    @property
    def warnings(self):
        return [w for epoch in self.epochs for w in epoch.warnings]


def reset_lines(cycles, options):
    """Lines in which the block is in reset."""
    count = len(cycles)
    in_reset = [False] * count
    assert cycles and cycles[0].rst_n == 0, "the stimulus must begin in reset"
    line = 0
    while line < count:
        if cycles[line].rst_n == 0:
            fall = line
            while line < count and cycles[line].rst_n == 0:
                line += 1
            first = 0 if fall == 0 else fall + options.reset_start
            last = line + options.reset_end - 1
            for i in range(first, min(last, count - 1) + 1):
                in_reset[i] = True
        else:
            line += 1
    return in_reset


def run(cycles, lanes=8, options=Options()):
    """Records of a stimulus. Line i holds rst_n and adv_en of clock cycle i and the words that the
    block sees in the transfer cycle of that line, so a word counts when its own line is enabled
    and out of reset."""
    assert lanes in (4, 8)
    in_reset = reset_lines(cycles, options)
    enabled_lines = [i for i, c in enumerate(cycles) if c.adv_en]
    epochs = []
    epoch = None
    ends = []
    enabled = 0
    for line, cycle in enumerate(cycles):
        if in_reset[line]:
            if epoch is not None:
                ends.append(line)
                epoch = None
        elif epoch is None:
            epoch = Epoch(len(epochs), lanes, options)
            epochs.append(epoch)
        if cycle.adv_en:
            if epoch is not None:
                epoch.cycle(enabled, cycle.trk_data if cycle.trk_valid else None,
                            cycle.clu_data if cycle.clu_valid else None)
            enabled += 1
    if epoch is not None:
        ends.append(len(cycles))

    seen, lost = [], []
    for epoch, end in zip(epochs, ends):
        epoch.settle()
        for record in epoch.records:
            visible = record.pos < len(enabled_lines) and enabled_lines[record.pos] + 1 < end
            (seen if visible else lost).append(record)
    return Result(seen, lost, epochs, len(cycles), enabled, lanes)
