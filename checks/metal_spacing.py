"""Metal spacing at short edges on M1 to M3, over the whole layout.

The flow's KLayout deck sorts each gap on M1, M2 and M3 by the lengths of
the two edges that face each other, with 36 nm as the split: 18 nm when
both are longer (rule S.1), 25 nm when one is (S.2), 27 and 31 nm when
both are shorter (S.3, S.4-5), 20 nm corner to corner (S.6). Each rule
drops a marker that touches an edge of the other class, so a gap between a
long and a short edge is left out by every one of them, down to any size.

This check holds every gap on these layers to 18 nm, whatever the edges'
lengths: the least spacing that any of their rules allows. Gaps are
measured Euclidean between shapes of any nets, on every shape of the layer
in the top cell and the cells below it, merged, so a gap inside one
polygon (a notch) counts too.

It also counts, without judging them, the gaps under 25 nm between an
edge of 36 nm or more and a shorter one (projection), the class that S.2
names. Stock layouts break that bar: the kit's cells on M1, as they break
M1.S.2 in the deck, and the flow's own gcd layout on M3 (21 nm at its
pins), so the check does not hold the design to it.

Each gap under 18 nm is printed with its place in um and its size in nm,
and the last line is METAL SPACING PASS or METAL SPACING FAIL: reason. A
file that can't be read, a missing top cell or an empty layer fails.

Usage: python checks/metal_spacing.py GDS [TOP]
"""

import sys

LABEL = "METAL SPACING"
SHORT = 0.036  # um: edges shorter than this are short, as in the deck
FLOOR = 0.018  # um: the least spacing of M1 to M3 (rule S.1)
MIXED = 0.025  # um: one edge long, the other short (rule S.2), counted only
LAYERS = (("M1", 19), ("M2", 20), ("M3", 30))
SHOWN = 20  # gaps printed for each layer and class


def fail(reason):
    print(f"{LABEL} FAIL: {reason}")
    sys.exit(1)


def gaps(pairs, dbu):
    """Each edge pair as (x, y, gap): the middle of its box in um, its size in nm."""
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        gap = pair.distance() * dbu * 1000.0
        found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu, gap))
    found.sort(key=lambda each: (each[2], each[0], each[1]))
    return found


def show(name, rule, limit, found):
    print(f"{name} {rule} (under {limit * 1000:.0f} nm): {len(found)} gaps")
    for x, y, gap in found[:SHOWN]:
        print(f"  {name} {rule} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")
    if len(found) > SHOWN:
        print(f"  {name} {rule}: {len(found) - SHOWN} more")


def main(argv):
    if len(argv) not in (2, 3):
        fail("usage: metal_spacing.py GDS [TOP]")
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is not installed")
    path = argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001, a file that can't be read fails
        fail(f"cannot read {path}: {error}")
    if len(argv) == 3:
        top = layout.cell(argv[2])
        if top is None:
            fail(f"{path} has no cell {argv[2]}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one")
        top = tops[0]
    dbu = layout.dbu
    print(f"metal spacing: {path}, top cell {top.name}, database unit {dbu * 1000:g} nm")

    failures = []
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{path} has no {name} layer ({number}/0)")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            fail(f"{name} ({number}/0) has no shape in {top.name}")
        floor = gaps(region.space_check(round(FLOOR / dbu), False, db.Metrics.Euclidian), dbu)
        edges = region.edges()
        short = round(SHORT / dbu)
        long_edges = edges.with_length(short, None, False)
        short_edges = edges.with_length(0, short, False)
        mixed = gaps(long_edges.separation_check(short_edges, round(MIXED / dbu), False, db.Metrics.Projection), dbu)
        print(f"{name}: {region.count()} polygons, {long_edges.count()} long and {short_edges.count()} short edges")
        show(name, "floor", FLOOR, floor)
        print(f"{name} S.2 (under 25 nm between a long and a short edge, not judged): {len(mixed)} gaps")
        if floor:
            failures.append(f"{name} {len(floor)} under 18 nm")
    if failures:
        fail("; ".join(failures))
    print(f"{LABEL} PASS")


if __name__ == "__main__":
    main(sys.argv)
