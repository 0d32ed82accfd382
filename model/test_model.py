"""Self-checks of the reference model."""

import math
import os
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tklink_model as model
from tklink_model import Item, PortCycle, Settings


def boundary(number):
    return PortCycle(trk_valid=1, clu_valid=1, trk_data=model.boundary_word(number),
                     clu_data=model.boundary_word(number))


def prologue():
    return [PortCycle(rst_n=0)] * 4 + [PortCycle()] * 4


# Logarithm

def test_log_table():
    for k, value in enumerate(model.LOG_BASE):
        assert value == math.floor(1024 * math.log2(1 + k / 16))


def test_log2q_error_bound():
    # Three truncations of under 1/1024 each (table, chord, interpolation) plus the final 1/64
    bound = 1 / 64 + 3 / 1024
    for x in range(1, 1 << 16):
        error = math.log2(x) - model.log2q(x) / 64
        assert 0 <= error < bound, (x, error)
    assert model.log2q(0) == 0
    for p in range(16):
        assert model.log2q(1 << p) == 64 * p


def test_log2q_by_hand():
    # 1000: p 9, m 31232, s 15, t 512, f 977 + 47 * 512 / 2048 = 988, 576 + 61
    assert model.log2q(1000) == 637
    # 3: p 1, m 16384, s 8, t 0, f 599, 64 + 37
    assert model.log2q(3) == 101
    # 990: p 9, m 30592, s 14, t 1920, f 928 + 49 * 1920 / 2048 = 973, 576 + 60
    assert model.log2q(990) == 636
    # 65535: p 15, m 32767, s 15, t 2047, f 977 + 46 = 1023, 960 + 63
    assert model.log2q(65535) == 1023


# Scoring

def test_score_by_hand():
    table = [0] * 32
    table[0] = 777
    table[15] = 15
    table[16] = 16
    table[18] = 18
    table[31] = 3100
    settings = Settings(w_eta=20, w_phi=30, w_shape0=3, w_shape1=5, win_eta=30, win_phi=34,
                        penalty=tuple(table))
    track = Item(500, 10, 1000, 30, 40)
    cluster = Item(530, 1000, 3, 25, 47)
    # deta 30, dphi -34 by the wrap, position (18000 + 34680) / 256 = 205, shape 15 + 35,
    # dlog 101 - 637 = -536, index -17 + 16 clamped to 0
    assert model.score(track, cluster, settings) == 205 + 50 + 777
    assert model.score(track, cluster, Settings(win_eta=30, win_phi=33)) is None
    assert model.score(track, cluster, Settings(win_eta=29, win_phi=34)) is None
    # dlog +536 clamps to entry 31
    assert model.penalty_index(Item(0, 0, 3, 0, 0), Item(0, 0, 1000, 0, 0)) == 31
    # dlog -1 floors to entry 15, not 16
    assert model.penalty_index(Item(0, 0, 1000, 0, 0), Item(0, 0, 990, 0, 0)) == 15
    # dlog 701 - 637 = 64 gives entry 18
    near = Item(500, 10, 1000, 30, 40)
    assert model.score(near, Item(500, 10, 2000, 30, 40), settings) == 18
    # zero energy on both sides is dlog 0, entry 16
    assert model.score(Item(500, 10, 0, 0, 0), Item(500, 10, 0, 0, 0), settings) == 16


def test_saturation_and_clamp():
    heavy = Settings(w_eta=255, w_phi=255)
    # (255 * 65025 * 2) / 256 = 129542, saturated
    assert model.score(Item(0, 0, 100, 0, 0), Item(255, 255, 100, 0, 0), heavy) == 0xFFFF
    # residuals beyond 255 are clamped before squaring
    light = Settings(w_eta=1, w_phi=0, w_shape0=0, w_shape1=0)
    assert model.score(Item(0, 0, 100, 0, 0), Item(300, 0, 100, 0, 0), light) == 254
    assert model.score(Item(0, 0, 100, 0, 0), Item(255, 0, 100, 0, 0), light) == 254


def test_tie_goes_to_lower_slot():
    track = Item(100, 100, 500, 10, 10)
    twin = Item(104, 100, 500, 10, 10)
    bins = {(1, 1): [Item(90, 70, 500, 60, 60), twin, twin]}
    match = model.best_match(track, bins, Settings())
    # bin (1, 1) is bank 3, so its clusters 1 and 2 sit in slots 7 and 14
    assert (match.found, match.slot, match.ties) == (True, 7, 2)
    # mirrored in eta across bins: the lower word wins over the lower bank
    track = Item(96, 100, 500, 10, 10)
    below = Item(64, 100, 500, 10, 10)
    above = Item(128, 100, 500, 10, 10)
    filler = Item(70, 120, 500, 63, 63)
    bins = {(1, 1): [filler, filler, below], (2, 1): [above]}
    match = model.best_match(track, bins, Settings())
    assert model.slot_of((1, 1), 2) == 14 and model.slot_of((2, 1), 0) == 4
    assert (match.slot, match.ties) == (4, 2)


def test_phi_wrap_and_edges():
    track = Item(5, 5, 500, 0, 0)
    assert model.window_bins(track) == [(0, 0), (0, 15)]
    cluster = Item(20, 1020, 500, 0, 0)
    assert model.residuals(track, cluster) == (15, -9)
    match = model.best_match(track, {(0, 15): [cluster]}, Settings())
    assert match.found and match.slot == model.slot_of((0, 15), 0) == 4
    # a difference of exactly half a turn is -512
    assert model.residuals(Item(0, 0, 0, 0, 0), Item(0, 512, 0, 0, 0))[1] == -512
    assert model.window_bins(Item(1020, 1000, 0, 0, 0)) == [(15, 15), (15, 0)]


# Ports

def test_record_at_both_lane_counts():
    track = Item(100, 200, 1000, 10, 20, 5)
    cluster = Item(110, 190, 2000, 12, 18)
    cycles = prologue() + [boundary(3)]
    cycles += [PortCycle(trk_valid=1, clu_valid=1, trk_data=track.word(), clu_data=cluster.word())]
    cycles += [PortCycle()] * 10 + [boundary(4)] + [PortCycle()] * 40
    # deta 10, dphi -10, position 12, shape 16, slot 2, eta_low 1, phi_low 2
    expected = (5 << 82 | 100 << 72 | 200 << 62 | 1000 << 46 | 28 << 30 | 2 << 25 | 1 << 21 | 2 << 17
                | 3 << 5 | 1 << 4 | 1 << 3)
    for lanes, pos in ((8, 20 + 4 + 18), (4, 20 + 4 + 22)):
        result = model.run(cycles, lanes)
        assert [(r.q, r.pos, r.data) for r in result.records] == [(20 + 4, pos, expected)]


def test_leave_waits_for_both_boundaries():
    track = Item(100, 100, 100, 0, 0)
    cycles = prologue() + [boundary(1), PortCycle(trk_valid=1, trk_data=track.word())]
    cycles += [PortCycle()] * 10
    # Cluster boundary 2 in 20, track boundary 2 in 20 + late
    for late, leave in ((0, 24), (1, 24), (2, 25), (8, 31)):
        lines = cycles + [PortCycle(clu_valid=1, clu_data=model.boundary_word(2))] + [PortCycle()] * late
        lines[20 + late] = replace(lines[20 + late], trk_valid=1, trk_data=model.boundary_word(2))
        lines += [PortCycle()] * 40
        assert [r.q for r in model.run(lines).records] == [leave], late


