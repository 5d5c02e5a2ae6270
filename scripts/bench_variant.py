#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_LINE = "  alf_est dut ("
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL"]
RUN_SECONDS = 300


class CheckError(Exception):
    pass


def design():
    path = ROOT / "design.json"
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return json.loads(path.read_text())


# SOURCES
# The bench and the RTL are copied, so a parameter or a fault changes only the
# copy. The bench's one instance of alf_est takes the parameter.
def write_sources(work, lanes, fault):
    info = design()
    rtl = []
    for name in info["files"]:
        source = ROOT / name
        if not source.is_file():
            raise CheckError(f"missing file {source}")
        target = work / "src" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rtl.append(target)

    if fault:
        target = work / "src" / fault["file"]
        lines = target.read_text().split("\n")
        index = fault["line"] - 1
        if index >= len(lines) or lines[index].count(fault["old"]) != 1:
            raise CheckError(f"{fault['file']} line {fault['line']} does not hold '{fault['old']}' once")
        lines[index] = lines[index].replace(fault["old"], fault["new"])
        target.write_text("\n".join(lines))

    bench = []
    for name in info["bench"]["files"]:
        source = ROOT / name
        if not source.is_file():
            raise CheckError(f"missing file {source}")
        bench.append(source)
    top = info["bench"]["top"]
    text = bench[-1].read_text()
    if text.count(BENCH_LINE) != 1:
        raise CheckError(f"{bench[-1]} does not instantiate alf_est once as '{BENCH_LINE.strip()}'")
    copy = work / "src" / bench[-1].name
    copy.write_text(text.replace(BENCH_LINE, f"  alf_est #(.LANES({lanes})) dut ("))
    bench[-1] = copy
    return top, rtl + bench


def build(work, lanes, fault, jobs):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    top, files = write_sources(work, lanes, fault)
    verilator = shutil.which("verilator")
    if not verilator:
        raise CheckError("verilator not found on PATH")
    command = [verilator, *VERILATOR_FLAGS, "-j", str(jobs), "--Mdir", str(work / "obj"), "--top-module", top,
               "-o", "bench", *map(str, files)]
    log = work / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = work / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"Verilator build failed with exit code {result.returncode}, log in {log}")
    return binary


# RUNS
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL,
# as the sign-off reads the bench.
def run_one(binary, work, plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = work / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), "+period_ns=1"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if code is None:
        verdict = f"time-out after {RUN_SECONDS} s"
    elif any("BENCH FAIL" in line for line in lines) or not lines or lines[-1].strip() != "BENCH PASS":
        verdict = "fail: " + (lines[-1].strip() if lines else f"no output, exit code {code}")
    else:
        verdict = "pass"
    first_error = next((line.strip() for line in lines if line.startswith("ERROR")), "")
    return name, verdict, first_error, time.monotonic() - start


def run_all(binary, work, runs, jobs):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda plusargs: run_one(binary, work, plusargs), runs))


def bench_runs(names):
    runs = design()["bench"]["plusargs"]
    if not names:
        return runs
    chosen = [plusargs for plusargs in runs if plusargs.split()[0] in [f"+test={name}" for name in names]]
    if len(chosen) != len(names):
        raise CheckError(f"runs {names} are not all in the bench of design.json")
    return chosen


# MODES
def check_lanes(args):
    work = Path(args.work)
    binary = build(work, args.lanes, None, args.jobs)
    results = run_all(binary, work, bench_runs(None), args.jobs)
    failed = 0
    for name, verdict, first_error, seconds in results:
        print(f"bench-lanes: LANES {args.lanes} {name}: {verdict} ({seconds:.1f} s) {first_error}")
        failed += verdict != "pass"
    if failed:
        raise CheckError(f"{failed} of {len(results)} runs failed at LANES {args.lanes}, logs in {work}")
    print(f"bench-lanes: all {len(results)} runs pass at LANES {args.lanes}")


def check_faults(args):
    path = Path(args.faults)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    faults = json.loads(path.read_text())
    if not faults:
        raise CheckError(f"{path} lists no fault")
    missed = 0
    for number, fault in enumerate(faults, 1):
        runs = bench_runs(fault["runs"])
        works = [Path(args.work) / f"fault{number}_{state}" for state in ("off", "on")]
        with ThreadPoolExecutor(max_workers=2) as pool:
            binaries = list(pool.map(lambda faulted: build(works[faulted], fault["lanes"], fault if faulted else None,
                                                           args.jobs), (0, 1)))
        for faulted in (False, True):
            work = works[faulted]
            results = run_all(binaries[faulted], work, runs, args.jobs)
            label = f"fault {number} ({fault['file']}:{fault['line']}) {'on' if faulted else 'off'}"
            for name, verdict, first_error, seconds in results:
                print(f"bench-faults: {label}, LANES {fault['lanes']}, {name}: {verdict} {first_error}")
            failing = [name for name, verdict, _, _ in results if verdict != "pass"]
            if not faulted and failing:
                raise CheckError(f"{label}: the runs fail without the fault ({', '.join(failing)}), logs in {work}")
            if faulted and not failing:
                print(f"bench-faults: {label} is not caught")
                missed += 1
    if missed:
        raise CheckError(f"{missed} of {len(faults)} faults are not caught")
    print(f"bench-faults: all {len(faults)} faults are caught")


def main():
    parser = argparse.ArgumentParser(description="Top-level bench at another LANES, or with listed RTL faults")
    parser.add_argument("--lanes", type=int, default=23)
    parser.add_argument("--faults")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    try:
        if args.faults:
            check_faults(args)
        else:
            check_lanes(args)
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"bench-variant: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
