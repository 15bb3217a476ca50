"""The slice of the revision against the slice of the base."""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as kdb

SLICE = "lachute_slice"
CORNERS = ("slow", "typical", "fast")

# Lines that a writer fills with its run rather than with the design.
RUN_STAMP = re.compile(r"^\s*(date|revision|comment)\s*:|^\s*#|^\s*/\*.*\*/\s*$")


def fail(message):
    print(f"eco_slices: FAIL {message}")
    sys.exit(1)


def text_digest(path):
    """Digest of a LEF or Liberty file without run stamps and trailing blanks."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    digest = hashlib.sha256()
    lines = 0
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if RUN_STAMP.match(line):
                continue
            digest.update(line.rstrip().encode())
            digest.update(b"\n")
            lines += 1
    if lines == 0:
        fail(f"{path} is empty")
    return digest.hexdigest(), lines


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(SLICE)
    if cell is None:
        fail(f"{path} holds no cell {SLICE}")
    return layout, cell


def damage(layout, cell):
    """Move one shape of the slice cell by one database unit."""
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            shape.transform(kdb.Trans(1, 0))
            print(f"eco_slices: damage: one shape on layer {layout.get_info(layer)} of {SLICE} moved by 1 dbu")
            return
    fail("the slice cell has no shape to damage")


def slice_tree(cell):
    """The cell and every cell under it, alone in a layout with only the layers they use."""
    layout = kdb.Layout()
    layout.dbu = cell.layout().dbu
    layout.create_cell(SLICE).copy_tree(cell)
    for layer in list(layout.layer_indexes()):
        if all(layout.cell(index).shapes(layer).is_empty() for index in range(layout.cells())):
            layout.delete_layer(layer)
    return layout, layout.cell(SLICE)


def same_layout(title, first, second):
    """Compare the slice cell and every cell under it, shape by shape."""
    # Each tree is copied out first, so that a layer that only one whole
    # layout holds does not count (the base's top GDS has one shape on 31/0
    # in its top cell, which the revision's lacks).
    layout_a, cell_a = slice_tree(first[1])
    layout_b, cell_b = slice_tree(second[1])
    equal = kdb.LayoutDiff().compare(cell_a, cell_b, kdb.LayoutDiff.SmartCellMapping)
    print(f"eco_slices: {title}: {'equal' if equal else 'differs'}")
    return equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-slice", required=True, help="the base's slice folder (6_final.gds, views/)")
    parser.add_argument("--eco-slice", required=True, help="the revision's slice folder")
    parser.add_argument("--base-top", required=True, help="the base's top GDS")
    parser.add_argument("--eco-top", required=True, help="the revision's top GDS")
    parser.add_argument("--damage", action="store_true", help="self-test: move a shape of the revision's slice")
    args = parser.parse_args()
    failures = []

    # compare the abstract and the timing views by content
    views = [f"{SLICE}.lef"] + [f"{SLICE}_{corner}.lib" for corner in CORNERS]
    for view in views:
        base_digest, lines = text_digest(os.path.join(args.base_slice, "views", view))
        eco_digest, _ = text_digest(os.path.join(args.eco_slice, "views", view))
        same = base_digest == eco_digest
        print(f"eco_slices: {view}: {'equal' if same else 'differs'} ({lines} lines)")
        if not same:
            failures.append(view)

    # compare the slice layouts shape by shape
    # The slice cell inside a merged top GDS differs from the slice's own GDS
    # in the base too, so each is compared with its counterpart of the base.
    base_slice = read_layout(os.path.join(args.base_slice, "6_final.gds"))
    eco_slice = read_layout(os.path.join(args.eco_slice, "6_final.gds"))
    base_top = read_layout(args.base_top)
    eco_top = read_layout(args.eco_top)
    print("eco_slices: read the slice and top layouts of both revisions")
    if args.damage:
        damage(*eco_top)
    if not same_layout("slice GDS", base_slice, eco_slice):
        failures.append("slice GDS")
    if not same_layout(f"{SLICE} in the top GDS", base_top, eco_top):
        failures.append("top GDS")

    # give the verdict
    if failures:
        fail(f"the slices differ: {', '.join(failures)}")
    print("eco_slices: PASS")


if __name__ == "__main__":
    main()