def test_words_of_stalled_lines_are_ignored():
    track = Item(100, 100, 100, 0, 0, 3)
    cluster = Item(104, 100, 100, 0, 0)
    cycles = prologue() + [boundary(1), PortCycle(trk_valid=1, clu_valid=1, trk_data=track.word(),
                                                  clu_data=cluster.word())]
    cycles += [PortCycle()] * 20 + [boundary(2)] + [PortCycle()] * 40
    junk = [model.boundary_word(9), model.config_word(0x00, 0), Item(104, 100, 100, 0, 0, 8).word()]
    stalled = []
    for i, cycle in enumerate(cycles):
        if i >= 8:
            word = junk[i % 3]
            stalled.append(PortCycle(adv_en=0, trk_valid=1, clu_valid=1, trk_data=word, clu_data=word))
        stalled.append(cycle)
    plain = model.run(cycles).records
    assert [(r.track.ident, r.match.score) for r in plain] == [(3, 1)]
    assert [r.data for r in model.run(stalled).records] == [r.data for r in plain]


def test_reset_end_and_first_boundary():
    cycles = [PortCycle(rst_n=0)] * 4
    # rst_n is sampled high in line 4, reset ends at the edge of line 6, line 7 is the first free one
    cycles += [PortCycle(), PortCycle(), PortCycle(trk_valid=1, trk_data=model.boundary_word(9))]
    cycles += [boundary(1)]
    cycles += [PortCycle(trk_valid=1, trk_data=Item(10, 10, 10, 0, 0, 1).word())]
    cycles += [PortCycle()] * 20 + [boundary(2)] + [PortCycle()] * 30
    result = model.run(cycles)
    assert [r.event for r in result.records] == [1]


def test_words_before_first_boundary():
    track = Item(100, 100, 100, 0, 0, 7)
    cluster = Item(104, 100, 100, 0, 0)
    cycles = prologue()
    cycles.append(PortCycle(trk_valid=1, clu_valid=1, trk_data=model.config_word(0x00, 0x4040),
                            clu_data=Item(100, 100, 100, 0, 0).word()))
    cycles.append(PortCycle(trk_valid=1, trk_data=Item(300, 300, 100, 0, 0, 9).word()))
    cycles += [boundary(1), PortCycle(trk_valid=1, clu_valid=1, trk_data=track.word(), clu_data=cluster.word())]
    cycles += [PortCycle()] * 20 + [boundary(2)] + [PortCycle()] * 40
    result = model.run(cycles)
    # The packet sets w_eta 64 for event 1, so deta 4 scores 4. The track and the cluster are
    # ignored, and bin (1, 1) is bank 3, whose first cluster sits in slot 6.
    assert [(r.track.ident, r.match.score, r.match.slot) for r in result.records] == [(7, 4, 6)]
    assert result.epochs[0].track_events[0].settings.w_eta == 64
    without = model.Options(early_words=frozenset())
    assert [r.match.score for r in model.run(cycles, options=without).records] == [1]
    taken = model.Options(early_words=frozenset({"config", "track", "cluster"}))
    result = model.run(cycles, options=taken)
    # the early cluster then takes slot 6 with score 0
    assert [(r.track.ident, r.match.score, r.match.slot) for r in result.records] == [(9, 0xFFFF, 0), (7, 0, 6)]


def test_event_without_tracks():
    cycles = prologue() + [boundary(1)]
    for i in range(20):
        cycles.append(PortCycle(trk_valid=1, trk_data=Item(100, 100, 100, 0, 0, i).word()))
    cluster = Item(100, 100, 100, 0, 0)
    cycles += [boundary(2), PortCycle(clu_valid=1, clu_data=cluster.word()), boundary(3)]
    cycles += [PortCycle(trk_valid=1, trk_data=Item(100, 100, 100, 0, 0, 99).word())]
    cycles += [PortCycle()] * 2 + [boundary(4)] + [PortCycle()] * 214
    cycles += [boundary(5), PortCycle(trk_valid=1, clu_valid=1, trk_data=Item(100, 100, 100, 0, 0, 98).word(),
                                      clu_data=cluster.word())]
    cycles += [PortCycle()] * 48 + [boundary(6)] + [PortCycle()] * 60
    # Event 1 closes at 29 and its tracks leave at 33 + BEATS * k. Event 2 pairs at 31 with no tracks.
    # Cluster boundaries 3 in 31 and 4 in 35 find the buffer of event 1 still read and open nothing, so
    # track events 3 and 4 are discarded when cluster event 5 completes in 300, and its record is flagged.
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert [(e.number, e.state, len(e.tracks)) for e in epoch.track_events[:5]] == \
            [(1, "paired", 20), (2, "paired", 0), (3, "discarded", 1), (4, "discarded", 0), (5, "paired", 1)]
        assert epoch.refusals == [(31, 3, 0), (35, 4, 0)]
        assert [(r.event, r.q, r.mismatch) for r in result.records[-2:]] == [(1, 33 + 19 * beats, False),
                                                                               (5, 304, True)]


def test_held_buffer_edge():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(104, 100, 100, 0, 0)

    def lines(length, at):
        cycles = prologue() + [PortCycle()] * (length - 8)
        for index, cycle in at.items():
            cycles[index] = cycle
        return cycles

    def frame(number):
        return {0: boundary(number), 1: words(track.word(), cluster.word())}

    # Event 1 closes in 20 and its track leaves in 24, so buffer 0 is held up to 24 + BEATS + 1. Cluster
    # boundary 3 asks for it in that cycle or in the next.
    for lanes, beats in ((8, 4), (4, 8)):
        for late in (0, 1):
            x = 24 + beats + 1 + late
            at = {}
            for number, line in ((1, 8), (2, 20), (3, x), (4, 100), (5, 160)):
                at.update({line + k: cycle for k, cycle in frame(number).items()})
            result = model.run(lines(230, at), lanes)
            assert result.epochs[0].refusals == ([] if late else [(x, 3, 0)])
            expected = [(1, False), (2, False), (3, False), (4, False)] if late else [(1, False), (2, False),
                                                                                     (4, True)]
            assert [(r.event, r.mismatch) for r in result.records] == expected, (lanes, late)


def test_held_buffer_without_tracks():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(104, 100, 100, 0, 0)
    # Event 1 has no tracks and pairs in 20, so its buffer is held up to 23. Cluster boundary 3 asks for
    # it in 23 or in 24.
    for gap in (3, 4):
        cycles = prologue() + [PortCycle()] * 200
        cycles[8], cycles[9] = boundary(1), words(cluster=cluster.word())
        cycles[20] = boundary(2)
        cycles[20 + gap], cycles[21 + gap] = boundary(3), words(track.word(), cluster.word())
        cycles[100], cycles[101] = boundary(4), words(track.word(), cluster.word())
        cycles[160] = boundary(5)
        result = model.run(cycles)
        epoch = result.epochs[0]
        assert epoch.track_events[0].paired_at == 20 and not epoch.track_events[0].tracks
        assert epoch.refusals == ([(23, 3, 0)] if gap == 3 else [])
        assert [(r.event, r.mismatch) for r in result.records] == \
            ([(4, True)] if gap == 3 else [(3, False), (4, False)])


