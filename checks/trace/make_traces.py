"""Writes the trace harness's traces at one lane count, or compares them with reference traces."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

from trace_cases import REGIMES  # noqa: E402

GENERATOR = "checks/trace/make_traces.py"
PERIOD = "+period_ns=0.943"
UNCHECKED = 0xFFFFFFFF

# Own runs: each case alone, and all of them in one run with random stalls
OWN_CASES = list(REGIMES)
OWN_RUNS = OWN_CASES + [",".join(OWN_CASES) + ":stall=8:seed=3"]


# A run is given as in BENCH_RUNS, with cases separated by commas and then plusargs after colons
# (workload:stall=8:seed=1)
def label(run):
    cases, _, args = run.partition(":")
    names = cases.split(",")
    text = names[0] if len(names) == 1 else f"{names[0]}_and_{len(names) - 1}"
    if args:
        text += "_" + args.replace("=", "").replace(":", "_")
    return re.sub(r"[^A-Za-z0-9_.-]", "_", text)


def plusargs(run):
    return ["+test=" + run.split(":")[0]] + ["+" + a for a in run.split(":")[1:]]


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def rtl_identity(folder):
    """The folder, and for one inside the repository its committed tree and whether it has local changes."""
    notes = ["tklink"] if relative(folder) == "rtl" else []
    if os.path.abspath(folder).startswith(ROOT + os.sep) and not os.path.islink(folder):
        tree = subprocess.run(["git", "-C", ROOT, "rev-parse", f"HEAD:{relative(folder)}"], capture_output=True,
                              text=True)
        dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--", relative(folder)],
                               capture_output=True, text=True)
        if tree.returncode == 0:
            notes.append(f"git tree {tree.stdout.strip()[:12]}")
            if dirty.stdout.strip():
                notes.append("with local changes")
    return relative(folder) + "/" + (f" ({', '.join(notes)})" if notes else "")


def parse(lines):
    """Cases of a trace: name -> {'records': [(pos, data)], 'counters': {}, 'end': str, 'notes': []}."""
    cases = {}
    current = None
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "case":
            current = cases.setdefault(words[1], {"records": [], "counters": {}, "end": None, "notes": []})
        elif words[0] == "counters":
            cases[words[1]]["counters"] = {k: int(v) for k, v in zip(words[2::2], words[3::2])}
        elif words[0] == "end":
            cases[words[1]]["end"] = line
        elif words[0] == "!":
            (current or cases.setdefault("?", {"records": [], "counters": {}, "end": None, "notes": []}))[
                "notes"].append(line)
        elif current is not None:
            current["records"].append((int(words[0]), int(words[1], 16)))
    return cases


def body(path):
    with open(path) as f:
        return [line.rstrip("\n") for line in f if not line.startswith("#")]


def header(path):
    with open(path) as f:
        first = f.readline().rstrip("\n")
    return first


def run_one(binary, run, cases_root, out, log):
    command = [binary] + plusargs(run) + [PERIOD, f"+cases={cases_root}", f"+trace={out}"]
    with open(log, "w") as f:
        result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    with open(log) as f:
        text = f.read()
    return result.returncode == 0 and "TRACE DONE" in text


def compare(ref_path, got_path):
    """None when equal, else a line naming the first difference. Lines starting with '#' are left aside."""
    ref = body(ref_path)
    got = body(got_path)
    case = "?"
    record = 0
    for k in range(max(len(ref), len(got))):
        a = ref[k] if k < len(ref) else "(end of trace)"
        b = got[k] if k < len(got) else "(end of trace)"
        if a != b:
            where = f"record {record} of case {case}" if re.match(r"^\d+ ", a) or re.match(r"^\d+ ", b) \
                else f"case {case}"
            return f"first difference at {where} (line {k + 2}): reference '{a}', got '{b}'"
        if a.startswith("case "):
            case = a.split()[1]
            record = 0
        elif re.match(r"^\d+ ", a):
            record += 1
    return None


def expected_records(case, lanes):
    path = os.path.join(ROOT, "tests", "cases", case, f"expect_l{lanes}.hex")
    with open(path) as f:
        return [(int(line[8:16], 16), int(line[16:40], 16)) for line in f.read().split("\n")
                if line and not line.startswith("//")]


def check_expected(cases, lanes):
    """Problems of the locked cases' records against their expected records, checked when the traces are
    written. Equal records at the checked positions show that the harness counts enabled cycles as the
    locked bench does."""
    problems = []
    for name, case in cases.items():
        expected = expected_records(name, lanes)
        got = case["records"]
        if len(got) != len(expected):
            problems.append(f"case {name}: {len(got)} records, {len(expected)} expected")
        for k, ((pos, data), (epos, edata)) in enumerate(zip(got, expected)):
            if data != edata or (epos != UNCHECKED and pos != epos):
                problems.append(f"case {name} record {k}: {pos} {data:024x}, expected {epos} {edata:024x}")
                break
        if case["notes"]:
            problems.append(f"case {name}: {case['notes'][0]}")
    return problems


def counters_text(counters):
    return " ".join(f"{k} {v}" for k, v in counters.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--bin", required=True, help="the harness binary built at this lane count")
    parser.add_argument("--rtl", required=True, help="the RTL folder the harness was built from, for the header")
    parser.add_argument("--runs", required=True, help="the locked bench runs, BENCH_RUNS")
    parser.add_argument("--own-cases", required=True, help="folder written by trace_cases.py")
    parser.add_argument("--out", required=True, help="folder for the traces (l<LANES>/ below it)")
    parser.add_argument("--work", required=True, help="folder for the harness's logs")
    parser.add_argument("--ref", help="folder of reference traces to compare with (l<LANES>/ below it)")
    parser.add_argument("--only", help="only the run with this label")
    parser.add_argument("-j", type=int, default=4)
    args = parser.parse_args()

    runs = [(run, os.path.join(ROOT, "tests", "cases"), False) for run in args.runs.split()]
    runs += [(run, os.path.abspath(args.own_cases), True) for run in OWN_RUNS]
    if args.only:
        runs = [r for r in runs if label(r[0]) == args.only]
        if not runs:
            print(f"FAIL no run labelled {args.only}")
            return 1
    out = os.path.join(args.out, f"l{args.lanes}")
    logs = os.path.join(args.work, f"logs{args.lanes}")
    os.makedirs(out, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    rtl = rtl_identity(args.rtl)

    def job(entry):
        run, cases_root, own = entry
        name = label(run)
        raw = os.path.join(logs, name + ".raw")
        ok = run_one(os.path.abspath(args.bin), run, cases_root, raw, os.path.join(logs, name + ".log"))
        first = (f"# written by {GENERATOR} with checks/trace/trace_tb.sv from {rtl}, {args.lanes} lanes, "
                 f"run {' '.join(plusargs(run))} {PERIOD} on {'own cases of trace_cases.py' if own else 'tests/cases'}")
        text = ""
        if os.path.exists(raw):
            with open(raw) as f:
                text = f.read()
        with open(os.path.join(out, name + ".trace"), "w") as f:
            f.write(first + "\n" + text)
        return ok

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        done = list(pool.map(job, runs))

    failed = set()
    for (run, cases_root, own), ok in zip(runs, done):
        name = label(run)
        got = os.path.join(out, name + ".trace")
        tag = f"l{args.lanes} {name}"
        if not ok:
            failed.add(name)
            log = os.path.join(logs, name + ".log")
            with open(log) as f:
                errors = [line.strip() for line in f if "error" in line.lower()]
            print(f"FAIL {tag}: the harness did not finish{': ' + errors[0] if errors else ''}, see {relative(log)}")
            continue
        cases = parse(body(got))
        records = sum(len(c["records"]) for c in cases.values())
        ref_cases = cases
        if args.ref:
            ref = os.path.join(args.ref, f"l{args.lanes}", name + ".trace")
            if not os.path.exists(ref):
                failed.add(name)
                print(f"FAIL {tag}: no reference trace {relative(ref)}")
                continue
            ref_run = re.search(r" run (.*) on ", header(ref))
            if not ref_run or ref_run.group(1) != f"{' '.join(plusargs(run))} {PERIOD}":
                failed.add(name)
                print(f"FAIL {tag}: the reference trace is of another run: {header(ref)}")
                continue
            difference = compare(ref, got)
            ref_cases = parse(body(ref))
            if difference:
                failed.add(name)
                print(f"FAIL {tag}: {difference}")
            else:
                print(f"PASS {tag}: {len(cases)} case{'s' if len(cases) > 1 else ''}, {records} records and "
                      f"counters equal to {relative(ref)}")
        else:
            problems = [] if own else check_expected(cases, args.lanes)
            notes = [n for c in cases.values() for n in c["notes"]]
            if problems or notes:
                failed.add(name)
                print(f"FAIL {tag}: {(problems + notes)[0]}")
                continue
            print(f"WROTE {tag}: {len(cases)} case{'s' if len(cases) > 1 else ''}, {records} records"
                  f"{'' if own else ', equal to the expected records'}")
        # Regime of each own case by the reference's counters, with or without --ref
        if own and ":" not in run:
            for case_name, case in ref_cases.items():
                about, reached = REGIMES[case_name]
                verdict = "reached" if case["counters"] and reached(case["counters"]) else "NOT REACHED"
                line = f"regime {case_name} l{args.lanes} on the reference: {counters_text(case['counters'])}: {verdict} ({about})"
                if verdict != "reached":
                    failed.add(name)
                    line = "FAIL " + line
                print(line)
    print(f"{len(runs) - len(failed)} of {len(runs)} traces passed at {args.lanes} lanes" if args.ref else
          f"{len(runs) - len(failed)} of {len(runs)} traces written at {args.lanes} lanes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
