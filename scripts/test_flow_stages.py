#!/usr/bin/env python3
"""Self-test of scripts/flow_stages.py on a scratch copy of the repository's
flow inputs and a build folder of empty stand-in results.

It stamps every stage, checks that a restore keeps them all and moves their
dates past the sources' in their old order, that a new testbench run in
design.json keeps them all, then edits the clock-tree hook and checks that
the clock tree and every later stage are removed and the stages before kept,
that a changed setting removes everything, and last that a change of the
order of design.json's RTL files removes everything.
"""
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "flow_stages.py")
RESULTS = ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb", "5_2_route.odb",
           "6_final.odb"]


def run(root, build, settings, *args):
    result = subprocess.run([sys.executable, SCRIPT, *args, "--root", root, "--build", build,
                             "--flow-home", os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "--settings", settings],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"flow_stages {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def make_results(results):
    for index, name in enumerate(RESULTS):
        path = os.path.join(results, name)
        open(path, "w").close()
        os.utime(path, ns=(10**18 + index, 10**18 + index))


def edit_design(root, change):
    path = os.path.join(root, "design.json")
    design = json.load(open(path))
    change(design)
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        root = os.path.join(scratch, "repo")
        os.makedirs(root)
        for name in ("design.json", "rtl", "flow", "constraints"):
            source = os.path.join(ROOT, name)
            (shutil.copytree if os.path.isdir(source) else shutil.copy)(source, os.path.join(root, name))
        build = os.path.join(scratch, "build")
        results = os.path.join(build, "results", "asap7", "alf_est", "base")
        os.makedirs(results)
        make_results(results)
        run(root, build, "a", "stamp", "synth", "floorplan", "place", "cts", "grt", "route")

        # Unchanged: all kept, dates moved in order.
        run(root, build, "a", "restore")
        left = sorted(os.listdir(results))
        if left != sorted(RESULTS):
            failures.append(f"unchanged inputs removed files: {sorted(set(RESULTS) - set(left))}")
        dates = [os.stat(os.path.join(results, name)).st_mtime_ns for name in RESULTS]
        if dates != sorted(dates) or len(set(dates)) != len(dates):
            failures.append("restore did not keep the results' order")
        source = os.stat(os.path.join(root, "flow", "cts_post.tcl")).st_mtime_ns
        if min(dates) <= source:
            failures.append("restore left a result older than the sources")

        # A new testbench run in design.json: the flow does not read it.
        edit_design(root, lambda design: design["bench"]["plusargs"].append("+test=extra +seed=99"))
        run(root, build, "a", "restore")
        left = sorted(os.listdir(results))
        if left != sorted(RESULTS):
            failures.append(f"a new testbench run in design.json removed {sorted(set(RESULTS) - set(left))}")

        # A changed clock-tree hook: the tree and later stages go.
        with open(os.path.join(root, "flow", "cts_post.tcl"), "a") as stream:
            stream.write("\n# changed\n")
        run(root, build, "a", "restore")
        left = sorted(os.listdir(results))
        if left != ["1_synth.odb", "2_floorplan.odb", "3_place.odb"]:
            failures.append(f"after a change of the tree hook the results are {left}")
        kept = json.load(open(os.path.join(build, "stage_keys.json")))
        if sorted(kept) != ["floorplan", "place", "synth"]:
            failures.append(f"after a change of the tree hook the kept keys are {sorted(kept)}")

        # A changed setting: everything goes.
        run(root, build, "b", "restore")
        if os.listdir(results):
            failures.append(f"after a changed setting the results are {sorted(os.listdir(results))}")

        # Another order of the RTL files: everything goes.
        make_results(results)
        run(root, build, "b", "stamp", "synth", "floorplan", "place", "cts", "grt", "route")
        edit_design(root, lambda design: design["files"].insert(0, design["files"].pop()))
        run(root, build, "b", "restore")
        if os.listdir(results):
            failures.append(f"after a new order of the RTL files the results are {sorted(os.listdir(results))}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("flow stage keys:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