def test_boundary_right_after_close():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(104, 100, 100, 0, 0)
    stray = Item(600, 600, 100, 0, 0)
    # Cluster boundary 2 in 20 closes event 1, whose track leaves in 24. Cluster boundary 2 comes again one,
    # two or three cycles later and finds the buffer of event 1 held, so it opens nothing and the cluster
    # after it is ignored. A block that opened an event there would score the track without its cluster.
    for gap in (1, 2, 3):
        cycles = prologue() + [PortCycle()] * 200
        cycles[8], cycles[9] = boundary(1), words(track.word(), cluster.word())
        cycles[20] = boundary(2)
        cycles[20 + gap], cycles[21 + gap] = words(cluster=model.boundary_word(2)), words(cluster=stray.word())
        cycles[100] = boundary(3)
        for lanes in (8, 4):
            result = model.run(cycles, lanes)
            epoch = result.epochs[0]
            assert epoch.refusals == [(20 + gap, 2, 0)] and epoch.ignored["cluster"] == 1
            assert epoch.losses == [(29 + gap, "track", 2)]
            assert [(r.event, r.q, r.match.found, r.mismatch) for r in result.records] == [(1, 24, True, False)]
            other = model.run(cycles, lanes, model.Options(refuse_held_buffer=False))
            assert [c.opened for c in other.epochs[0].takeovers] == [20 + gap] and not other.epochs[0].refusals
            assert [(r.event, r.q, r.match.found) for r in other.records] == [(1, 24, False)]


def framed(number, position, ident):
    """Boundary lines of both streams, then a track and a cluster 4 apart in eta."""
    return boundary(number), words(Item(position, position, 100, 0, 0, ident).word(),
                                   Item(position + 4, position, 100, 0, 0).word())


def test_waiting_cluster_event_replaced():
    stray = Item(800, 800, 100, 0, 0)
    # Cluster boundary 3 in 120 completes event 2, whose track boundary 3 follows in 124, and cluster
    # boundary 3 comes again in 120 + gap. Before 124 the short cluster event 3 takes the place of event 2,
    # which is discarded on both streams, and the record of event 3 is flagged. From 124 on event 2 is paired.
    for gap in (1, 2, 3, 4, 5):
        cycles = prologue() + [PortCycle()] * 320
        cycles[8], cycles[9] = framed(1, 100, 1)
        cycles[60], cycles[61] = framed(2, 300, 2)
        cycles[120] = words(cluster=model.boundary_word(3))
        cycles[124] = words(track=model.boundary_word(3))
        cycles[126] = words(track=Item(500, 500, 100, 0, 0, 3).word())
        cycles[120 + gap] = replace(cycles[120 + gap], clu_valid=1, clu_data=model.boundary_word(3))
        cycles[121 + gap] = replace(cycles[121 + gap], clu_valid=1, clu_data=stray.word())
        cycles[200], cycles[201] = framed(4, 700, 4)
        cycles[260] = boundary(5)
        for lanes in (8, 4):
            result = model.run(cycles, lanes)
            epoch = result.epochs[0]
            assert epoch.refusals == [(120 + gap, 3, 1)]
            queued = model.run(cycles, lanes, model.Options(replace_waiting=False))
            assert [(r.event, r.match.found, r.mismatch) for r in queued.records[:2]] == [(1, True, False),
                                                                                          (2, True, False)]
            if gap >= 4:
                assert not epoch.replacements and not epoch.discards
                assert [(r.event, r.q, r.match.found, r.mismatch) for r in result.records[:2]] == \
                    [(1, 64, True, False), (2, 124 + 3, True, False)]
                continue
            assert epoch.replacements == [(120 + gap, 2, 3)]
            assert epoch.discards == [(120 + gap, "cluster", 2), (120 + gap, "track", 2)]
            assert [(r.event, r.q, r.match.found, r.mismatch) for r in result.records] == \
                [(1, 64, True, False), (3, 203, False, True), (4, 264, True, False)]
            assert [(r.event, r.mismatch) for r in queued.records[2:]] == [(3, False), (4, False)]


def test_replaced_before_first_pairing_sets_no_flag():
    # Event 1 waits for its track boundary in 24 and is replaced by the short event 2 in 21, before any
    # pairing, so the record of event 2 carries no flag
    cycles = prologue() + [PortCycle()] * 200
    cycles[8], cycles[9] = framed(1, 100, 1)
    cycles[20] = words(cluster=model.boundary_word(2))
    cycles[21] = words(cluster=model.boundary_word(2))
    cycles[24] = words(track=model.boundary_word(2))
    cycles[26] = words(track=Item(500, 500, 100, 0, 0, 2).word())
    cycles[100] = boundary(3)
    result = model.run(cycles)
    assert result.epochs[0].replacements == [(21, 1, 2)] and not result.epochs[0].flag_discards
    assert [(r.event, r.mismatch) for r in result.records] == [(2, False)]


def test_repeated_cluster_boundary():
    cluster = Item(100, 100, 100, 0, 0)

    def track(ident):
        return Item(100 + ident % 7, 100, 100, 0, 0, ident)
    # The example of the specification: cluster boundary 7 in 1000 closes the full event 6, track
    # boundary 7 follows in 1004 and cluster boundary 7 again in 1012. It finds the buffer of event 6
    # held and opens nothing, and as its partner never comes, track event 7 is closed as lost in 1021.
    cycles = prologue() + [PortCycle()] * 2300
    cycles[8] = boundary(6)
    for i in range(64):
        cycles[9 + i] = words(track(i).word(), cluster.word() if i < 4 else None)
    cycles[1000] = words(cluster=model.boundary_word(7))
    cycles[1001] = words(cluster=Item(300, 300, 100, 0, 0).word())
    cycles[1004] = words(track=model.boundary_word(7))
    cycles[1006] = words(track=track(100).word())
    cycles[1010] = words(track=track(101).word())
    cycles[1012] = words(cluster=model.boundary_word(7))
    cycles[1013] = words(cluster=Item(300, 300, 100, 0, 0).word())
    cycles[1015] = words(track=track(102).word())
    cycles[1025] = words(track=track(103).word())
    cycles[1600], cycles[1601] = boundary(8), words(track(104).word(), cluster.word())
    cycles[2200] = boundary(9)
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert epoch.refusals == [(1012, 7, 0)] and epoch.losses == [(1021, "track", 7)]
        assert epoch.ignored == {"track": 1, "cluster": 1} and not epoch.discards
        six = [r for r in result.records if r.event == 6]
        assert [r.q for r in six] == [1007 + beats * k for k in range(64)]
        assert not any(r.mismatch for r in six) and all(r.match.found for r in six)
        assert [(r.event, r.track.ident, r.mismatch) for r in result.records[64:]] == \
            [(7, 100, True), (7, 101, True), (7, 102, True), (8, 104, False)]
        assert [(c.number, c.buffer) for c in epoch.cluster_events] == [(6, 0), (7, 1), (8, 0), (9, 1)]


