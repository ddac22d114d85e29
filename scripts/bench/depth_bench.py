"""Partition bench at another buffer depth"""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DESIGN = os.path.join(ROOT, "designs", "cpr_subc.json")
INSTANCE = "  cpr_subc dut ("
# Verilator can't read the kit's clock gate model, a sequential UDP, so the
# scan bench's model of the cell stands in.
CLOCK_GATE = os.path.join("tb", "scan", "ICGx1_ASAP7_75t_R.sv")
RUN_SECONDS = 120
BUILD_SECONDS = 900


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


def run_tool(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_meta_depth(path):
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2 and parts[0] == "depth":
                return int(parts[1])
    return None


def judge_run(log_path, code):
    """BENCH PASS printed, no BENCH FAIL or error, and a clean exit."""
    if code is None:
        return f"time-out after {RUN_SECONDS} s"
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if failures:
        return failures[0]
    if errors:
        return errors[0].strip()
    if code != 0:
        return f"exit code {code}"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, required=True, help="EbDepth of the partition")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--replace", action="append", default=[],
                        help="SOURCE=COPY: simulate COPY in place of the design's SOURCE")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Read sources and runs
    with open(DESIGN) as handle:
        design = json.load(handle)
    files = list(design["files"])
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    # Swap sources for the given copies
    for item in args.replace:
        source, _, copy = item.partition("=")
        if source not in files or not os.path.isfile(os.path.join(ROOT, copy)):
            fail(f"--replace {item}: no such design source or copy")
        files[files.index(source)] = copy
        print(f"{source} replaced by {copy}")

    # Write vectors at this depth
    cases = os.path.join(out, "cases")
    code = run_tool([sys.executable, "model/gen_vectors.py", "--depth", str(args.depth), "--partition",
                     "--out", cases, "--jobs", "4"], os.path.join(out, "vectors.log"), BUILD_SECONDS)
    if code != 0:
        fail(f"the model wrote no vectors at depth {args.depth} (see {out}/vectors.log)")
    case_root = os.path.join(cases, "cpr_subc_tb")

    # Check each scenario's depth
    names = [plusargs.split()[0].removeprefix("+test=") for plusargs in bench["plusargs"]]
    for name in names:
        depth = read_meta_depth(os.path.join(case_root, name, "meta.txt"))
        if depth != args.depth:
            fail(f"{name}: meta.txt gives depth {depth}, not {args.depth}")

    # Copy the bench with the depth set on its design
    with open(os.path.join(ROOT, bench["files"][0])) as handle:
        text = handle.read()
    if text.count(INSTANCE) != 1:
        fail(f"the bench holds {text.count(INSTANCE)} instances '{INSTANCE.strip()}', not one")
    bench_copy = os.path.join(out, os.path.basename(bench["files"][0]))
    with open(bench_copy, "w") as handle:
        handle.write(text.replace(INSTANCE, f"  cpr_subc #(.EbDepth ({args.depth})) dut ("))

    # Build the bench
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.threads), "--Mdir", build,
               "--top-module", bench["top"]] + files + [CLOCK_GATE, bench_copy]
    code = run_tool(command, os.path.join(out, "verilator.log"), BUILD_SECONDS)
    binary = os.path.join(build, "V" + bench["top"])
    if code != 0 or not os.path.isfile(binary):
        fail(f"Verilator built no bench (see {out}/verilator.log)")

    # Run each scenario
    missed = []
    for plusargs, name in zip(bench["plusargs"], names):
        log_path = os.path.join(out, f"{name}.log")
        command = [binary] + plusargs.split() + [f"+cases={case_root}", f"+period_ns={period_ns}"]
        reason = judge_run(log_path, run_tool(command, log_path, RUN_SECONDS))
        if reason is None:
            print(f"{name}: BENCH PASS")
        else:
            print(f"{name}: {reason}")
            missed.append(name)

    # Give the verdict
    if missed:
        print(f"DEPTH {args.depth} BENCH FAIL: {len(missed)} of {len(names)} runs ({', '.join(missed)})")
        sys.exit(1)
    print(f"DEPTH {args.depth} BENCH PASS: {len(names)} runs")


if __name__ == "__main__":
    main()
