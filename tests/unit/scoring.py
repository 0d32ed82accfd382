"""Bit-exact scoring of one track against its cluster slots."""


def segment_base(k):
    """floor(1024 * log2(1 + k / 16)) in integers: the largest n with 2**n * 16**1024 <= (16 + k)**1024."""
    limit = (16 + k) ** 1024
    scale = 16 ** 1024
    n = 0
    while (2 ** (n + 1)) * scale <= limit:
        n += 1
    return n


BASE = [segment_base(k) for k in range(17)]


def log2q(x):
    if x == 0:
        return 0
    p = x.bit_length() - 1
    m = (x << (15 - p)) % 32768
    s = m // 2048
    t = m % 2048
    f = BASE[s] + ((BASE[s + 1] - BASE[s]) * t) // 2048
    return 64 * p + f // 16


def fields(word):
    return {
        "eta": (word >> 52) & 0x3FF,
        "phi": (word >> 42) & 0x3FF,
        "energy": (word >> 26) & 0xFFFF,
        "shape0": (word >> 20) & 0x3F,
        "shape1": (word >> 14) & 0x3F,
    }


def slot_result(track, cluster, cfg):
    """Window test and unsaturated-then-saturated score of one cluster for one track."""
    deta = cluster["eta"] - track["eta"]
    dphi = ((cluster["phi"] - track["phi"] + 512) % 1024) - 512
    inside = abs(deta) <= cfg["win_eta"] and abs(dphi) <= cfg["win_phi"]
    ae = min(abs(deta), 255)
    ap = min(abs(dphi), 255)
    pos = (cfg["w_eta"] * ae * ae + cfg["w_phi"] * ap * ap) // 256
    shape = (cfg["w_shape0"] * abs(cluster["shape0"] - track["shape0"])
             + cfg["w_shape1"] * abs(cluster["shape1"] - track["shape1"]))
    dlog = log2q(cluster["energy"]) - log2q(track["energy"])
    index = min(max(dlog // 32 + 16, 0), 31)
    total = pos + shape + cfg["penalty"][index]
    return inside, min(total, 65535), total


def best(candidates):
    """candidates: list of (is_candidate, score) by slot. Returns found, score, slot."""
    found = False
    best_score = 0xFFFF
    best_slot = 0
    for slot, (cand, score) in enumerate(candidates):
        if cand and (not found or score < best_score):
            found = True
            best_score = score
            best_slot = slot
    return found, best_score, best_slot