def test_settings_of_event_two_before():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)

    def weight(value):
        return words(track=model.config_word(0x00, value))

    # Event 1 has one track that leaves in 24, with its record in 42 at eight lanes and 46 at four.
    # Cluster boundaries 3 in 23 and 4 in 26 find its buffer held. Track boundary 5 comes in 37, before
    # that record, or in 50, after it, and its cluster boundary 3 cycles later.
    for opening in (37, 50):
        cycles = prologue() + [PortCycle()] * 240
        cycles[8], cycles[9] = boundary(1), words(track.word(), cluster.word())
        cycles[20], cycles[21] = boundary(2), words(track.word(), cluster.word())
        cycles[22], cycles[23], cycles[24] = weight(0x20), boundary(3), weight(0x30)
        cycles[26], cycles[27] = boundary(4), weight(0x40)
        cycles[opening] = words(track=model.boundary_word(5))
        cycles[opening + 3] = words(cluster=model.boundary_word(5))
        cycles[opening + 4] = words(track.word(), cluster.word())
        cycles[150] = boundary(6)
        for lanes in (8, 4):
            result = model.run(cycles, lanes)
            epoch = result.epochs[0]
            assert not result.warnings
            fifth = epoch.track_events[4]
            assert fifth.borrowed == (opening == 37) and [n for _, n, _ in epoch.refusals] == [3, 4]
            # w_eta 32 from event 3 or 64 of its own, against deta 10: 3200 / 256 = 12, 6400 / 256 = 25
            assert fifth.settings.w_eta == (0x20 if opening == 37 else 0x40)
            assert [(r.event, r.match.score, r.mismatch) for r in result.records] == \
                [(1, 6, False), (2, 6, False), (5, 12 if opening == 37 else 25, True)]


def test_settings_return_once_the_copy_is_made():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)

    def weight(value):
        return words(track=model.config_word(0x00, value))

    # Boundary 2 in 20 closes the one-track event 1, whose record shows in 42 at eight lanes and 46 at four.
    # Track boundary 3 comes in 27 and its cluster boundary in 34, once the buffer of event 1 is free. Boundaries
    # 4, 5 and 6 find the buffer of event 2 held. Boundary 5 comes before the record of event 1, so event 5
    # borrows the settings of event 3, and their copy is made once event 1 is scored. Boundary 7 in 88 comes
    # after that but before the last record of event 3, and takes its own settings, not the packet after it.
    cycles = prologue() + [PortCycle()] * 240
    cycles[8], cycles[9] = boundary(1), words(track.word(), cluster.word())
    cycles[20], cycles[21] = boundary(2), words(track.word(), cluster.word())
    cycles[22:25] = [words(track=track.word())] * 3
    cycles[25], cycles[27] = weight(0x20), words(track=model.boundary_word(3))
    cycles[28:36] = [words(track=track.word())] * 8
    cycles[34], cycles[35] = words(track.word(), model.boundary_word(3)), words(track.word(), cluster.word())
    cycles[36], cycles[37], cycles[38], cycles[50] = boundary(4), boundary(5), weight(0x40), boundary(6)
    cycles[88], cycles[89], cycles[90] = boundary(7), words(track.word(), cluster.word()), weight(0x80)
    cycles[150] = boundary(8)
    for lanes in (8, 4):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert not result.warnings
        assert [n for _, n, _ in epoch.refusals] == [4, 5, 6] and [n for _, n in epoch.early_discards] == [4, 5, 6]
        fifth, seventh = epoch.track_events[4], epoch.track_events[6]
        assert fifth.borrowed and fifth.settings.w_eta == 0x20
        assert not seventh.borrowed and seventh.opened < epoch.track_events[2].records[-1].pos
        # w_eta 16, 32, 64 or 128 against deta 10: 1600 / 256 = 6, 3200 / 256 = 12, 6400 / 256 = 25, 12800 / 256 = 50
        assert [(r.event, r.match.score, r.mismatch) for r in result.records] == \
            [(1, 6, False)] + [(2, 6, False)] * 4 + [(3, 12, False)] * 8 + [(7, 25, True)]
        # Passed on from event 5, the settings of event 3 would score event 7
        other = model.run(cycles, lanes, model.Options(borrow_from_waiting_copy=False))
        assert other.epochs[0].track_events[6].borrowed and other.records[-1].match.score == 12


def test_words_in_last_reset_cycles():
    track = Item(100, 100, 100, 0, 0, 5)
    cluster = Item(104, 100, 100, 0, 0)
    # rst_n rises in line 4, the block is in reset up to line 6 and line 7 is enabled cycle 0. Each line
    # puts its words on the port a cycle later, so lines 4 to 6 fill the last reset cycles and the
    # cycle before the transfer cycle of enabled cycle 0. Cluster boundary 7 comes in enabled cycle 3
    # after reset and has no partner, so its event is discarded before the first pairing.
    tails = [words(track=model.boundary_word(7)), words(track=model.config_word(0x04, 0)),
             words(cluster=model.boundary_word(8))]
    for tail in tails:
        cycles = [PortCycle(rst_n=0)] * 4 + [tail] * 3 + [PortCycle()] * 3
        cycles += [words(cluster=model.boundary_word(7)), PortCycle(), words(track.word(), cluster.word())]
        cycles += [PortCycle()] * 27 + [boundary(8), words(track.word(), cluster.word())]
        cycles += [PortCycle()] * 38 + [boundary(9)] + [PortCycle()] * 40
        result = model.run(cycles)
        # deta 4 scores 1, which matches under the reset threshold
        assert [(r.event, r.mismatch, r.matched) for r in result.records] == [(8, False, True)]
        assert [kind for _, kind, _ in result.epochs[0].discards] == ["cluster"]
        # Taken from line 5 on, the same words would change the records
        taken = model.run(cycles, options=model.Options(reset_end=1))
        assert [(r.event, r.mismatch, r.matched) for r in taken.records] != [(8, False, True)]


def test_configuration_takes_effect_next_event():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)

    def frame(number, packet):
        lines = [boundary(number), PortCycle(trk_valid=1, clu_valid=1, trk_data=track.word(),
                                              clu_data=cluster.word())]
        if packet:
            lines.append(PortCycle(trk_valid=1, trk_data=model.config_word(0x00, 0x0040)))
        return lines + [PortCycle()] * 30

    cycles = prologue() + frame(1, True) + frame(2, False) + frame(3, False) + [boundary(4)]
    cycles += [PortCycle()] * 30
    scores = [r.match.score for r in model.run(cycles).records]
    # w_eta 16 then 64 with w_phi 0: 1600 / 256 = 6, 6400 / 256 = 25
    assert scores == [6, 25, 25]


def tracks(count, first_ident=0):
    return [PortCycle(trk_valid=1, trk_data=Item(100, 100, 100, 0, 0, first_ident + i).word())
            for i in range(count)]


def test_queue_drop_and_sticky_flag():
    # Nothing leaves before the event is complete, so the tracks in 137 to 148 find 128 held
    cycles = prologue() + [boundary(1)] + tracks(140)
    cycles += [PortCycle()] * 20 + [boundary(2)] + [PortCycle()] * 600
    result = model.run(cycles)
    records = result.records
    assert len(records) == 128 and result.epochs[0].drops == list(range(137, 149))
    assert [r.track.ident for r in records] == list(range(128))
    assert all(r.track_overflow for r in records)
    assert result.epochs[0].skid_waits == 0


