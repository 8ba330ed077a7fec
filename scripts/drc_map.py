"""Where the detailed router's violations lie

Reads the DRC report that OpenROAD's detailed_route writes (-output_drc)
and prints the count by kind and layer, the densest tiles, and a coarse
map of the die with the count in each tile. It fails on a line it cannot
read, and on a violation without its box.

    python3 scripts/drc_map.py REPORT [--tile UM] [--die WIDTH HEIGHT]
"""

import argparse
import collections
import re
import sys

KIND = re.compile(r"^violation type:\s*(.+?)\s*$")
BOX = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
OTHER = re.compile(r"^\s*(srcs:|comment:|cell\b|net\b|instance\b|obstruction\b|pin\b|\S+:)")


def read_report(path):
    """Return a list of (kind, layer, x, y) and fail on what is not understood."""
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = KIND.match(line)
            if match:
                if kind is not None:
                    sys.exit(f"drc_map: line {number}: violation '{kind}' has no box")
                kind = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"drc_map: line {number}: a box without a violation type")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if OTHER.match(line) and kind is not None:
                continue
            sys.exit(f"drc_map: line {number}: cannot read: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"drc_map: violation '{kind}' at the end of the report has no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--die", type=float, nargs=2, default=(292.302, 194.940),
                        metavar=("WIDTH", "HEIGHT"), help="die size in um")
    args = parser.parse_args()

    violations = read_report(args.report)
    print(f"drc_map: {len(violations)} violations in {args.report}")
    if not violations:
        return

    # Count by kind and layer
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
    layers = sorted({layer for _, layer in by_kind}, key=lambda name: (len(name), name))
    kinds = sorted({kind for kind, _ in by_kind})
    print(f"{'kind':<22}" + "".join(f"{layer:>8}" for layer in layers) + f"{'all':>9}")
    for kind in kinds:
        row = [by_kind[(kind, layer)] for layer in layers]
        print(f"{kind:<22}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>9}")

    # Count by tile
    width, height = args.die
    columns = int(width // args.tile) + 1
    rows = int(height // args.tile) + 1
    tiles = collections.Counter()
    for _, _, x, y in violations:
        column = min(columns - 1, max(0, int(x // args.tile)))
        row = min(rows - 1, max(0, int(y // args.tile)))
        tiles[(column, row)] += 1
    print(f"densest {args.tile:g} um tiles (x, y of the lower left corner in um):")
    for (column, row), count in tiles.most_common(10):
        print(f"  {column * args.tile:7.1f} {row * args.tile:7.1f}  {count}")

    # Map, north at the top
    print(f"map: violations in each {args.tile:g} um tile, north at the top")
    for row in reversed(range(rows)):
        print(f"{row * args.tile:6.0f} " + "".join(f"{tiles[(column, row)]:>6}" for column in range(columns)))
    print("       " + "".join(f"{column * args.tile:>6.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
