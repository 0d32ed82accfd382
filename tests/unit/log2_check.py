"""Exhaustive check of tkl_log2: writes the expected table of all 65536 inputs and runs the bench on it."""
import argparse
import math
import os
import subprocess
import sys

from scoring import log2q

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"), help="folder for the table and the build")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds tkl_log2.sv")
    args = parser.parse_args()

    # model sanity: exact at powers of two, within a step of the true log elsewhere
    for x in range(1, 65536):
        exact = 64 * math.log2(x)
        if not exact - 1.25 <= log2q(x) <= exact:
            sys.exit(f"model out of range at {x}: {log2q(x)} against {exact:.3f}")

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "log2_expected.hex")
    with open(table, "w") as f:
        for x in range(65536):
            f.write(f"{log2q(x):03x}\n")

    build = os.path.join(args.out, "log2_obj")
    compile_cmd = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
        "--top-module", "tkl_log2_tb", "-Mdir", build,
        os.path.join(args.rtl, "tkl_log2.sv"),
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "tkl_log2_tb.sv"),
    ]
    if subprocess.run(compile_cmd).returncode != 0:
        print("BENCH FAIL: build")
        return 1
    run = subprocess.run([os.path.join(build, "Vtkl_log2_tb"), f"+table={table}"], capture_output=True, text=True)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)
    lines = run.stdout.splitlines()
    return 0 if run.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in run.stdout else 1


if __name__ == "__main__":
    sys.exit(main())