def test_two_full_events_fit():
    # Track boundary 2 in 548 with a burst of 64 right after it, and cluster boundary 2 in 556. Event 1
    # leaves from 560 on, so 14 of its tracks have left at eight lanes and 7 at four when the burst
    # ends in 612.
    cycles = prologue() + [boundary(1)] + tracks(64) + [PortCycle()] * 475
    cycles.append(PortCycle(trk_valid=1, trk_data=model.boundary_word(2)))
    cycles += tracks(64, 100)
    cycles[556] = replace(cycles[556], clu_valid=1, clu_data=model.boundary_word(2))
    cycles += [PortCycle()] * 475 + [boundary(3)] + [PortCycle()] * 600
    for lanes, most in ((8, 114), (4, 121)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert epoch.max_held == most and not epoch.drops and not result.warnings
        assert len(result.records) == 128 and not any(r.track_overflow for r in result.records)


def test_queue_place_freed_in_leave_cycle():
    cycles = prologue() + [boundary(1)] + tracks(128)
    # Event 1 is complete at 137, so its tracks leave at 141, 145, 149 and so on
    cycles.append(boundary(2))
    cycles += tracks(13, 200)
    cycles += [PortCycle()] * 30 + [boundary(3)] + [PortCycle()] * 600
    epoch = model.run(cycles).epochs[0]
    accepted = [t.arrival for t in epoch.track_events[1].tracks]
    assert accepted == [141, 145, 149] and len(epoch.drops) == 10
    epoch = model.run(cycles, options=model.Options(held_at_leave=True)).epochs[0]
    assert [t.arrival for t in epoch.track_events[1].tracks] == [142, 146, 150]


def test_cluster_drops():
    track = Item(100, 100, 100, 0, 0)
    cycles = prologue() + [boundary(1)]
    bins = [(1, 1)] * 9 + [(2, 1), (1, 1), (1, 2), (1, 2), (2, 2), (1, 2)]
    for i, (eta_bin, phi_bin) in enumerate(bins):
        cluster = Item(eta_bin * 64 + i, phi_bin * 64, 100, 0, 0)
        cycles.append(PortCycle(clu_valid=1, clu_data=cluster.word()))
    cycles.append(PortCycle(trk_valid=1, trk_data=track.word()))
    cycles += [PortCycle()] * 20 + [boundary(2)] + [PortCycle()] * 40
    result = model.run(cycles)
    event = result.epochs[0].cluster_events[0]
    assert event.dropped == 3 and len(event.bins[(1, 1)]) == 8 and len(event.bins[(1, 2)]) == 2
    assert result.records[0].cluster_overflow


def test_threshold_is_inclusive():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)
    cycles = prologue() + [boundary(1)]
    # 16 * 100 / 256 = 6, so the threshold of event 2 matches and that of event 3 does not
    for number, thresh in ((2, 6), (3, 5)):
        cycles.append(PortCycle(trk_valid=1, trk_data=model.config_word(0x04, thresh)))
        cycles += [PortCycle()] * 30 + [boundary(number)]
        cycles.append(PortCycle(trk_valid=1, clu_valid=1, trk_data=track.word(), clu_data=cluster.word()))
    cycles += [PortCycle()] * 30 + [boundary(4)] + [PortCycle()] * 30
    records = model.run(cycles).records
    assert [(r.event, r.match.score, r.matched) for r in records] == [(2, 6, True), (3, 6, False)]


def test_first_discard_sets_no_flag():
    track = Item(100, 100, 100, 0, 0)
    cycles = prologue()
    cycles.append(PortCycle(trk_valid=1, trk_data=model.boundary_word(5)))
    cycles += [PortCycle(trk_valid=1, trk_data=track.word())] + [PortCycle()] * 30
    for number in (6, 7, 8):
        cycles.append(boundary(number))
        cycles += [PortCycle(trk_valid=1, trk_data=track.word())] + [PortCycle()] * 30
    records = model.run(cycles).records
    # track event 5 is discarded before the first pairing, then 6 and 7 pair
    assert [(r.event, r.mismatch) for r in records] == [(6, False), (7, False)]


def test_mismatch_discards():
    track = Item(100, 100, 100, 0, 0)

    def frame(track_number, cluster_number):
        lines = [PortCycle(trk_valid=track_number is not None, clu_valid=cluster_number is not None,
                           trk_data=model.boundary_word(track_number or 0),
                           clu_data=model.boundary_word(cluster_number or 0))]
        lines.append(PortCycle(trk_valid=1, trk_data=track.word()))
        return lines + [PortCycle()] * 60

    # track boundary 3 is lost, cluster boundary 4 comes twice
    numbers = [(1, 1), (2, 2), (None, 3), (4, 4), (5, 4), (6, 6), (7, 7)]
    cycles = prologue()
    for track_number, cluster_number in numbers:
        cycles += frame(track_number, cluster_number)
    result = model.run(cycles)
    events = [(r.event, r.mismatch, r.checked) for r in result.records]
    # Track event 2 is closed by the lost boundary nine cycles after cluster boundary 3, after it took
    # the track of that frame. Cluster 3 and the second cluster 4 are discarded at their pairing. Track
    # event 5 is discarded against the open cluster event 6, a cycle after the second cluster 4, long
    # before event 6 is paired, so its leave times hold.
    assert events == [(1, False, True), (2, True, True), (2, True, True), (4, True, True),
                      (6, True, True)]
    assert [kind for _, kind, _ in result.epochs[0].discards] == ["cluster", "cluster"]
    assert result.epochs[0].early_discards == [(8 + 5 * 62 + 4, 5)]
    assert result.epochs[0].losses == [(8 + 2 * 62 + 9, "track", 2)]


# Lost boundaries

def frames(plan):
    """The prologue, then each entry: a list of lines, or a count of idle lines."""
    cycles = prologue()
    for entry in plan:
        cycles += entry if isinstance(entry, list) else [PortCycle()] * entry
    return cycles


def words(track=None, cluster=None):
    return PortCycle(trk_valid=track is not None, clu_valid=cluster is not None, trk_data=track or 0,
                     clu_data=cluster or 0)


def test_lost_cluster_boundary():
    track = Item(100, 100, 100, 0, 0)
    far = Item(110, 100, 100, 0, 0)
    near = Item(108, 100, 100, 0, 0)
    exact = Item(100, 100, 100, 0, 0)
    # Track boundary 7 in 70, and the cluster one never comes. The cluster in 78 still belongs to
    # cluster event 6, the one in 79 is ignored.
    cycles = frames([[boundary(6), words(track.word(), far.word())], 60, [words(track=model.boundary_word(7))],
                     7, [words(cluster=near.word())], [words(cluster=exact.word())],
                     [words(track=track.word())], 60, [boundary(8)], [words(track.word(), far.word())], 60,
                     [boundary(9)], 60])
    result = model.run(cycles)
    epoch = result.epochs[0]
    assert epoch.losses == [(79, "cluster", 6)]
    assert epoch.cluster_events[0].completed == 79 and epoch.cluster_events[0].stored == 2
    assert epoch.ignored["cluster"] == 1
    # Event 6 leaves at 79 + 4 with a score of 64 / 256 = 4 (deta 8 against 10). Track event 7 is
    # discarded in 144, when the fetch sees cluster event 8 open, three cycles after its boundary
    assert [(r.event, r.q, r.mismatch, r.match.score) for r in result.records] == \
        [(6, 83, True, 4), (8, 207, True, 6)]
    assert epoch.discards == [] and epoch.early_discards == [(144, 7)]


