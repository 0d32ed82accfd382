"""Randomized check of the scoring lanes and the select unit against the scoring model, at 8 and 4 lanes."""
import argparse
import os
import random
import subprocess
import sys

from scoring import best, fields, log2q, slot_result

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

SPECIAL_ENERGIES = [0, 1, 2, 3, 255, 256, 32767, 32768, 65534, 65535] + [1 << k for k in range(16)] + [(1 << k) - 1 for k in range(2, 16)]
RESET_SETTINGS = {"w_eta": 16, "w_phi": 16, "w_shape0": 4, "w_shape1": 4, "win_eta": 1023, "win_phi": 1023, "penalty": [0] * 32}


def settings(rng, kind):
    if kind == "reset":
        return dict(RESET_SETTINGS, penalty=list(RESET_SETTINGS["penalty"]))
    cfg = {
        "w_eta": rng.randrange(256),
        "w_phi": rng.randrange(256),
        "w_shape0": rng.randrange(256),
        "w_shape1": rng.randrange(256),
        "win_eta": rng.choice([rng.randrange(1024), rng.randrange(64), 1023, 0, 255, 256]),
        "win_phi": rng.choice([rng.randrange(1024), rng.randrange(64), 1023, 512, 511, 0]),
        "penalty": [rng.randrange(65536) if rng.random() < 0.5 else rng.randrange(4096) for _ in range(32)],
    }
    if kind == "saturate":
        for name in ("w_eta", "w_phi", "w_shape0", "w_shape1"):
            cfg[name] = rng.randrange(200, 256)
        cfg["penalty"] = [rng.randrange(30000, 65536) for _ in range(32)]
        cfg["win_eta"] = 1023
        cfg["win_phi"] = 1023
    elif kind == "narrow":
        cfg["win_eta"] = rng.randrange(40)
        cfg["win_phi"] = rng.randrange(40)
    elif kind == "edge":
        # shape0 weight 1 lets a crafted cluster land on any sum near the saturation point
        cfg["w_shape0"] = 1
        cfg["win_eta"] = 1023
        cfg["win_phi"] = 1023
        cfg["penalty"] = [65535 - rng.randrange(61) for _ in range(32)]
    elif kind == "zero":
        for name in ("w_eta", "w_phi", "w_shape0", "w_shape1", "win_eta", "win_phi"):
            cfg[name] = 0
        cfg["penalty"] = [rng.choice([0, 65535, rng.randrange(65536)]) for _ in range(32)]
    return cfg


def energy(rng):
    return rng.choice(SPECIAL_ENERGIES) if rng.random() < 0.3 else rng.randrange(65536)


def word(eta, phi, e, s0, s1, top, low):
    return (top << 62) | (eta << 52) | (phi << 42) | (e << 26) | (s0 << 20) | (s1 << 14) | low


def near(rng, value, spread, wrap):
    v = value + rng.randint(-spread, spread)
    return v % 1024 if wrap else min(max(v, 0), 1023)


def cluster(rng, track, cfg, kind):
    eta = rng.randrange(1024)
    phi = rng.randrange(1024)
    s0 = rng.randrange(64)
    s1 = rng.randrange(64)
    e = energy(rng)
    if kind == "near":
        spread = rng.choice([3, 20, 300, max(cfg["win_eta"], cfg["win_phi"]) + 2])
        eta = near(rng, track["eta"], spread, False)
        phi = near(rng, track["phi"], spread, True)
        if rng.random() < 0.3:
            e = min(max(track["energy"] + rng.randint(-64, 64), 0), 65535)
    elif kind == "window":
        eta = track["eta"] + rng.choice([1, -1]) * (cfg["win_eta"] + rng.choice([0, 1]))
        if not 0 <= eta <= 1023:
            eta = track["eta"]
        dphi = rng.choice([cfg["win_phi"], cfg["win_phi"] + 1, 511, 512, 255, 256])
        phi = (track["phi"] + rng.choice([1, -1]) * dphi) % 1024
    elif kind == "crafted":
        # position 0, penalty index 16, shape0 residual picked to land near 65535
        eta = track["eta"]
        phi = track["phi"]
        e = track["energy"]
        s1 = track["shape1"]
        target = 65535 + rng.choice([-2, -1, 0, 1, 2]) - cfg["penalty"][16]
        target = min(max(target, 0), 63)
        if track["shape0"] + target < 64:
            s0 = track["shape0"] + target
        elif track["shape0"] >= target:
            s0 = track["shape0"] - target
        else:
            s0 = 63
    return word(eta, phi, e, s0, s1, rng.randrange(4), rng.randrange(1 << 14))


def track_case(rng, cfg, phase_kind):
    track = {
        "eta": rng.choice([rng.randrange(1024), 0, 1023, 512]),
        "phi": rng.choice([rng.randrange(1024), 0, 1023, 511]),
        "energy": energy(rng),
        "shape0": rng.randrange(64),
        "shape1": rng.randrange(64),
    }
    style = rng.choice(["mixed", "mixed", "mixed", "ties", "empty", "single", "dense"])
    kinds = ["random", "near", "near", "window"] + (["crafted"] * 3 if phase_kind == "edge" else [])
    records = []
    stored = []
    for slot in range(32):
        if style == "ties" and slot > 0 and rng.random() < 0.8:
            records.append(records[rng.randrange(min(slot, 3))] ^ (rng.randrange(4) << 62))
        elif style == "mixed" and slot > 0 and rng.random() < 0.15:
            records.append(records[rng.randrange(slot)])
        else:
            records.append(cluster(rng, track, cfg, rng.choice(kinds)))
        if style == "empty":
            stored.append(0)
        elif style == "single":
            stored.append(int(slot == rng.randrange(32)))
        elif style == "dense":
            stored.append(1)
        else:
            stored.append(int(rng.random() < 0.85))
    return track, records, stored


