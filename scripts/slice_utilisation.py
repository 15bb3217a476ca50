"""Utilisation of the routed slice."""

import argparse
import math
import os
import re
import sys

import odb

WINDOW = (0.52, 0.54)
GOAL = 0.53

# Fill and decap cells are left out, tap cells are counted.
FILL_AND_DECAP = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    print(f"slice_utilisation: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--damage", action="store_true", help="remove the banks from an in-memory copy first")
    args = parser.parse_args()

    # Read the slice
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.odb} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    print(f"slice_utilisation: {block.getName()} from {args.odb}")

    # Break the copy
    if args.damage:
        macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
        for inst in macros:
            odb.dbInst.destroy(inst)
        print(f"slice_utilisation: damage: {len(macros)} banks removed")

    # Sum the areas
    cells = {"standard": 0, "tap": 0, "macro": 0, "left out": 0}
    counts = {key: 0 for key in cells}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        name = master.getName()
        if master.getType() == "BLOCK":
            key = "macro"
        elif FILL_AND_DECAP.match(name):
            key = "left out"
        elif master.getType() in ("CORE_SPACER", "ENDCAP"):
            fail(f"physical-only master {name} is neither fill nor decap")
        elif master.getType() == "CORE_WELLTAP":
            key = "tap"
        else:
            key = "standard"
        cells[key] += area
        counts[key] += 1
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        fail("the core area is empty")
    square = scale * scale
    core_area = core.dx() * core.dy() / square
    used = (cells["standard"] + cells["tap"] + cells["macro"]) / square
    if cells["standard"] == 0:
        fail("no standard cells found")

    # Report the areas
    print(f"slice_utilisation: {'item':<22}{'count':>8}{'um2':>12}")
    for key, label in (("standard", "standard cells"), ("tap", "tap cells"), ("macro", "macros"),
                       ("left out", "fill and decap (out)")):
        print(f"slice_utilisation: {label:<22}{counts[key]:>8}{cells[key] / square:>12.1f}")
    print(f"slice_utilisation: {'core':<22}{'':>8}{core_area:>12.1f}"
          f"  ({core.dx() / scale:.3f} x {core.dy() / scale:.3f} um)")
    value = used / core_area
    print(f"slice_utilisation: utilisation {100 * value:.2f}% against {100 * WINDOW[0]:.0f}% to {100 * WINDOW[1]:.0f}%")

    # Derive the outline for the goal
    goal_area = used / GOAL
    ratio = core.dx() / core.dy()
    width = math.sqrt(goal_area * ratio)
    height = goal_area / width
    die = block.getDieArea()
    margin_x = (die.dx() - core.dx()) / scale
    margin_y = (die.dy() - core.dy()) / scale
    print(f"slice_utilisation: core for {100 * GOAL:.0f}% = ({cells['standard'] / square:.1f} + "
          f"{cells['tap'] / square:.1f} + {cells['macro'] / square:.1f}) / {GOAL} = {goal_area:.1f} um2")
    print(f"slice_utilisation: at the present aspect ratio {ratio:.3f}: core {width:.3f} x {height:.3f} um, "
          f"die {width + margin_x:.3f} x {height + margin_y:.3f} um")
    print("slice_utilisation: tap cells scale with the core, so a new outline moves the figure slightly")

    if not WINDOW[0] <= value <= WINDOW[1]:
        fail(f"utilisation {100 * value:.2f}% lies outside {100 * WINDOW[0]:.0f}% to {100 * WINDOW[1]:.0f}%")
    print("slice_utilisation: PASS")


if __name__ == "__main__":
    main()
