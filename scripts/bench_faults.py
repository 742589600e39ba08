#!/usr/bin/env python3
"""One-line RTL faults that the top bench must catch

Each case of the cases file names an RTL file, a line number, the line's
text, the faulty text and the bench runs that must fail on it. The script
builds the top bench under Verilator once on the unchanged RTL and once for
each fault, on a copy of the RTL under the output folder. The unchanged RTL
must pass every named run with BENCH PASS, and each fault must make at least
one of its runs print BENCH FAIL. A case whose line does not match, a missing
tool, a build that fails, a run that ends without a verdict or one that runs
out of time fails the script.

Cases file: blank lines and lines that start with '#' are skipped; every
other line is 'key: value', and each case is the five keys in this order:

    fault: name
    file: rtl/vnm_update_engine.v
    line: 902
    old: if (victim_key == key) begin
    new: if (!(victim_key == key)) begin
    runs: +test=relocation +apb_phase_ps=8871 | +test=update +apb_phase_ps=2263

'old' and 'new' are compared and written without their leading blanks; the
line keeps its own indentation.
"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

KEYS = ["fault", "file", "line", "old", "new", "runs"]

# The clock of the top bench, as the sign-off configuration gives it
PERIOD_NS = "0.909"

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--x-initial", "unique", "--x-assign", "unique",
    "--top-module", "bhangra_vnm_tb", "-o", "bench",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


def fail(message):
    print(f"bench_faults: FAIL {message}")
    sys.exit(1)


def read_cases(path):
    """Parse the cases file into a list of dicts, failing on any other line"""
    cases = []
    current = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        key, sep, value = text.partition(":")
        key = key.strip()
        expected = KEYS[len(current)]
        if not sep or key != expected:
            fail(f"{path}:{number}: expected '{expected}:', read '{raw}'")
        current[key] = value.strip()
        if len(current) == len(KEYS):
            try:
                current["line"] = int(current["line"])
            except ValueError:
                fail(f"{path}:{number}: line '{current['line']}' is not a number")
            current["runs"] = [run.split() for run in current["runs"].split("|") if run.strip()]
            if not current["runs"]:
                fail(f"{path}:{number}: fault {current['fault']} names no run")
            cases.append(current)
            current = {}
    if current:
        fail(f"{path}: the last case stops after '{list(current)[-1]}:'")
    if not cases:
        fail(f"{path}: no cases")
    return cases


def copy_rtl(root, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(root / "rtl", target / "rtl")
    shutil.copytree(root / "sim", target / "sim")
    shutil.copytree(root / "tb", target / "tb")


def check_line(case, target):
    """Return the file's lines, failing unless the named line holds the old text"""
    path = target / case["file"]
    if not path.is_file():
        fail(f"fault {case['fault']}: no file {case['file']}")
    lines = path.read_text().splitlines(keepends=True)
    index = case["line"] - 1
    if index < 0 or index >= len(lines):
        fail(f"fault {case['fault']}: {case['file']} has no line {case['line']}")
    body = lines[index].strip()
    if body != case["old"]:
        fail(f"fault {case['fault']}: {case['file']}:{case['line']} reads '{body}', not '{case['old']}'")
    return lines


def apply_fault(case, target):
    path = target / case["file"]
    lines = check_line(case, target)
    index = case["line"] - 1
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    lines[index] = indent + case["new"] + "\n"
    path.write_text("".join(lines))


def build(target, jobs):
    """Build the bench in target/obj; return the binary"""
    rtl = sorted(str(p) for p in (target / "rtl").glob("*.v"))
    sources = [str(target / "sim" / "fakeram_256x64.v"), str(target / "sim" / "asap7_sequential.v")]
    sources += rtl + [str(target / "tb" / "bhangra_vnm_tb.v")]
    obj = target / "obj"
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(obj), "-j", str(jobs)] + sources
    log = target / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = obj / "bench"
    if result.returncode != 0 or not binary.is_file():
        fail(f"the bench build in {target} failed (log {log})")
    return binary


def run(binary, plusargs, log, seconds):
    """Run one bench run; return PASS or FAIL, failing the script on no verdict"""
    command = [str(binary), "+verilator+seed+1"] + plusargs + [f"+period_ns={PERIOD_NS}"]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(plusargs)} ran out of its {seconds} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if "BENCH FAIL" in text:
        return "FAIL"
    lines = [line for line in text.splitlines() if line.strip()]
    if "BENCH PASS" in text and not any(line.startswith("%Error") for line in lines):
        return "PASS"
    fail(f"{' '.join(plusargs)} ended without BENCH PASS or BENCH FAIL (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default="tests/cases/bench_faults.txt")
    parser.add_argument("--out", default="build/bench_faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=120, help="time-out of one run")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    os.chdir(root)
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    cases = read_cases(args.cases)
    for case in cases:
        check_line(case, root)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # The unchanged RTL passes every run that a fault names
    runs = []
    for case in cases:
        for plusargs in case["runs"]:
            if plusargs not in runs:
                runs.append(plusargs)
    clean = out / "unchanged"
    copy_rtl(root, clean)
    binary = build(clean, args.jobs)
    for number, plusargs in enumerate(runs):
        verdict = run(binary, plusargs, clean / f"run{number}.log", args.seconds)
        print(f"bench_faults: unchanged RTL, {' '.join(plusargs)}: {verdict}")
        if verdict != "PASS":
            fail(f"the unchanged RTL fails {' '.join(plusargs)} (log {clean / f'run{number}.log'})")

    # Each fault fails at least one of its runs
    missed = []
    for case in cases:
        target = out / case["fault"]
        copy_rtl(root, target)
        apply_fault(case, target)
        binary = build(target, args.jobs)
        caught = False
        for number, plusargs in enumerate(case["runs"]):
            log = target / f"run{number}.log"
            verdict = run(binary, plusargs, log, args.seconds)
            print(f"bench_faults: fault {case['fault']}, {' '.join(plusargs)}: {verdict}")
            if verdict == "FAIL":
                caught = True
                for line in Path(log).read_text(errors="replace").splitlines():
                    if line.startswith("ERROR"):
                        print(f"    {line}")
                        break
                break
        if not caught:
            missed.append(case["fault"])
    if missed:
        fail(f"{len(missed)} of {len(cases)} faults pass every named run: {', '.join(missed)}")
    print(f"bench_faults: PASS, {len(cases)} of {len(cases)} faults caught")


if __name__ == "__main__":
    main()