def generate(out, seed, tracks_per_phase, phases):
    rng = random.Random(seed)
    kinds = ["reset", "random", "saturate", "narrow", "edge", "zero"]
    phase_list = [kinds[p] if p < len(kinds) else rng.choice(kinds[1:]) for p in range(phases)]
    settings_words = []
    stall = []
    track_words = []
    slot_words = []
    hits = {"candidates": 0, "saturated": 0, "at_limit": 0, "found": 0, "not_found": 0, "tied_best": 0,
            "index_0": 0, "index_31": 0, "window_edge_in": 0}
    reset_points = set(rng.sample(range(1, phases * tracks_per_phase), 3))
    for p, kind in enumerate(phase_list):
        cfgs = [settings(rng, kind), settings(rng, kind)]
        for cfg in cfgs:
            value = cfg["w_eta"] | cfg["w_phi"] << 8 | cfg["w_shape0"] << 16 | cfg["w_shape1"] << 24
            value |= cfg["win_eta"] << 32 | cfg["win_phi"] << 42
            for k, entry in enumerate(cfg["penalty"]):
                value |= entry << (52 + 16 * k)
            settings_words.append(f"{value:0141x}")
        stall.append(f"{[0, 10, 35][p % 3]:02x}")
        for _ in range(tracks_per_phase):
            copy = rng.randrange(2)
            cfg = cfgs[copy]
            track, records, stored = track_case(rng, cfg, kind)
            results = []
            for record, is_stored in zip(records, stored):
                c = fields(record)
                inside, score, total = slot_result(track, c, cfg)
                cand = bool(is_stored and inside)
                results.append((cand, score))
                if cand:
                    hits["candidates"] += 1
                    hits["saturated"] += total > 65535
                    hits["at_limit"] += total in (65534, 65535, 65536)
                    dlog = log2q(c["energy"]) - log2q(track["energy"])
                    hits["index_0"] += dlog // 32 + 16 <= 0
                    hits["index_31"] += dlog // 32 + 16 >= 31
                    deta = abs(c["eta"] - track["eta"])
                    hits["window_edge_in"] += deta == cfg["win_eta"]
                slot_words.append(f"{(score << 66) | (int(cand) << 65) | (is_stored << 64) | record:021x}")
            found, best_score, best_slot = best(results)
            hits["found" if found else "not_found"] += 1
            hits["tied_best"] += found and sum(1 for cand, s in results if cand and s == best_score) > 1
            gap = rng.choice([0, 0, 0, 0, 1, 2, 3, rng.randrange(13)])
            index = len(track_words)
            value = gap | copy << 8 | int(index in reset_points) << 9
            value |= track["eta"] << 10 | track["phi"] << 20 | log2q(track["energy"]) << 30
            value |= track["shape0"] << 40 | track["shape1"] << 46
            value |= int(found) << 52 | best_score << 53 | best_slot << 69 | p << 74
            track_words.append(f"{value:020x}")
    os.makedirs(out, exist_ok=True)
    for name, lines in (("settings", settings_words), ("stall", stall), ("tracks", track_words), ("slots", slot_words)):
        with open(os.path.join(out, name + ".hex"), "w") as f:
            f.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "counts.hex"), "w") as f:
        f.write(f"{len(track_words):08x}\n{len(phase_list):08x}\n")
    return len(track_words), hits


def find_source(dirs, name):
    for d in dirs:
        path = os.path.join(d, name)
        if os.path.exists(path):
            return path
    sys.exit(f"{name} not found in {dirs}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"), help="folder for vectors and builds")
    parser.add_argument("--rtl", action="append", help="source folders, searched in order (default rtl/)")
    parser.add_argument("--cells", default=os.path.join(ROOT, "sim"), help="folder of cell simulation models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--phases", type=int, default=18)
    parser.add_argument("--tracks", type=int, default=200, help="tracks per settings phase")
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 4])
    args = parser.parse_args()
    dirs = args.rtl or [os.path.join(ROOT, "rtl")]

    vectors = os.path.join(args.out, "lane_select")
    count, hits = generate(vectors, args.seed, args.tracks, args.phases)
    print(f"{count} tracks, seed {args.seed}: " + ", ".join(f"{k} {v}" for k, v in hits.items()))

    sources = [find_source(dirs, n) for n in ("tkl_pkg.sv", "tkl_clock_gate.sv", "tkl_log2.sv", "tkl_lane.sv", "tkl_select.sv")]
    sources.append(os.path.join(HERE, "tkl_lane_select_tb.sv"))
    status = 0
    for lanes in args.lanes:
        build = os.path.join(args.out, f"lane_select_obj_{lanes}")
        compile_cmd = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--x-initial", "unique",
                       "--top-module", "tkl_lane_select_tb", f"-GLANES={lanes}", "-Mdir", build,
                       "-y", args.cells] + sources
        if subprocess.run(compile_cmd, stdout=subprocess.DEVNULL).returncode != 0:
            print(f"lanes {lanes}: BENCH FAIL (build)")
            status = 1
            continue
        run = subprocess.run([os.path.join(build, "Vtkl_lane_select_tb"), f"+vectors={vectors}",
                              "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                             capture_output=True, text=True)
        print(run.stdout, end="")
        print(run.stderr, end="", file=sys.stderr)
        if run.returncode != 0 or "BENCH PASS" not in run.stdout.splitlines():
            status = 1
    print("ALL PASS" if status == 0 else "SOME FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
