#!/usr/bin/env python3
"""Compare the design descriptions of the two speed grades, the 1.2 GHz grade's first."""
import json
import sys

FAST_PERIOD = 0.833
SLOW_PERIOD = 0.943


def main(fast_path, slow_path):
    fast = json.load(open(fast_path))
    slow = json.load(open(slow_path))
    failures = []
    for path, design, period in ((fast_path, fast, FAST_PERIOD), (slow_path, slow, SLOW_PERIOD)):
        clock = design["clocks"][0]
        if clock["period_ns"] != period or clock["target_ns"] != period:
            failures.append(f"{path}: clock {clock['period_ns']} ns, target {clock['target_ns']} ns, not {period} ns")
    keys = sorted(set(fast) | set(slow))
    for key in keys:
        if key == "clocks":
            continue
        if fast.get(key) != slow.get(key):
            failures.append(f"{key} differs between {fast_path} and {slow_path}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("Grade designs: " + ("FAIL" if failures else "PASS, equal but for the clock"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