def test_partner_window():
    track = Item(100, 100, 100, 0, 0, 1)
    cluster = Item(100, 100, 100, 0, 0)

    def late(delay):
        plan = [[boundary(1), words(track.word(), cluster.word())], 60,
                [words(track=model.boundary_word(2), cluster=cluster.word())], delay - 1]
        plan += [[words(cluster=model.boundary_word(2))], [words(track.word(), cluster.word())], 60,
                 [boundary(3)], 60]
        return model.run(frames(plan))

    # Eight cycles late: partners
    result = late(8)
    assert result.epochs[0].losses == []
    assert [(r.event, r.mismatch) for r in result.records] == [(1, False), (2, False)]
    # Nine: cluster event 1 is closed as lost in 79, when the late boundary also opens cluster event 2.
    # That boundary has no partner either, so track event 2 is closed in 88 and its records carry the
    # flag, while the track boundary 3 opens an event as usual.
    result = late(9)
    epoch = result.epochs[0]
    assert epoch.losses == [(79, "cluster", 1), (88, "track", 2)]
    assert [(r.event, r.mismatch) for r in result.records] == [(1, True), (2, True)]
    assert epoch.cluster_events[0].completed == 79 and epoch.cluster_events[0].stored == 2


def test_second_boundary_restarts_wait():
    # Track boundaries 2 in 70 and 3 in 75, cluster boundary 3 in 83: partners of the second, and
    # nothing is lost
    plan = [[boundary(1)], 61, [words(track=model.boundary_word(2))], 4, [words(track=model.boundary_word(3))],
            7, [words(cluster=model.boundary_word(3))], 60, [boundary(4)], 60]
    epoch = model.run(frames(plan)).epochs[0]
    assert epoch.losses == []
    assert [(e.number, e.state) for e in epoch.track_events[:3]] == [(1, "paired"), (2, "discarded"),
                                                                     (3, "paired")]


def test_same_cycle_partner_after_restart():
    track = Item(100, 100, 100, 0, 0, 1)
    cluster = Item(104, 100, 100, 0, 0)

    def run(pattern):
        cycles = frames([[boundary(1), words(track.word(), cluster.word())], 190])
        stream_fields = {"track": ("trk_valid", "trk_data"), "cluster": ("clu_valid", "clu_data")}
        for line, stream, word in pattern + [(71, "cluster", cluster.word()), (77, "track", track.word()),
                                             (136, "track", model.boundary_word(3)),
                                             (136, "cluster", model.boundary_word(3))]:
            valid, data = stream_fields[stream]
            cycles[line] = replace(cycles[line], **{valid: 1, data: word})
        return model.run(cycles)

    def restart(waiting, other_at):
        other = "track" if waiting == "cluster" else "cluster"
        return run([(70, waiting, model.boundary_word(2)), (74, waiting, model.boundary_word(2)),
                    (74 + other_at, other, model.boundary_word(2))])

    # Cluster boundary 2 in 70 and again in 74, with track boundary 2 in 74: the second cluster boundary
    # restarts the wait and the track boundary of its own cycle is its partner, so nothing is lost. The
    # repeated boundary finds the buffer of event 1 held and opens nothing, so track event 2 is scored
    # with the 4-cycle cluster event 2 once boundary 3 closes it, in 136 + 3.
    result = restart("cluster", 0)
    assert result.epochs[0].losses == []
    assert [(r.event, r.q, r.mismatch, r.match.found) for r in result.records] == \
        [(1, 77, False, True), (2, 139, False, True)]
    # The same with the streams swapped, and with the other boundary one cycle after the restart
    assert restart("track", 0).epochs[0].losses == []
    for waiting in ("cluster", "track"):
        assert restart(waiting, 1).epochs[0].losses == [], waiting
    # One cycle before the restart, the other boundary is the partner of the first one, so the restarted
    # wait runs out and the other stream closes event 2 as lost in 74 + 9
    result = restart("cluster", -1)
    assert result.epochs[0].losses == [(83, "track", 2)]
    assert [(r.event, r.q, r.mismatch) for r in result.records] == [(1, 76, False), (2, 86, True)]
    assert restart("track", -1).epochs[0].losses == [(83, "cluster", 2)]
    # Both streams repeat boundary 2 in one cycle, after partners in one cycle or one apart
    for first_track in (70, 71):
        pattern = [(70, "cluster", model.boundary_word(2)), (first_track, "track", model.boundary_word(2)),
                   (74, "cluster", model.boundary_word(2)), (74, "track", model.boundary_word(2))]
        assert run(pattern).epochs[0].losses == [], first_track


def test_lost_track_boundary_and_packet_while_ignoring():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)
    packet = words(track=model.config_word(0x00, 0x0040))
    # Cluster boundary 2 in 70, track event 1 is closed in 79, the track in 79 is ignored and the packet
    # in 80 is used by event 3
    plan = [[boundary(1), words(track.word(), cluster.word())], 60, [words(cluster=model.boundary_word(2))],
            8, [words(track=track.word())], [packet], 60, [boundary(3), words(track.word(), cluster.word())], 60,
            [boundary(4)], 60]
    result = model.run(frames(plan))
    epoch = result.epochs[0]
    assert epoch.losses == [(79, "track", 1)] and epoch.ignored["track"] == 1
    assert epoch.discards == [(141, "cluster", 2)]
    # w_eta 16 then 64: 1600 / 256 = 6, 6400 / 256 = 25
    assert [(r.event, r.q, r.mismatch, r.match.score) for r in result.records] == \
        [(1, 82, True, 6), (3, 207, True, 25)]


def test_settings_held_when_boundaries_crowd():
    track = Item(100, 100, 100, 0, 0)
    cluster = Item(110, 100, 100, 0, 0)
    # Track boundary 2 in 20 has no partner, so cluster event 1 closes in 29 and its track leaves in 33.
    # Boundary 3 comes before that, in 30, and the packet right after it is for event 4 only.
    plan = [[boundary(1), words(track.word(), cluster.word()), words(track=model.config_word(0x00, 0x0040))],
            9, [words(track=model.boundary_word(2))], 9,
            [boundary(3), words(track=model.config_word(0x00, 0x0080)), words(track.word(), cluster.word())],
            27, [boundary(4), words(track.word(), cluster.word())], 20, [boundary(5)], 40]
    result = model.run(frames(plan))
    assert result.epochs[0].losses == [(29, "cluster", 1)]
    assert [e.state for e in result.epochs[0].track_events[:4]] == ["paired", "discarded", "paired", "paired"]
    # w_eta 16, then 64 from event 2 on and 128 from event 4: 1600 / 256 = 6, 6400 / 256 = 25, 12800 / 256 = 50
    assert [(r.event, r.q, r.mismatch, r.match.score) for r in result.records[:1]] == [(1, 33, True, 6)]
    assert [(r.event, r.mismatch, r.match.score) for r in result.records[1:]] == [(3, True, 25), (4, False, 50)]



# Closed events in the queue

def tracked(ident):
    return words(track=Item(100, 100, 100, 0, 0, ident).word())


def eleven_tracks(cluster):
    # Event 1 from cycle 8, with tracks 0 to 10 and one cluster, and idle cycles after it
    cycles = prologue() + [PortCycle()] * 340
    cycles[8] = boundary(1)
    for line in range(9, 20):
        cycles[line] = tracked(line - 9)
    cycles[9] = replace(cycles[9], clu_valid=1, clu_data=cluster.word())
    return cycles


