"""Draw a small clean layout for the metal spacing check.

A top cell 'atmr', 20 um square, with a block of wires in each of two
corners on M1, M2 and M3 (GDS layers 19, 20 and 30, as the kit's map
gives them) and nothing in between:
- 24 wires 18 nm wide at the kit's 36 nm pitch, so 18 nm apart along long
  edges (rule S.1);
- every other track cut into segments whose ends face each other 40 nm
  apart, over the 31 nm that two short edges need (S.4-5);
- an L-shaped wire 60 nm clear of the rest, whose inner corner and short
  ends face nothing within 25 nm.
Every gap meets the kit's M1 to M3 spacing rules, so the check must pass.
The database unit is 0.25 nm, as in the flow's streamed layout.

Usage: python spacing_layout.py TARGET_GDS
"""

import sys

import klayout.db as db

LAYERS = (19, 20, 30)
NM = 4  # database units a nm


def wires(shapes, x0, y0, upright):
    """One block of wires with its lower left corner at (x0, y0) nm."""

    def box(a, b, c, d):
        # a, b along the track; c, d across it
        if upright:
            return db.Box(x0 + c, y0 + a, x0 + d, y0 + b)
        return db.Box(x0 + a, y0 + c, x0 + b, y0 + d)

    for track in range(24):
        low = track * 36 * NM
        high = low + 18 * NM
        if track % 2:
            start = 0
            for length in (600, 350, 900, 420, 1200):
                shapes.insert(box(start * NM, (start + length) * NM, low, high))
                start += length + 40
        else:
            shapes.insert(box(0, 4000 * NM, low, high))
    # An L clear of the block by 60 nm
    base = (24 * 36 + 60) * NM
    shapes.insert(box(0, 1500 * NM, base, base + 18 * NM))
    shapes.insert(box(0, 18 * NM, base, base + 900 * NM))


def main(target):
    layout = db.Layout()
    layout.dbu = 0.001 / NM
    top = layout.create_cell("atmr")
    for index, number in enumerate(LAYERS):
        shapes = top.shapes(layout.layer(number, 0))
        upright = index % 2 == 0  # M1 and M3 upright, M2 across
        wires(shapes, 200 * NM, 200 * NM, upright)
        wires(shapes, 15000 * NM, 15000 * NM, upright)
        # Squares in the corners of the outline, over the kit's least area,
        # so that its middle is free
        shapes.insert(db.Box(0, 0, 36 * NM, 36 * NM))
        shapes.insert(db.Box(19964 * NM, 19964 * NM, 20000 * NM, 20000 * NM))
    layout.write(target)
    print(f"spacing layout: wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spacing_layout.py TARGET_GDS")
    main(sys.argv[1])
