#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/xcheck_tb.v"
ICG_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeram_256x64.v"]

# Both reset pins are low from time 0 and are held for a number of cycles of
# their own clock. With both at the minimum of 10, the core leaves reset before
# the configuration reset has reached its flops.
SEQUENCES = {
    "together": ["+core_reset=40", "+cfg_reset=10"],
    "core_first": ["+core_reset=10", "+cfg_reset=10"],
    "cfg_first": ["+core_reset=80", "+cfg_reset=10"],
}

CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, log in {log}")
    log.write_text(result.stdout)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} failed with exit code {result.returncode}, "
                         f"log in {log}\n{tail}")
    return result.stdout, seconds


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def find_tools(need_yosys):
    iverilog = shutil.which("iverilog")
    if not iverilog:
        raise CheckError("iverilog not found on PATH")
    tools = {"iverilog": iverilog, "vvp": str(Path(iverilog).parent / "vvp")}
    need_file(tools["vvp"])
    if need_yosys:
        tools["yosys"] = shutil.which("yosys")
        if not tools["yosys"]:
            raise CheckError("yosys not found on PATH")

    # The check was brought up on Icarus 13, and /usr/bin holds an older release.
    version = subprocess.run([iverilog, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True).stdout.strip()
    match = re.match(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"{iverilog} is not Icarus 13 or later: {version[:80]}")
    print(f"xcheck: {version.splitlines()[0]} ({iverilog})")
    return tools


# RTL
def convert_rtl(tools, out, timeout):
    design = json.loads(need_file(ROOT / "design.json").read_text())
    sources = [str(need_file(ROOT / name)) for name in design["files"]]
    models = [str(need_file(path)) for path in [ICG_MODEL] + SRAM_MODELS]
    netlist = out / "alf_est_rtl.v"

    # Memories stay as arrays, and bit-wise muxes are split because Icarus has no model of them.
    script = "; ".join([
        f"read_verilog -lib {' '.join(models)}",
        f"read_slang {' '.join(sources)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    _, seconds = run([tools["yosys"], "-q", "-p", script], out / "yosys.log", timeout)
    print(f"xcheck: RTL converted by yosys in {seconds:.1f} s")
    return netlist, models


# GATE-LEVEL NETLIST
def prepare_netlist(path, out):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    libraries = {}
    for group in CELL_GROUPS:
        matches = sorted(platform.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(matches) != 1:
            raise CheckError(f"expected one {group} RVT cell model in {platform}, found {len(matches)}")
        libraries[group] = matches[0]
    physical = need_file(platform / "empty.v")

    # The kit models only the RVT cells, and the other flavours share their function.
    text = need_file(path).read_text()
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    netlist = out / "netlist_rvt.v"
    netlist.write_text(text)
    print(f"xcheck: {renamed} LVT and SLVT cell references simulated with RVT models")

    # Flop and latch outputs get 10 ps, so that a clock that passes more buffers or a
    # clock gate cannot race the data in a zero-delay simulation.
    sequential = libraries.pop("SEQ")
    model, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);",
                             sequential.read_text(), flags=re.M)
    if delayed == 0:
        raise CheckError(f"no flop outputs found to delay in {sequential}")
    sequential_copy = out / f"{sequential.stem}_delayed.v"
    sequential_copy.write_text(model)

    models = [str(library) for library in libraries.values()]
    models += [str(sequential_copy), str(physical)]
    models += [str(need_file(model)) for model in SRAM_MODELS]
    return netlist, models


# SIMULATION
def simulate(tools, netlist, models, out, sequences, timeout, extra):
    image = out / "xcheck.vvp"
    command = [tools["iverilog"], "-g2005", "-s", "xcheck_tb", "-o", str(image),
               str(need_file(BENCH)), str(netlist)] + models
    _, seconds = run(command, out / "iverilog.log", timeout)
    print(f"xcheck: compiled in {seconds:.1f} s")

    failed = []
    for name in sequences:
        log = out / f"sim_{name}.log"
        try:
            output, seconds = run([tools["vvp"], "-n", str(image)] + SEQUENCES[name] + extra, log, timeout)
        except CheckError as error:
            print(f"xcheck: {name}: {error}")
            failed.append(name)
            continue

        errors = [line for line in output.splitlines() if line.startswith("XCHECK ERROR")]
        passed = "XCHECK PASS" in output.splitlines() and not errors
        summary = [line for line in output.splitlines() if re.match(r"XCHECK: \d+ core cycles", line)]
        print(f"xcheck: {name} ({' '.join(SEQUENCES[name])}): {'PASS' if passed else 'FAIL'} "
              f"in {seconds:.1f} s, log in {log}")
        for line in summary + errors[:10]:
            print(f"  {line}")
        if len(errors) > 10:
            print(f"  and {len(errors) - 10} more")
        if not passed:
            if not errors:
                print("  no XCHECK PASS line in the simulation output")
            failed.append(name)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs of alf_est after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL after conversion by yosys")
    source.add_argument("--netlist", type=Path, help="simulate this ASAP7 gate-level netlist")
    parser.add_argument("--out", type=Path, default=ROOT / "build/xcheck", help="work folder")
    parser.add_argument("--sequence", choices=sorted(SEQUENCES), action="append",
                        help="reset sequence to run, all of them by default")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each tool run")
    args = parser.parse_args()

    sequences = args.sequence or list(SEQUENCES)
    out = args.out.resolve() / ("rtl" if args.rtl else "netlist")
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        tools = find_tools(args.rtl)
        if args.rtl:
            netlist, models = convert_rtl(tools, out, args.timeout)
        else:
            netlist, models = prepare_netlist(args.netlist.resolve(), out)
        # Netlists may carry stitched chains, whose scan_out is not reset.
        extra = [] if args.rtl else ["+stitched"]
        failed = simulate(tools, netlist, models, out, sequences, args.timeout, extra)
    except CheckError as error:
        print(f"xcheck: ERROR: {error}")
        return 1

    elapsed = time.monotonic() - start
    if failed:
        print(f"xcheck: FAIL ({', '.join(failed)}) after {elapsed:.0f} s")
        return 1
    print(f"xcheck: PASS after {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
