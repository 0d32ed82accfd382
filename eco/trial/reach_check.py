"""Passes only when a bench log shows the trial case failing on the matched bit alone."""

import argparse
import re
import sys
from pathlib import Path

MATCHED = 1 << 4
MISMATCH = 1 << 1

MISMATCH_LINE = re.compile(r"ERROR: record (\d+) mismatch$")
EXPECTED_LINE = re.compile(r"  expected pos (\S+) q \S+ ([0-9a-f]{24}) ")
OBSERVED_LINE = re.compile(r"  observed pos (\d+) ([0-9a-f]{24}) ")
SUMMARY_LINE = re.compile(r"records checked (\d+) of (\d+) expected, (\d+) mismatched, (\d+) extra, (\d+) missing$")
HIDDEN_LINE = re.compile(r"\((\d+) further errors not shown\)$")


def check(lines, case, cleared):
    problems = []
    verdicts = [line for line in lines if not line.startswith("- ")]
    if not verdicts or verdicts[-1] != "BENCH FAIL":
        problems.append(f"the run does not end in BENCH FAIL: {verdicts[-1] if verdicts else 'empty log'}")
    if f"case {case}: failed" not in lines:
        problems.append(f"no line 'case {case}: failed'")

    # Every error shown is a record that differs in the matched bit only
    shown = 0
    for index, line in enumerate(lines):
        if not line.startswith("ERROR:"):
            continue
        found = MISMATCH_LINE.match(line)
        expected = EXPECTED_LINE.match(lines[index + 1]) if found and index + 2 < len(lines) else None
        observed = OBSERVED_LINE.match(lines[index + 2]) if expected else None
        if not observed:
            problems.append(f"an error other than a record mismatch: {line}")
            continue
        shown += 1
        record = found.group(1)
        want = int(expected.group(2), 16)
        got = int(observed.group(2), 16)
        if expected.group(1) not in ("unchecked", observed.group(1)):
            problems.append(f"record {record} left at {observed.group(1)}, not at {expected.group(1)}")
        if want ^ got != MATCHED or want & MATCHED or not got & MISMATCH:
            problems.append(f"record {record} differs in more than a matched bit that the mismatch flag clears: "
                            f"expected {want:024x}, observed {got:024x}")

    summaries = [SUMMARY_LINE.match(line) for line in lines]
    summaries = [summary for summary in summaries if summary]
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} summary lines instead of one")
    else:
        checked, expected, mismatched, extra, missing = (int(value) for value in summaries[0].groups())
        if checked != expected or extra or missing:
            problems.append(f"{checked} of {expected} records checked, {extra} extra, {missing} missing")
        if mismatched != cleared:
            problems.append(f"{mismatched} records mismatched, where the case has {cleared} that the rule clears")
        hidden = sum(int(found.group(1)) for found in map(HIDDEN_LINE.match, lines) if found)
        if shown + hidden != mismatched:
            problems.append(f"{shown} mismatches shown and {hidden} hidden, against {mismatched} counted")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--case", default="trial")
    parser.add_argument("--cleared", type=int, required=True, help="records of the case whose matched bit the rule clears")
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"REACH FAIL: no log {args.log}")
        return 1
    if args.cleared <= 0:
        print(f"REACH FAIL: the case clears {args.cleared} matched bits")
        return 1
    problems = check(args.log.read_text(errors="replace").splitlines(), args.case, args.cleared)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("REACH FAIL")
        return 1
    print(f"REACH PASS: the bench fails on exactly the {args.cleared} records whose matched bit the rule clears")
    return 0


if __name__ == "__main__":
    sys.exit(main())
