#!/usr/bin/env python3
"""Compares two logic netlist dumps of scripts/netlist_dump.tcl.

Passes only when both files exist, hold the same number of lines (more than
zero), and every instance has the same master and the same signal nets on
the same pins in both, and every port the same net. Any other outcome,
including a missing or empty file or a line that cannot be read, fails.

    netlist_same.py A.txt B.txt
    netlist_same.py --selftest      identical dumps pass; a changed net, a
                                    changed master, a missing instance, an
                                    empty file and a missing file fail
"""
import os
import sys
import tempfile


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    lines = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            fields = line.split(" ", 2)
            if len(fields) < 2 or not fields[0]:
                raise ValueError(f"{path}:{number}: unreadable line {line!r}")
            key = fields[0] if fields[0] != "port" else "port " + fields[1]
            if key in lines:
                raise ValueError(f"{path}:{number}: {key} appears twice")
            lines[key] = line
    if not lines:
        raise ValueError(f"{path}: empty")
    return lines


def compare(first, second):
    """Returns a list of differences (empty when the netlists are the same)."""
    a = read(first)
    b = read(second)
    differences = []
    for key in sorted(set(a) | set(b)):
        if key not in b:
            differences.append(f"only in {first}: {a[key]}")
        elif key not in a:
            differences.append(f"only in {second}: {b[key]}")
        elif a[key] != b[key]:
            differences.append(f"differs: {a[key]}  |  {b[key]}")
    return differences, len(a)


def main(argv):
    if argv[1:] == ["--selftest"]:
        return selftest()
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        differences, count = compare(argv[1], argv[2])
    except ValueError as error:
        print(f"netlist_same: FAIL: {error}")
        return 1
    for line in differences[:20]:
        print(line)
    if differences:
        print(f"netlist_same: FAIL: {len(differences)} differences")
        return 1
    print(f"netlist_same: PASS: {count} instances and ports equal")
    return 0


def selftest():
    good = "u_a BUFx2 A=n1 Y=n2\nu_b INVx1 A=n2 Y=n3\nport clk clk\n"
    cases = {
        "same": (good, 0),
        "net": (good.replace("Y=n3", "Y=n4"), 1),
        "master": (good.replace("INVx1", "INVx2"), 1),
        "missing": ("u_a BUFx2 A=n1 Y=n2\nport clk clk\n", 1),
        "empty": ("", 1),
        "missing file": (None, 1),
    }
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "reference.txt")
        with open(reference, "w") as stream:
            stream.write(good)
        for name, (text, expected) in cases.items():
            other = os.path.join(folder, name.replace(" ", "_") + ".txt")
            if text is not None:
                with open(other, "w") as stream:
                    stream.write(text)
            result = main(["netlist_same", reference, other])
            verdict = "as expected" if result == expected else "WRONG"
            print(f"selftest {name}: exit {result}, expected {expected}: {verdict}")
            failed += result != expected
    print("netlist_same selftest: " + ("PASS" if failed == 0 else f"FAIL ({failed})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
