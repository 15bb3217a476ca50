#!/usr/bin/env python3
"""Cell count of a synthesized level, from the Yosys statistics."""

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    # Read the cell table that follows the hierarchy totals.
    text = text.split("=== design hierarchy ===")[-1]
    text = text.split(" cells\n", 1)[1].split(" submodules\n", 1)[0]
    counts = {}
    for number, cell in re.findall(r"^\s+(\d+)\s+[\d.E+]+\s+(\S+)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(number)
    standard = {cell: n for cell, n in counts.items() if "_ASAP7_75t_" in cell}
    macros = {cell: n for cell, n in counts.items() if cell not in standard}
    flops = sum(n for cell, n in standard.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in standard.items() if cell.startswith("ICG"))
    flavours = {}
    for cell, n in standard.items():
        flavour = cell.rsplit("_", 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + n
    total = sum(standard.values())
    print(f"standard cells {total}")
    print(f"flops {flops}")
    print(f"clock gates {gates}")
    for flavour in sorted(flavours):
        print(f"flavour {flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")
    for cell in sorted(macros):
        print(f"macro {cell} {macros[cell]}")


if __name__ == "__main__":
    main()
