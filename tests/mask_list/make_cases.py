"""Copies of a top's GDS for the mask list test, each with one change or none."""

import argparse
import os
import re
import shutil

import klayout.db as db

WIRE_LAYER = (50, 0)
WIRE_WIDTH = 0.032
WIRE_LENGTH = 2.0
SITE_WIDTH = 0.054
UNKNOWN_LAYER = (63, 0)
STANDARD_CELL = re.compile(r"^(?!DECAP|FILLER|TAPCELL).*_ASAP7_75t_[RLS]+$")


def free_wire(layout, top, layer):
    """A horizontal wire that no shape of the layer touches, searched upward from near the die's corner."""
    width = round(WIRE_WIDTH / layout.dbu)
    length = round(WIRE_LENGTH / layout.dbu)
    start = round(2.0 / layout.dbu)
    for row in range(1000):
        box = db.Box(start, start + row * 4 * width, start + length, start + row * 4 * width + width)
        if db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(width, width))).is_empty():
            return box
    raise SystemExit("make cases: no free place for the wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def read():
        layout = db.Layout()
        layout.read(args.gds)
        return layout, layout.cell(args.top)

    def write(layout, case):
        layout.write(os.path.join(args.out, f"{case}.gds"))

    # Unchanged, and cut short
    shutil.copyfile(args.gds, os.path.join(args.out, "same.gds"))
    with open(args.gds, "rb") as full, open(os.path.join(args.out, "truncated.gds"), "wb") as short:
        short.write(full.read(1 << 20))

    # One wire added in the top cell
    layout, top = read()
    layer = layout.layer(*WIRE_LAYER)
    wire = free_wire(layout, top, layer)
    top.shapes(layer).insert(wire)
    print(f"make cases: wire: {WIRE_LAYER[0]}/{WIRE_LAYER[1]} at {wire.to_dtype(layout.dbu)} um")
    write(layout, "wire")

    # One standard cell moved by a site, the first of the top's own cells in file order
    layout, top = read()
    instance = next(instance for instance in top.each_inst()
                    if not instance.is_regular_array() and STANDARD_CELL.match(instance.cell.name))
    before = instance.dcplx_trans
    instance.dcplx_trans = db.DCplxTrans(SITE_WIDTH, 0) * before
    print(f"make cases: moved: {instance.cell.name} from {before} to {instance.dcplx_trans}")
    write(layout, "moved")

    # A shape on a layer that the kit does not name, and the top cell renamed
    layout, top = read()
    top.shapes(layout.layer(*UNKNOWN_LAYER)).insert(top.bbox())
    write(layout, "unknown")
    top.shapes(layout.layer(*UNKNOWN_LAYER)).clear()
    top.name = f"{args.top}_copy"
    write(layout, "renamed")


if __name__ == "__main__":
    main()