def test_track_boundary_finds_four_waiting():
    cluster = Item(104, 100, 100, 0, 0)
    # Track boundaries 2 to 5 close events 1 to 4, which wait: event 1 for its cluster close, the others for
    # cluster events that never come. Boundary 6 in 28 finds four waiting and opens nothing, so the track in 29
    # joins event 5, and it is still the partner of cluster boundary 5 in 30. Once cluster event 5 is open,
    # events 2 to 4 are discarded early, in 36, 38 and 40, which flags event 5's first record. Track boundary 7
    # in 100 closes event 5.
    cycles = prologue() + [PortCycle()] * 212
    cycles[8], cycles[9] = boundary(1), words(Item(100, 100, 100, 0, 0, 1).word(), cluster.word())
    for number, line in ((2, 20), (3, 22), (4, 24), (5, 26), (6, 28)):
        cycles[line] = words(track=model.boundary_word(number))
    cycles[27], cycles[29] = tracked(51), tracked(52)
    cycles[30], cycles[31] = words(cluster=model.boundary_word(5)), words(cluster=cluster.word())
    cycles[100], cycles[104], cycles[160] = words(track=model.boundary_word(7)), words(cluster=model.boundary_word(7)), \
        boundary(8)
    for lanes in (8, 4):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert [(r.event, r.track.ident, r.mismatch) for r in result.records] == \
            [(1, 1, False), (5, 51, True), (5, 52, False)]
        assert result.records[0].q == 34 and all(r.match.found for r in result.records)
        assert epoch.kept_open == [(28, "boundary", 6)] and epoch.losses == [] and not result.warnings
        assert [e.number for e in epoch.track_events] == [1, 2, 3, 4, 5, 7, 8]
        # Opened at every boundary, event 6 would take the second track and be discarded
        other = model.run(cycles, lanes, model.Options(closed_event_limit=False))
        assert [(r.event, r.track.ident) for r in other.records] == [(1, 1), (5, 51)]


def test_lost_close_finds_four_waiting():
    cluster = Item(104, 100, 100, 0, 0)
    # Event 1 has 11 tracks that leave from 24 on. Cluster boundary 3 closes cluster event 2, which pairs, and
    # finds the buffer of event 1 held, so the cluster stream has no open event. Track boundary 5 makes four
    # closed events wait, and boundary 6 opens nothing. The lone cluster boundary 7 in 40 is refused too, and
    # the track stream's lost close in 49 finds four waiting: event 5 stays open and unflagged, but the tracks
    # in 49 and 50 are ignored. Boundary 8 in 55 opens nothing either, so the track in 57 joins event 5 again.
    # Track boundary 9 closes it as cluster boundary 5 opens its cluster event, and at the pairing in 214
    # events 3 and 4 are discarded.
    cycles = eleven_tracks(cluster)
    cycles[20], cycles[21] = boundary(2), words(Item(100, 100, 100, 0, 0, 20).word(), cluster.word())
    cycles[22] = boundary(3)
    for number, line in ((4, 24), (5, 26), (6, 28)):
        cycles[line] = words(track=model.boundary_word(number))
    cycles[27], cycles[29], cycles[48], cycles[49], cycles[50] = [tracked(ident) for ident in (51, 52, 53, 54, 55)]
    cycles[40] = words(cluster=model.boundary_word(7))
    cycles[55], cycles[57] = boundary(8), tracked(56)
    cycles[150], cycles[151] = words(model.boundary_word(9), model.boundary_word(5)), words(cluster=cluster.word())
    cycles[210], cycles[211] = words(track=model.boundary_word(10)), tracked(60)
    cycles[214], cycles[215] = words(cluster=model.boundary_word(10)), words(cluster=cluster.word())
    cycles[270] = boundary(11)
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert [(r.event, r.track.ident, r.mismatch) for r in result.records] == \
            [(1, i, False) for i in range(11)] + [(2, 20, False), (5, 51, True), (5, 52, False), (5, 53, False),
                                                  (5, 56, False), (10, 60, True)]
        assert [r.q for r in result.records[:12]] == [24 + beats * k for k in range(12)]
        assert epoch.kept_open == [(28, "boundary", 6), (49, "lost", 5), (55, "boundary", 8)]
        assert epoch.losses == [(37, "cluster", None), (49, "track", 5)] and epoch.ignored["track"] == 2
        assert epoch.refusals == [(22, 3, 0), (40, 7, 0), (55, 8, 0)] and not result.warnings
        # Without the limit the lost close ends event 6 and boundary 8 opens its own event
        other = model.run(cycles, lanes, model.Options(closed_event_limit=False))
        assert [r.track.ident for r in other.records if r.event == 5] == [51]
        assert (49, "track", 6) in other.epochs[0].losses


def test_early_discard_against_open_cluster_event():
    cluster = Item(104, 100, 100, 0, 0)
    # Event 1 has 11 tracks. Track boundary 2 comes without a partner, so cluster event 1 is closed as lost in
    # 29 and pairs, and event 1 leaves from 33 on. Track boundary 3 and cluster boundary 5 in 40 are partners,
    # and cluster event 5 is the cluster stream's open event. Two cycles after the last track of event 1 has
    # left, the fetch discards event 2, which has no tracks, and the open event 3 two cycles after that. Event
    # 5 then pairs with cluster event 5, and its first record carries the flag.
    cycles = eleven_tracks(cluster)
    cycles[20] = words(track=model.boundary_word(2))
    cycles[40], cycles[41] = words(model.boundary_word(3), model.boundary_word(5)), tracked(30)
    cycles[140], cycles[141] = words(model.boundary_word(5), model.boundary_word(6)), tracked(50)
    cycles[200], cycles[260] = boundary(6), boundary(7)
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        last = 33 + 10 * beats
        assert epoch.losses == [(29, "cluster", 1)]
        assert [r.q for r in result.records[:11]] == [33 + beats * k for k in range(11)]
        assert epoch.early_discards == [(last + 2, 2), (last + 4, 3)] and not epoch.discards
        assert [(r.event, r.track.ident, r.mismatch, r.q) for r in result.records[11:]] == [(5, 50, True, 203)]
        assert all(r.checked for r in result.records) and not result.warnings
        # Compared with complete cluster events only, both wait for cluster event 5 to complete
        other = model.run(cycles, lanes, model.Options(early_discard=False))
        assert other.epochs[0].discards == [(140, "track", 2), (140, "track", 3)]


def test_boundary_without_open_event_opens_one():
    cluster = Item(104, 100, 100, 0, 0)
    # As in the lost close test above, but track boundary 4 in 24 leaves three closed events waiting, and the
    # lost close in 45 makes event 4 the fourth and leaves no open event. Track boundary 8 five cycles later,
    # or in the same cycle, opens event 8 all the same, and its track gives a record.
    for gap in (5, 0):
        cycles = eleven_tracks(cluster)
        cycles[20], cycles[21] = boundary(2), words(Item(100, 100, 100, 0, 0, 20).word(), cluster.word())
        cycles[22] = boundary(3)
        cycles[24], cycles[25] = words(track=model.boundary_word(4)), tracked(40)
        cycles[36] = words(cluster=model.boundary_word(7))
        cycles[45 + gap], cycles[47 + gap] = boundary(8), tracked(80)
        cycles[150], cycles[151] = words(model.boundary_word(9), model.boundary_word(8)), words(cluster=cluster.word())
        cycles[210], cycles[211] = boundary(10), words(Item(100, 100, 100, 0, 0, 100).word(), cluster.word())
        cycles[270] = boundary(11)
        for lanes in (8, 4):
            result = model.run(cycles, lanes)
            epoch = result.epochs[0]
            assert epoch.losses == [(33, "cluster", None), (45, "track", 4)]
            assert epoch.opened_full == [(45 + gap, 8)] and not epoch.kept_open and not result.warnings
            assert [(r.event, r.track.ident, r.mismatch) for r in result.records[11:]] == \
                [(2, 20, False), (8, 80, True), (10, 100, True)]
            other = model.run(cycles, lanes, model.Options(open_when_none=False))
            assert 80 not in [r.track.ident for r in other.records]


