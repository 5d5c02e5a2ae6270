#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

from check_views import ViewError, read_text

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "pin_access.tcl"


# TECHNOLOGY AND TRACKS
def tech_units(path):
    text = read_text(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ViewError(f"{path}: no DATABASE MICRONS")
    directions = dict(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;\s*\n\s*DIRECTION\s+(\w+)", text, re.M))
    if not directions:
        raise ViewError(f"{path}: no routing layer with a direction")
    return int(units.group(1)), directions


def track_pitches(path, units):
    pitches = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+\S+\s+-x_pitch\s+(\S+)\s+-y_offset\s+\S+\s+-y_pitch\s+(\S+)")
    for line in read_text(path).splitlines():
        found = pattern.match(line.strip())
        if found:
            pitch_x, pitch_y = (round(Fraction(value) * units) for value in found.group(2, 3))
            pitches.setdefault(found.group(1), set()).add((pitch_x, pitch_y))
    if not pitches:
        raise ViewError(f"{path}: no make_tracks command read")
    return pitches


# ABSTRACT
def read_macro(path):
    lines = [line.split("#")[0].strip() for line in read_text(path).splitlines()]
    names = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(names) != 1:
        raise ViewError(f"{path}: {len(names)} macros, expected one")
    name = names[0]
    size, pins, pin, use, layers = None, {}, None, "SIGNAL", set()
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (Fraction(words[1]), Fraction(words[3]))
        elif words[0] == "PIN":
            pin, use, layers = words[1], "SIGNAL", set()
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif pin is not None and words[0] == "LAYER":
            layers.add(words[1])
        elif pin is not None and words[:2] == ["END", pin]:
            if use not in ("POWER", "GROUND"):
                pins[pin] = layers
            pin = None
    if size is None:
        raise ViewError(f"{path}: macro {name} has no SIZE")
    if not pins:
        raise ViewError(f"{path}: macro {name} has no signal pin")
    return name, size, pins


# TOP
def half_pitch(pins, directions, pitches, direction, axis):
    # Pins on vertical layers move off their tracks in x, on horizontal ones in y.
    steps = set()
    for layers in pins.values():
        for layer in layers:
            if directions.get(layer) == direction:
                if layer not in pitches:
                    raise ViewError(f"no tracks on {layer}, which carries signal pins")
                steps |= {pitch[axis] for pitch in pitches[layer]}
    if len(steps) > 1:
        raise ViewError(f"signal pins on {direction.lower()} layers with different pitches {sorted(steps)}")
    return steps.pop() // 2 if steps else 0


def write_top(path, macro, size, pins, units, margin, shift):
    width, height = (round(side * units) for side in size)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN access_top ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {width + 2 * margin} {height + 2 * margin} ) ;",
             "COMPONENTS 1 ;", f"- u_block {macro} + FIXED ( {margin + shift[0]} {margin + shift[1]} ) N ;",
             "END COMPONENTS", f"NETS {len(pins)} ;"]
    lines += [f"- net{index} ( u_block {pin} ) ;" for index, pin in enumerate(sorted(pins))]
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


# PIN ACCESS RUN
def run_access(label, work, environment, args, pins):
    log = work / f"{label.replace(' ', '_')}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL)]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        output = output.decode(errors="replace") if isinstance(output, bytes) else output
        status = None
    log.write_text(output)

    failures = [f"{label}: {line.strip()}" for line in output.splitlines() if line.startswith("[ERROR DRT-0073]")]
    if status is None:
        failures.append(f"{label}: pin access did not end within {args.timeout} s ({log})")
    elif status != 0:
        failures.append(f"{label}: openroad ended with status {status} ({log})")
    counts = dict(re.findall(r"^access (\S+) (\d+)$", output, re.M))
    if status == 0 and "\naccess done" not in output:
        failures.append(f"{label}: no result read from {log}")
    if status == 0 and not failures:
        missing = sorted(pin for pin in pins if pin not in counts)
        empty = sorted(pin for pin in pins if counts.get(pin) == "0")
        for kind, names in (("not reported", missing), ("without access points", empty)):
            if names:
                failures.append(f"{label}: {len(names)} signal pins {kind}: {' '.join(names[:10])}"
                                + (" ..." if len(names) > 10 else ""))
    if status != 0 or "\naccess done" not in output:
        return "no result", failures
    reached = sum(1 for pin in pins if int(counts.get(pin, 0)) > 0)
    return f"{reached} of {len(pins)} signal pins have access points", failures


def main():
    parser = argparse.ArgumentParser(description="Run the detailed router's pin access on a LEF abstract in a small top.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        if shutil.which("openroad") is None:
            raise ViewError("openroad is not on the PATH")
        for path in [args.tech_lef, args.tracks, args.lef] + args.cell_lef:
            if not Path(path).is_file():
                raise ViewError(f"missing file {path}")
        units, directions = tech_units(args.tech_lef)
        pitches = track_pitches(args.tracks, units)
        macro, size, pins = read_macro(args.lef)
        # The macro stands a common multiple of every track pitch from the
        # die's corner, so that its pins sit on the top's tracks as on its own.
        margin = math.lcm(*(pitch for layer in pitches.values() for pair in layer for pitch in pair))
        shift = (half_pitch(pins, directions, pitches, "VERTICAL", 0),
                 half_pitch(pins, directions, pitches, "HORIZONTAL", 1))
    except ViewError as error:
        print(f"FAIL  {error}")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"{macro}: {len(pins)} signal pins, {float(size[0])} x {float(size[1])} um, "
          f"placed {margin / units} um from the die corner")

    # A mirrored copy's pins fall half a pitch off the top's tracks, where
    # only a via reaches them, so both placements are run.
    failures = []
    for label, offset in (("on tracks", (0, 0)), ("half a pitch off tracks", shift)):
        top = work / f"{label.replace(' ', '_')}.def"
        write_top(top, macro, size, pins, units, margin, offset)
        environment = dict(os.environ, ACCESS_TECH_LEF=str(Path(args.tech_lef).resolve()),
                           ACCESS_CELL_LEFS=" ".join(str(Path(path).resolve()) for path in args.cell_lef),
                           ACCESS_LEF=str(Path(args.lef).resolve()), ACCESS_DEF=str(top.resolve()),
                           ACCESS_TRACKS=str(Path(args.tracks).resolve()), ACCESS_LAYERS=args.layers)
        result, found = run_access(label, work, environment, args, pins)
        print(f"{label:<24} shift ({offset[0] / units}, {offset[1] / units}) um: {result}")
        failures += found

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"pin access failed on {args.lef}")
        return 1
    print(f"PASS  every signal pin of {macro} has access points in both placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
