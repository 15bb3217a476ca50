"""Placement boxes of a level, for its picture."""

import re
import sys

import odb


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    with open(sys.argv[2], "w") as output:
        die = block.getDieArea()
        output.write(f"outline {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.getType() == "BLOCK":
                kind = "macro"
            elif inst.getName().startswith("spare_"):
                kind = "spare"
            elif re.match(r"(SDF|DFF)", name):
                kind = "flop"
            elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
                kind = "tap"
            else:
                kind = "logic"
            box = inst.getBBox()
            output.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                box = pin.getBBox()
                output.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    print(f"layout_boxes: {sys.argv[2]}")


main()
