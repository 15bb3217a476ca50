"""Placed layout for the violation map."""

import argparse
import sys

import odb


def box_text(box, scale):
    return " ".join(f"{value / scale:.4f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_layer(mterm):
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is not None:
                return layer.getName()
    return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read database
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        sys.exit(f"drc_layout: cannot read {args.odb}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    counts = {"macro": 0, "macropin": 0, "pin": 0, "row": 0, "cell": 0}
    with open(args.out, "w") as output:
        output.write(f"die {box_text(block.getDieArea(), scale)}\n")
        output.write(f"core {box_text(block.getCoreArea(), scale)}\n")

        # write macros and their signal pins
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() != "BLOCK":
                continue
            output.write(f"macro {inst.getName()} {master.getName()} {inst.getOrient()} "
                         f"{box_text(inst.getBBox(), scale)}\n")
            counts["macro"] += 1
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                mterm = iterm.getMTerm()
                output.write(f"macropin {inst.getName()} {mterm.getName()} {pin_layer(mterm)} "
                             f"{box_text(iterm.getBBox(), scale)}\n")
                counts["macropin"] += 1

        # write top pins
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    output.write(f"pin {bterm.getName()} {shape.getTechLayer().getName()} "
                                 f"{box_text(shape, scale)}\n")
                    counts["pin"] += 1

        # write rows and standard cells
        for row in block.getRows():
            output.write(f"row {box_text(row.getBBox(), scale)}\n")
            counts["row"] += 1
        # Each cell carries its top-level unit and its count of connected signal pins.
        for inst in block.getInsts():
            if inst.getMaster().getType() == "BLOCK":
                continue
            name = inst.getName().replace("\\", "")
            unit = name.split("/")[0] if "/" in name else "top"
            pins = sum(1 for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
            output.write(f"cell {unit} {pins} {box_text(inst.getBBox(), scale)}\n")
            counts["cell"] += 1

    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"drc_layout: {args.out}: {summary}")
    if counts["macro"] == 0 or counts["cell"] == 0 or counts["row"] == 0:
        sys.exit("drc_layout: no macros, cells or rows in the database")


main()
