"""Write a faulty copy of a layout for the metal spacing check.

In a free spot of the top cell, 2 um square with no M1 to M3 shape, the
copy gets an upright M3 bar 18 nm wide and two M3 stubs 18 nm high whose
ends face the bar: one 16 nm away, under the 18 nm floor, and one 22 nm
away, over it. The flow's deck drops both gaps, since each touches a short
edge and a long one. The check must report the first, at its size, and
not the second.

Usage: python bad_spacing.py SOURCE_GDS TARGET_GDS
"""

import sys

import klayout.db as db

NEAR = 16  # nm, under the floor
MIDDLE = 22  # nm, over the floor
LAYERS = (19, 20, 30)


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"bad input: {source} has {len(tops)} top cells")
    top = tops[0]
    scale = round(0.001 / layout.dbu)  # database units a nm
    indices = [layout.find_layer(number, 0) for number in LAYERS]
    if None in indices:
        sys.exit(f"bad input: {source} lacks one of the layers {LAYERS}")
    outline = top.bbox()
    size = 2000 * scale
    spot = None
    # Search from the middle outwards, on a 5 um grid
    centre_x = (outline.left + outline.right) // 2
    centre_y = (outline.bottom + outline.top) // 2
    step = 5000 * scale
    for ring in range(0, 40):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                box = db.Box(centre_x + dx * step, centre_y + dy * step,
                             centre_x + dx * step + size, centre_y + dy * step + size)
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    continue
                if all(top.begin_shapes_rec_touching(index, box).at_end() for index in indices):
                    spot = box
                    break
            if spot:
                break
        if spot:
            break
    if spot is None:
        sys.exit("bad input: no free 2 um spot on M1 to M3 near the middle")
    m3 = layout.find_layer(30, 0)
    x0 = spot.left + 500 * scale
    y0 = spot.bottom + 200 * scale
    bar = db.Box(x0, y0, x0 + 18 * scale, y0 + 1600 * scale)
    near = db.Box(x0 + (18 + NEAR) * scale, y0 + 400 * scale, x0 + (18 + NEAR + 300) * scale, y0 + 418 * scale)
    middle = db.Box(x0 + (18 + MIDDLE) * scale, y0 + 1100 * scale, x0 + (18 + MIDDLE + 300) * scale, y0 + 1118 * scale)
    for box in (bar, near, middle):
        top.shapes(m3).insert(box)
    layout.write(target)
    um = layout.dbu
    print(f"bad input: M3 bar at x {bar.left * um:.3f} um, stubs {NEAR} nm away at y {near.bottom * um:.3f} um "
          f"and {MIDDLE} nm away at y {middle.bottom * um:.3f} um")
    print(f"bad input: wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bad_spacing.py SOURCE_GDS TARGET_GDS")
    main(sys.argv[1], sys.argv[2])