def test_early_discard_frees_a_place():
    cluster = Item(104, 100, 100, 0, 0)
    # Track boundaries 2 to 5 close events 1 to 4 before the cluster stream has seen a boundary, so four wait
    # and track boundary 6 in 40 opens nothing. Its partner, cluster boundary 2, opens the cluster stream's open
    # event, and the fetch discards event 1 against it in 43, before the first pairing. That frees a place, so
    # track boundary 7 in 60 closes event 5 and opens event 7. Cluster boundary 7 in 62 completes cluster event
    # 2, which pairs, and events 3, 4 and 5 are then discarded against cluster event 7, which flags the record of
    # event 7. Had event 1 kept its place, event 5 would stay open in 60 and take track 70 with it.
    cycles = prologue() + [PortCycle()] * 232
    for number, line in ((1, 8), (2, 10), (3, 12), (4, 14), (5, 16)):
        cycles[line] = words(track=model.boundary_word(number))
    cycles[9], cycles[11], cycles[17] = tracked(1), tracked(2), tracked(5)
    cycles[40], cycles[41] = words(model.boundary_word(6), model.boundary_word(2)), \
        words(Item(100, 100, 100, 0, 0, 6).word(), cluster.word())
    cycles[60], cycles[61] = words(track=model.boundary_word(7)), tracked(70)
    cycles[62], cycles[63] = words(cluster=model.boundary_word(7)), words(cluster=cluster.word())
    cycles[120], cycles[180] = boundary(8), boundary(9)
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert epoch.kept_open == [(40, "boundary", 6)] and epoch.losses == [(25, "cluster", None)]
        assert epoch.early_discards == [(43, 1), (68, 3), (70, 4), (72, 5)] and not epoch.discards
        assert [(e.number, e.closed, e.state) for e in epoch.track_events] == \
            [(1, 10, "discarded"), (2, 12, "paired"), (3, 14, "discarded"), (4, 16, "discarded"),
             (5, 60, "discarded"), (7, 120, "paired"), (8, 180, "paired"), (9, None, "waiting")]
        assert [(r.event, r.track.ident, r.mismatch, r.checked) for r in result.records] == \
            [(2, 2, False, True), (7, 70, True, False)]
        assert [(r.q, r.pos) for r in result.records[:1]] == [(66, 66 + 14 + beats)]
        assert all(r.match.found for r in result.records) and not result.warnings
        # Event 2 is not scored by 60, so event 7 takes the settings of event 4 and its leave time is open
        assert epoch.track_events[5].borrowed


def test_event_of_128_tracks():
    # Event 1 fills the queue with 128 tracks and leaves from 141 on. Event 2 sends 20 while event 1 is still
    # held, and its boundary in 1300 comes after the last track of event 1 has left at both lane counts.
    cycles = prologue() + [boundary(1)] + tracks(128) + [boundary(2)] + [PortCycle()] * 162 + tracks(20, 200)
    cycles += [PortCycle()] * 980 + [boundary(3)] + [PortCycle()] * 300
    assert len(cycles) == 1601
    for lanes, beats in ((8, 4), (4, 8)):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert epoch.max_held == 128 and not epoch.drops and not result.warnings
        assert [r.track.ident for r in result.records] == list(range(128)) + list(range(200, 220))
        assert [r.q for r in result.records] == [141 + beats * k for k in range(128)] + \
            [1304 + beats * k for k in range(20)]
        assert all(r.checked and not r.track_overflow for r in result.records)


def test_discard_takes_the_skid():
    cluster = Item(104, 100, 100, 0, 0)
    # Track event 1 holds 125 tracks, 61 of them in the skid, when track boundary 2 closes it in 200. Its
    # partner opens cluster event 2 in 201, and the fetch discards event 1 against it in 204. Every track of
    # event 1 leaves in 205 and counts as held up to then, so the third track of event 2, in 205, finds 128
    # held and is dropped, and the one in 206 is taken. The next comparison can come in 207.
    cycles = prologue() + [words(track=model.boundary_word(1))] + tracks(125) + [PortCycle()] * 66
    cycles += [words(track=model.boundary_word(2)), words(cluster=model.boundary_word(2))]
    cycles += tracks(5, 300) + [PortCycle()] * 93 + [boundary(3)] + [PortCycle()] * 60 + [boundary(4)]
    cycles += [PortCycle()] * 100
    cycles[203] = replace(cycles[203], clu_valid=1, clu_data=cluster.word())
    for lanes in (8, 4):
        result = model.run(cycles, lanes)
        epoch = result.epochs[0]
        assert epoch.early_discards == [(204, 1)] and epoch.drops == [205]
        assert epoch.track_events[0].fetched == 204 and epoch.free_after(epoch.track_events[0]) == 207
        assert [(r.track.ident, r.q, r.track_overflow, r.mismatch) for r in result.records] == \
            [(ident, 304 + k * 32 // lanes, True, False) for k, ident in enumerate((300, 301, 302, 304))]
        assert all(r.checked and r.match.found for r in result.records) and not result.warnings


def test_waiting_event_keeps_its_own_settings():
    cluster = Item(104, 100, 100, 0, 0)

    def penalty(value):
        flat = Settings(w_eta=0, w_phi=0, w_shape0=0, w_shape1=0, penalty=(value,) * 32)
        return [words(track=model.config_word(address, data)) for address, data in flat.packets()]

    # Events 1 and 2 take descriptors 0 and 1, and events 3 to 7 take 2, 3, 0, 1 and 2. Track boundaries 5, 6
    # and 7 come alone, each after its own penalty. Boundary 7 comes in 280, after the last record of event 3
    # and while event 4 still has tracks in the queue, at both lane counts. Event 5 still waits for cluster
    # boundary 6, so it keeps its own settings, and event 7 takes its own.
    cycles = prologue() + [PortCycle()] * 1592
    for number, line in ((1, 10), (2, 20), (3, 100), (4, 120)):
        cycles[line], cycles[line + 2] = boundary(number), tracked(line)
    cycles[11], cycles[21] = words(cluster=cluster.word()), words(cluster=cluster.word())
    cycles[101:117] = [tracked(line) for line in range(101, 117)]
    cycles[121:151] = [tracked(line) for line in range(121, 151)]
    for number, line, value in ((5, 190, 2000), (6, 232, 3000), (7, 280, 4000)):
        cycles[line - 39:line - 2] = penalty(value)
        cycles[line], cycles[line + 2] = words(track=model.boundary_word(number)), tracked(1000 + number)
    for number, line in ((5, 400), (6, 700), (7, 1000), (8, 1300)):
        cycles[line], cycles[line + 1] = words(cluster=model.boundary_word(number)), words(cluster=cluster.word())
    for lanes in (8, 4):
        result = model.run(cycles, lanes)
        events = {e.number: e for e in result.epochs[0].track_events}
        assert events[4].records[-1].q >= 280 > events[3].records[-1].pos and events[5].paired_at > 280
        assert [(r.event, r.match.score, r.mismatch) for r in result.records if r.event >= 5] == \
            [(5, 2000, False), (6, 3000, False), (7, 4000, True)]
        assert all(r.checked for r in result.records) and not result.warnings

if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failures else 0)
