#!/usr/bin/env python3
"""Content keys of the physical flow's stages.

The platform flow decides by file dates, and a new checkout makes every
source newer than every result, so that a full rebuild would start from
synthesis. Its dates also miss the hook scripts and the design
configuration, which are no prerequisites of its stages. Here each stage has
a key: the hash of the files that it reads from the repository, of the
settings that the project passes to it, of the tool versions and of the key
of the stage before it. The keys of the stages as last built are kept in
the flow's build folder.

  restore  Before the flow runs. Stages whose kept key equals the current
           one are kept, and the dates of every file of the build folder are
           moved past the checkout's, in their old order, so that the flow
           takes them as up to date. From the first stage whose key differs
           (or that has no key), that stage's files and those of every later
           stage are removed, so that the flow builds them again.
  stamp    After a stage ran: keeps the current keys of the named stages.
  show     Prints the current and the kept key of each stage.

A missing file, an unreadable key file or an unknown stage stops with an
error.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

# Stage, the prefixes of its files in the results, logs and reports folders,
# and the repository files that it reads beyond those of the stages before.
# "@rtl" stands for the RTL files that design.json lists, names in their
# order and contents: the flow reads only that list from design.json
# (flow/config.mk), so its other entries (the testbench's runs, for one)
# leave every stage's key alone.
STAGES = [
    ("synth", ["1_", "clock_period.txt", "mem.json"],
     ["@rtl", "flow/synth_init.tcl", "constraints/alf_est.sdc"]),
    ("floorplan", ["2_"],
     ["flow/floorplan.tcl", "flow/scan_flops.tcl", "flow/macro_place.tcl", "flow/pdn.tcl",
      "flow/check_grid.tcl"]),
    ("place", ["3_"],
     ["flow/pins.tcl", "flow/scan_stitch.tcl", "flow/scan_connect.tcl"]),
    ("cts", ["4_"],
     ["flow/cts_pre.tcl", "flow/clock_gates.tcl", "flow/cts_post.tcl", "flow/scan_reorder.tcl"]),
    ("grt", ["5_1_", "route.guide"],
     ["flow/grt_layers.tcl"]),
    # Detailed routing and everything after it: the ECO stage keys its own
    # rounds by content (flow/flow.mk), and the finishing stages follow the
    # ECO stage's database by date.
    ("route", ["5_2_", "5_3_", "5_route", "6_"], []),
]
# Read by every stage.
COMMON = ["flow/config.mk"]
# The platform flow's own scripts and the platform's configuration.
FLOW_FILES = ["Makefile", "scripts", "platforms/asap7/config.mk", "platforms/asap7/openRoad",
              "platforms/asap7/setRC.tcl", "platforms/asap7/fastroute.tcl", "platforms/asap7/yoSys"]


def sha_file(digest, path):
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)


def repo_files(root, entry):
    if entry == "@rtl":
        names = json.load(open(os.path.join(root, "design.json")))["files"]
        if not names:
            raise SystemExit("flow_stages: design.json lists no files")
        return names
    return [entry]


def tool_digest(flow_home):
    digest = hashlib.sha256()
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        if result.returncode != 0 or not result.stdout.strip():
            raise SystemExit(f"flow_stages: {' '.join(command)} gave no version")
        digest.update(result.stdout.strip().encode())
    for entry in FLOW_FILES:
        path = os.path.join(flow_home, entry)
        if os.path.isfile(path):
            paths = [path]
        elif os.path.isdir(path):
            paths = sorted(os.path.join(folder, name) for folder, _, names in os.walk(path) for name in names
                           if "__pycache__" not in folder and not name.endswith(".pyc"))
        else:
            raise SystemExit(f"flow_stages: no {path}")
        for item in paths:
            digest.update(os.path.relpath(item, flow_home).encode())
            sha_file(digest, item)
    return digest.hexdigest()


def current_keys(root, settings, flow_home):
    keys = {}
    previous = hashlib.sha256()
    previous.update(tool_digest(flow_home).encode())
    previous.update(settings.encode())
    for name in COMMON:
        previous.update(name.encode())
        sha_file(previous, os.path.join(root, name))
    key = previous.hexdigest()
    for stage, _, inputs in STAGES:
        digest = hashlib.sha256(key.encode())
        for entry in inputs:
            for name in repo_files(root, entry):
                path = os.path.join(root, name)
                if not os.path.isfile(path):
                    raise SystemExit(f"flow_stages: stage {stage} reads {name}, which is missing")
                digest.update(name.encode())
                sha_file(digest, path)
        key = digest.hexdigest()
        keys[stage] = key
    return keys


def kept_keys(path):
    if not os.path.exists(path):
        return {}
    try:
        kept = json.load(open(path))
    except ValueError as error:
        raise SystemExit(f"flow_stages: unreadable {path}: {error}")
    unknown = set(kept) - {stage for stage, _, _ in STAGES}
    if unknown:
        raise SystemExit(f"flow_stages: {path} names unknown stages {sorted(unknown)}")
    return kept


def stage_files(build, prefixes):
    found = []
    for folder in ("results", "logs", "reports"):
        base = os.path.join(build, folder, "asap7", "alf_est", "base")
        if not os.path.isdir(base):
            continue
        for name in os.listdir(base):
            if any(name.startswith(prefix) for prefix in prefixes):
                found.append(os.path.join(base, name))
    return found


def move_dates(build):
    """Moves every file's date past now, keeping the order and the ties."""
    paths = []
    for folder, _, names in os.walk(build):
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.islink(path):
                paths.append((os.stat(path).st_mtime_ns, path))
    start = time.time_ns() + 1_000_000_000
    rank = {mtime: index for index, mtime in enumerate(sorted({mtime for mtime, _ in paths}))}
    for mtime, path in paths:
        stamp = start + rank[mtime] * 1_000_000
        os.utime(path, ns=(stamp, stamp))
    return len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["restore", "stamp", "show"])
    parser.add_argument("stages", nargs="*")
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--settings", required=True, help="the flow's settings, as one string")
    parser.add_argument("--flow-home", required=True)
    args = parser.parse_args()

    names = [stage for stage, _, _ in STAGES]
    for stage in args.stages:
        if stage not in names:
            raise SystemExit(f"flow_stages: unknown stage {stage}")
    key_file = os.path.join(args.build, "stage_keys.json")
    keys = current_keys(args.root, args.settings, args.flow_home)
    kept = kept_keys(key_file)

    if args.action == "show":
        for stage in names:
            state = "kept" if kept.get(stage) == keys[stage] else ("differs" if stage in kept else "no key")
            print(f"{stage:10s} {keys[stage][:16]} {state}")
        return

    if args.action == "stamp":
        if not args.stages:
            raise SystemExit("flow_stages: stamp needs the stages that ran")
        for stage in args.stages:
            kept[stage] = keys[stage]
        os.makedirs(args.build, exist_ok=True)
        with open(key_file, "w") as stream:
            json.dump(kept, stream, indent=1, sort_keys=True)
        print(f"flow_stages: keys kept for {' '.join(args.stages)}")
        return

    # restore
    if not os.path.isdir(args.build):
        print("flow_stages: no build folder, the flow starts from synthesis")
        return
    first = None
    for index, stage in enumerate(names):
        if kept.get(stage) != keys[stage]:
            first = index
            break
    moved = move_dates(args.build)
    print(f"flow_stages: dates of {moved} files moved past the checkout's, in their old order")
    if first is None:
        print("flow_stages: every stage's key is kept, no stage is redone")
        return
    removed = 0
    for stage, prefixes, _ in STAGES[first:]:
        for path in stage_files(args.build, prefixes):
            os.remove(path)
            removed += 1
        kept.pop(stage, None)
    with open(key_file, "w") as stream:
        json.dump(kept, stream, indent=1, sort_keys=True)
    print(f"flow_stages: stage {names[first]} and later are redone ({removed} files removed)"
          + ("" if first == 0 else f"; kept: {' '.join(names[:first])}"))


if __name__ == "__main__":
    sys.exit(main())
