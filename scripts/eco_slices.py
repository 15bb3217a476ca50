"""Slices of the base and the revision"""

import argparse
import difflib
import os
import sys

import odb
import klayout.db as kdb

SLICE = "lachute_slice"


def fail(message):
    print(f"eco_slices: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")


def box_text(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        layer = f"via {via.getName()}" if via else "via ?"
    else:
        layer = box.getTechLayer().getName()
    return f"{layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def polygon_text(polygon):
    points = " ".join(f"{point.x()},{point.y()}" for point in polygon.getPolygon().getPoints())
    return f"{polygon.getTechLayer().getName()} polygon {points}"


def master_lines(master, use=True):
    """Canonical text of a master: size, pins with their shapes, obstructions."""
    site = master.getSite()
    lines = [
        f"master {master.getName()} {master.getType()}",
        f"size {master.getWidth()} {master.getHeight()}",
        f"origin {master.getOrigin()[0]} {master.getOrigin()[1]}",
        f"symmetry x {master.getSymmetryX()} y {master.getSymmetryY()} r90 {master.getSymmetryR90()}",
        f"site {site.getName() if site else 'none'}",
    ]
    for mterm in sorted(master.getMTerms(), key=lambda term: term.getName()):
        name = mterm.getName()
        kind = f" {mterm.getSigType()}" if use else ""
        lines.append(f"pin {name} {mterm.getIoType()}{kind} {mterm.getShape()}")
        shapes = []
        for mpin in mterm.getMPins():
            shapes += [box_text(box) for box in mpin.getGeometry()]
            shapes += [polygon_text(polygon) for polygon in mpin.getPolygonGeometry()]
        lines += [f"pin {name} shape {shape}" for shape in sorted(shapes)]
    obstructions = [box_text(box) for box in master.getObstructions()]
    obstructions += [polygon_text(polygon) for polygon in master.getPolygonObstructions()]
    lines += [f"obstruction {shape}" for shape in sorted(obstructions)]
    return lines


def read_database(path):
    need_file(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db


def slice_master(db, path):
    master = db.findMaster(SLICE)
    if master is None:
        fail(f"{path} holds no master {SLICE}")
    return master


def slice_places(db):
    block = db.getChip().getBlock()
    places = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == SLICE:
            x, y = inst.getLocation()
            places.append(f"instance {inst.getName()} {x} {y} {inst.getOrient()} {inst.getPlacementStatus()}")
    return sorted(places)


def compare_lines(title, base, eco, labels=("base", "revision")):
    if base == eco:
        print(f"eco_slices: {title}: equal ({len(base)} lines)")
        return True
    print(f"eco_slices: {title}: differs")
    difference = list(difflib.unified_diff(base, eco, *labels, n=0, lineterm=""))
    for line in difference[:12]:
        print(f"eco_slices:   {line}")
    if len(difference) > 12:
        print(f"eco_slices:   ... {len(difference) - 12} more lines")
    return False


def damage_database(db, path):
    """Widen the slice master by one M5 pitch and write the copy."""
    # odb cannot move or remove a pin shape of a master, so the size is
    # changed instead.
    master = slice_master(db, path)
    pitch = db.getTech().findLayer("M5").getPitch()
    master.setWidth(master.getWidth() + pitch)
    odb.write_db(db, path)
    print(f"eco_slices: damage: {SLICE} widened by {pitch} dbu to {master.getWidth()}, written to {path}")


def read_layout(path):
    need_file(path)
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(SLICE)
    if cell is None:
        fail(f"{path} holds no cell {SLICE}")
    return layout, cell


def damage_layout(layout, cell, path):
    """Move one shape of the slice cell by one database unit and write the copy."""
    for layer in layout.layer_indexes():
        shape = next(cell.shapes(layer).each(), None)
        if shape is None:
            continue
        shape.transform(kdb.Trans(1, 0))
        layout.write(path)
        print(f"eco_slices: damage: one shape on layer {layout.get_info(layer)} of {SLICE} moved by "
              f"1 dbu, written to {path}")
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
    # Each tree is copied out first, so that a layer that only one whole
    # layout holds does not count (the base's top GDS has one shape on 31/0
    # in its top cell, which the revision's lacks).
    layout_a, cell_a = slice_tree(first[1])
    layout_b, cell_b = slice_tree(second[1])
    equal = kdb.LayoutDiff().compare(cell_a, cell_b, kdb.LayoutDiff.SmartCellMapping)
    print(f"eco_slices: {title}: {'equal' if equal else 'differs'} "
          f"({layout_a.cells()} cells, {len(layout_a.layer_indexes())} layers)")
    return equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--tech-lef", required=True, help="the platform's technology LEF")
    parser.add_argument("--base-odb", required=True)
    parser.add_argument("--eco-odb", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--damage", metavar="FOLDER",
                        help="self-test: write copies of the revision's database and GDS with the slice changed")
    args = parser.parse_args()
    failures = []

    # read the slice master from the abstract and both databases
    need_file(args.tech_lef)
    need_file(args.lef)
    lef_db = odb.dbDatabase.create()
    odb.read_lef(lef_db, args.tech_lef)
    odb.read_lef(lef_db, args.lef)
    print(f"eco_slices: read {SLICE} from {args.lef}")
    base_db = read_database(args.base_odb)
    print(f"eco_slices: read {args.base_odb}")
    eco_path = args.eco_odb
    if args.damage:
        os.makedirs(args.damage, exist_ok=True)
        eco_path = os.path.join(args.damage, "eco_damaged.odb")
        damage_database(read_database(args.eco_odb), eco_path)
    eco_db = read_database(eco_path)
    print(f"eco_slices: read {eco_path}")

    # compare the masters and the slice instances
    base_master = slice_master(base_db, args.base_odb)
    base_lines = master_lines(base_master)
    eco_lines = master_lines(slice_master(eco_db, eco_path))
    shapes = sum(" shape " in line for line in base_lines)
    print(f"eco_slices: base master: {len(base_master.getMTerms())} pins, {shapes} pin shapes, "
          f"{len(base_master.getObstructions())} obstructions")
    if not compare_lines("slice master, base database against revision database", base_lines, eco_lines):
        failures.append("master in the databases")
    # The abstract gives clk USE SIGNAL, and the top's databases hold it as
    # CLOCK from synthesis on, so pin use is left out of this comparison.
    abstract_lines = master_lines(slice_master(lef_db, args.lef), use=False)
    base_shapes = master_lines(base_master, use=False)
    if not compare_lines("slice master, abstract against base database", abstract_lines, base_shapes,
                         ("abstract", "base")):
        failures.append("abstract")
    base_places = slice_places(base_db)
    if len(base_places) != 4:
        fail(f"{args.base_odb} places {len(base_places)} slices, not 4")
    if not compare_lines("slice instances", base_places, slice_places(eco_db)):
        failures.append("slice instances")

    # compare the slice cell of both top layouts shape by shape
    base_top = read_layout(args.base_gds)
    eco_gds = args.eco_gds
    if args.damage:
        eco_gds = os.path.join(args.damage, "eco_damaged.gds")
        damage_layout(*read_layout(args.eco_gds), eco_gds)
    eco_top = read_layout(eco_gds)
    print(f"eco_slices: read {args.base_gds} and {eco_gds}")
    if not same_layout(f"{SLICE} in the top GDS", base_top, eco_top):
        failures.append("top GDS")

    # give the verdict
    if failures:
        fail(f"the slices differ: {', '.join(failures)}")
    print("eco_slices: PASS")


if __name__ == "__main__":
    main()
