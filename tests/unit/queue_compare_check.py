"""Lockstep check of the derivative's track queue (q128/rtl) against release 2.1's (rtl/)."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
QUEUE = "tkl_track_queue.sv"

# Regimes that the seeds together must reach, as (counter, least value, what it shows)
REGIMES = [
    ("held_max", 128, "128 tracks held"),
    ("steps_at_128", 100, "steps with 128 held"),
    ("drops", 1, "tracks dropped"),
    ("discard_skid", 100, "discard steps while 2.1's skid holds words"),
    ("open_discard", 50, "discard steps of an open event"),
    ("discard_b2b", 10, "discards back to back"),
    ("discards", 100, "discarded events"),
    ("issues", 1000, "tracks read"),
    ("cuts", 50, "lost boundaries"),
    ("resets", 2, "resets"),
]


def renamed(source, target, name):
    """A copy of `source` whose module tkl_track_queue is called `name`, since both queues have that name."""
    with open(source) as f:
        text = f.read()
    text, count = re.subn(r"\bmodule\s+tkl_track_queue\b", f"module {name}", text)
    if count != 1:
        sys.exit(f"{source}: expected one module tkl_track_queue, found {count}")
    with open(target, "w") as f:
        f.write(text)
    return target


def sources(release, derivative, out):
    """Release 2.1's queue with its register file wrapper, the derivative's queue with the other files of its
    folder, the common package and clock gate, and the macro models. A file that both folders hold but the
    queue must be identical in both."""
    files = [os.path.join(release, "tkl_pkg.sv"), os.path.join(release, "tkl_clock_gate.sv"),
             os.path.join(release, "tkl_rf_64x64.sv")]
    files.append(renamed(os.path.join(release, QUEUE), os.path.join(out, "tkl_track_queue_r21.sv"),
                         "tkl_track_queue_r21"))
    files.append(renamed(os.path.join(derivative, QUEUE), os.path.join(out, "tkl_track_queue_q128.sv"),
                         "tkl_track_queue_q128"))
    for name in sorted(os.listdir(derivative)):
        if not name.endswith(".sv") or name == QUEUE:
            continue
        path = os.path.join(derivative, name)
        if os.path.exists(os.path.join(release, name)):
            with open(path) as a, open(os.path.join(release, name)) as b:
                if a.read() != b.read():
                    sys.exit(f"{path} differs from release 2.1's file of that name")
            continue
        files.append(path)
    sim = os.path.join(ROOT, "sim")
    files += sorted(os.path.join(sim, n) for n in os.listdir(sim) if n.endswith((".v", ".sv")))
    files.append(os.path.join(HERE, "tkl_queue_compare_tb.sv"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"), help="folder for the copies and the build")
    parser.add_argument("--release-rtl", default=os.path.join(ROOT, "rtl"), help="release 2.1's RTL folder")
    parser.add_argument("--derivative-rtl", default=os.path.join(ROOT, "q128", "rtl"),
                        help="folder of the derivative's tkl_track_queue.sv and its wrapper")
    parser.add_argument("--seeds", default="1,2,3,4,5,6", help="seeds, separated by commas")
    parser.add_argument("--steps", type=int, default=150000, help="enabled steps of each seed")
    args = parser.parse_args()

    out = os.path.join(args.out, "queue_compare")
    os.makedirs(out, exist_ok=True)
    build = os.path.join(out, "obj")
    # With --assert, assertions in either queue stop the run too
    compile_cmd = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--top-module", "tkl_queue_compare_tb", "-Mdir", build]
    compile_cmd += sources(os.path.abspath(args.release_rtl), os.path.abspath(args.derivative_rtl), out)
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(compile_cmd, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(open(os.path.join(out, "build.log")).read()[-3000:])
            print("BENCH FAIL: build")
            return 1

    totals = {}
    failed = False
    for seed in [int(s) for s in args.seeds.split(",")]:
        run = subprocess.run([os.path.join(build, "Vtkl_queue_compare_tb"), f"+seed={seed}", f"+steps={args.steps}"],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
        for line in lines:
            if line not in ("BENCH PASS", "BENCH FAIL"):
                print(line)
        if run.returncode != 0 or "BENCH PASS" not in lines:
            print(run.stderr, end="", file=sys.stderr)
            failed = True
            break
        figures = next(line for line in lines if line.startswith(f"seed {seed}:"))
        for key, value in re.findall(r"(\w+) (\d+)", figures.split(";", 1)[1]):
            value = int(value)
            totals[key] = max(totals.get(key, 0), value) if key.endswith("_max") else totals.get(key, 0) + value
        resets = re.search(r"(\d+) resets", figures)
        totals["resets"] = totals.get("resets", 0) + int(resets.group(1))
    if failed:
        print("BENCH FAIL")
        return 1

    missed = [f"{what} ({key} {totals.get(key, 0)}, at least {least})" for key, least, what in REGIMES
              if totals.get(key, 0) < least]
    print("all seeds: " + " ".join(f"{key} {totals.get(key, 0)}" for key, _, _ in REGIMES))
    if missed:
        print("regimes not reached: " + "; ".join(missed))
        print("BENCH FAIL")
        return 1
    print("BENCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
