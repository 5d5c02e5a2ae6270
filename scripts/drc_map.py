#!/usr/bin/env python3
"""Where the detailed router's violations lie.

Reads the router's report (-output_drc of detailed_route), counts violations by
type and layer and in square tiles over the die, and prints the tile counts as
a map, north at the top, with the busiest tiles listed. A line that is not
understood stops the script with an error, and so does an empty report.

    drc_map.py REPORT [--tile 20] [--die 284.256 179.280]
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:")
COMMENT = re.compile(r"^\s+comment:")
BBOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            if SRCS.match(line) or COMMENT.match(line):
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {line!r}")
    if not violations:
        sys.exit(f"{path}: no violations read")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--die", type=float, nargs=2, default=[284.256, 179.280])
    args = parser.parse_args()
    violations = read(args.report)
    width, height = args.die
    columns = int(width // args.tile) + 1
    rows = int(height // args.tile) + 1

    print(f"{len(violations)} violations in {args.report}")
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
    for (kind, layer), count in by_kind.most_common(12):
        print(f"  {count:7d}  {kind} on {layer}")

    tiles = collections.Counter()
    for _, _, x, y in violations:
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit(f"violation at ({x}, {y}) outside the die")
        tiles[(int(x // args.tile), int(y // args.tile))] += 1
    print(f"\nviolations per {args.tile:g} um tile, north at the top, west at the left")
    for row in reversed(range(rows)):
        print(f"{row * args.tile:6.0f} " + " ".join(f"{tiles.get((column, row), 0):5d}" for column in range(columns)))
    print("       " + " ".join(f"{column * args.tile:5.0f}" for column in range(columns)))
    print("\nbusiest tiles (x, y of the lower left corner in um)")
    for (column, row), count in tiles.most_common(10):
        print(f"  ({column * args.tile:5.0f}, {row * args.tile:5.0f})  {count:6d}")


if __name__ == "__main__":
    main()
