"""List every M7 shape of a GDS, in nm, for the abstract writer."""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 M7 drawing and pin layers (the platform's KLayout layer map)
M7_LAYERS = [(70, 0), (70, 251)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    print(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"m7_metal: no cell {args.top} in {args.gds}")

    # Flatten each M7 layer into boxes
    # Every shape of the routed block is a rectangle, so its box is exact.
    boxes = []
    for number, datatype in M7_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append([round(value * layout.dbu * 1000) for value in (box.left, box.bottom, box.right, box.top)])
            shapes.next()
    if not boxes:
        sys.exit(f"m7_metal: {args.gds} holds no M7 shape")

    # Write one box a line after a header with the count
    with open(args.out + ".tmp", "w") as out:
        out.write(f"# {len(boxes)} M7 shapes of {args.gds}\n")
        for box in boxes:
            out.write(" ".join(str(value) for value in box) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"M7 shapes: {len(boxes)}, written to {args.out}")


if __name__ == "__main__":
    main()
