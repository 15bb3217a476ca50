"""Map of detailed-route violations."""

import argparse
import collections
import os
import re
import sys

VIOLATION = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"^\tsrcs:(.*)$")
COMMENT = re.compile(r"^\tcomment:")
BOUNDS = re.compile(r"^\tbbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\) on Layer (\S+)\s*$")

LAYOUT_FIELDS = {"die": 4, "core": 4, "macro": 7, "macropin": 7, "pin": 6, "row": 4, "cell": 6}
SUPPLY_NETS = {"VDD", "VSS"}
METAL = re.compile(r"^M(\d+)$")

Violation = collections.namedtuple("Violation", "kind layer box sources")


def fail(message):
    print(f"drc_map: FAIL {message}")
    sys.exit(1)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def grow(box, margin, limit):
    return (max(limit[0], box[0] - margin), max(limit[1], box[1] - margin),
            min(limit[2], box[2] + margin), min(limit[3], box[3] + margin))


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def numbers(fields, path, number):
    try:
        return tuple(float(field) for field in fields)
    except ValueError:
        fail(f"{path}:{number}: bad coordinate in {' '.join(fields)}")


def short_name(name):
    """First level of the hierarchy plus every index, e.g. u_keypath[1][0]."""
    plain = name.replace("\\", "")
    indices = "".join(f"[{index}]" for index in re.findall(r"\[(\d+)\]", plain))
    return plain.split("/")[0] + indices


# layout
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout file {path}")
    layout = {"die": None, "core": None, "macros": {}, "macropins": [], "pins": [], "rows": [], "cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword not in LAYOUT_FIELDS or len(fields) != LAYOUT_FIELDS[keyword] + 1:
                fail(f"{path}:{number}: cannot parse layout line: {line.rstrip()}")
            box = numbers(fields[-4:], path, number)
            if keyword in ("die", "core"):
                layout[keyword] = box
            elif keyword == "macro":
                layout["macros"][fields[1]] = {"master": fields[2], "orient": fields[3], "box": box, "pins": []}
            elif keyword == "macropin":
                if fields[1] not in layout["macros"]:
                    fail(f"{path}:{number}: pin of an unknown macro {fields[1]}")
                layout["macros"][fields[1]]["pins"].append(box)
                layout["macropins"].append(box)
            elif keyword == "pin":
                layout["pins"].append((fields[1], fields[2], box))
            elif keyword == "row":
                layout["rows"].append(box)
            else:
                if not fields[2].isdigit():
                    fail(f"{path}:{number}: bad pin count in {line.rstrip()}")
                layout["cells"].append((fields[1], int(fields[2]), box))
    for required in ("die", "core"):
        if layout[required] is None:
            fail(f"{path}: no {required} line")
    for required in ("macros", "rows", "cells"):
        if not layout[required]:
            fail(f"{path}: no {required}")
    print(f"drc_map: layout {path}: {len(layout['macros'])} macros, {len(layout['macropins'])} macro pins, "
          f"{len(layout['pins'])} top pins, {len(layout['cells'])} cells")
    return layout


def is_memory(macro):
    return macro["master"].startswith(("fakeram", "fakeregfile"))


# regions
def build_regions(layout, margin, channel):
    """Regions in order of precedence; a violation goes to the first that holds its centre."""
    die = layout["die"]
    regions = []
    memories = {name: macro for name, macro in layout["macros"].items() if is_memory(macro)}
    slices = {name: macro for name, macro in layout["macros"].items() if not is_memory(macro)}

    # pin rows along the die edges
    edges = {
        "south": (die[0], die[1], die[2], die[1] + margin),
        "north": (die[0], die[3] - margin, die[2], die[3]),
        "west": (die[0], die[1], die[0] + margin, die[3]),
        "east": (die[2] - margin, die[1], die[2], die[3]),
    }
    for edge, box in edges.items():
        count = sum(1 for _, _, pin in layout["pins"] if inside(box, (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2))
        if count:
            regions.append((f"pin row {edge} ({count} pins)", "pin row", [box]))

    # macro and slice pin edges
    for group, macros in (("macro pins", memories), ("slice pins", slices)):
        for name, macro in sorted(macros.items(), key=lambda item: (item[1]["box"][0], item[1]["box"][1])):
            if macro["pins"]:
                box = grow(union(macro["pins"]), margin, die)
                regions.append((f"{group} {short_name(name)} {macro['master']}", group, [box]))

    # macro and slice bodies
    for name, macro in sorted(memories.items(), key=lambda item: (item[1]["box"][0], item[1]["box"][1])):
        regions.append((f"over macro {short_name(name)}", "over macro", [macro["box"]]))
    for name, macro in sorted(slices.items(), key=lambda item: (item[1]["box"][0], item[1]["box"][1])):
        regions.append((f"over slice {short_name(name)} {macro['orient']}", "over slice", [macro["box"]]))

    # channels between neighbours in x
    for group, macros in (("slice channel", slices), ("macro channel", memories)):
        boxes = sorted(macro["box"] for macro in macros.values())
        for left in boxes:
            for right in boxes:
                low, high = max(left[1], right[1]), min(left[3], right[3])
                if right[0] <= left[2] or right[0] - left[2] > channel or high <= low:
                    continue
                between = any(other[0] >= left[2] and other[2] <= right[0] and other[1] < high and other[3] > low
                              for other in boxes if other not in (left, right))
                if not between:
                    box = (left[2], low, right[0], high)
                    regions.append((f"{group} x {box[0]:.1f}-{box[2]:.1f} y {box[1]:.1f}-{box[3]:.1f}", group,
                                    [box]))

    # spine between the slice rows
    if slices:
        south = [macro["box"] for macro in slices.values() if macro["box"][3] < (die[1] + die[3]) / 2]
        north = [macro["box"] for macro in slices.values() if macro["box"][1] > (die[1] + die[3]) / 2]
        bottom = max(box[3] for box in south) if south else die[1]
        top = min(box[1] for box in north) if north else die[3]
        regions.append(("spine cell area", "spine cells", [(die[0], bottom, die[2], top)]))
    regions.append(("elsewhere", "elsewhere", [die]))
    return regions


def classify(regions, x, y):
    for index, (_, _, boxes) in enumerate(regions):
        if any(inside(box, x, y) for box in boxes):
            return index
    return len(regions) - 1


def region_areas(regions, die, step=0.5):
    """Area that each region owns after precedence, sampled on a fine grid."""
    areas = [0.0] * len(regions)
    y = die[1] + step / 2
    while y < die[3]:
        x = die[0] + step / 2
        while x < die[2]:
            areas[classify(regions, x, y)] += step * step
            x += step
        y += step
    return areas


# report
def read_report(path, damage=False):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # garble the first bbox line of an in-memory copy
    if damage:
        for number, line in enumerate(lines, 1):
            if BOUNDS.match(line):
                lines[number - 1] = line.replace(" on Layer ", " on ")
                print(f"drc_map: damage: bbox line {number} of {path} has lost its layer")
                break
        else:
            fail(f"{path}: no bbox line to damage")

    violations = []
    current = None

    def close(number):
        if current is not None and current["box"] is None:
            fail(f"{path}:{number}: violation '{current['kind']}' has no bbox line")
        if current is not None:
            violations.append(Violation(current["kind"], current["layer"], current["box"], current["sources"]))

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            close(number)
            current = {"kind": match.group(1), "layer": None, "box": None, "sources": []}
            continue
        if current is None:
            fail(f"{path}:{number}: line before the first violation: {line}")
        match = SOURCES.match(line)
        if match:
            for token in match.group(1).split():
                if ":" not in token:
                    fail(f"{path}:{number}: cannot parse source '{token}'")
                current["sources"].append(tuple(token.split(":", 1)))
            continue
        if COMMENT.match(line):
            continue
        match = BOUNDS.match(line)
        if match and current["box"] is None:
            current["box"] = numbers(match.groups()[:4], path, number)
            current["layer"] = match.group(5)
            continue
        fail(f"{path}:{number}: cannot parse report line: {line}")
    close(len(lines) + 1)
    return violations


def owners(violation, macros):
    """Top-level units named by a violation's sources."""
    found = set()
    for kind, name in violation.sources:
        plain = name.replace("\\", "")
        if kind == "net" and plain in SUPPLY_NETS:
            found.add("supply straps and rails")
        elif (kind == "inst" and name in macros) or (kind == "iterm" and name.rsplit("/", 1)[0] in macros):
            found.add(f"{kind} on a macro")
        elif "/" in plain:
            found.add(plain.split("/")[0])
        else:
            found.add("top")
    return found or {"no source"}


def layer_order(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def layer_group(layer):
    match = METAL.match(layer)
    if not match:
        return "via"
    return layer if int(match.group(1)) <= 4 else "M5-M9"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) else str(cell).ljust(width)
                        for cell, width in zip(row, widths)))
    print(line)


def top_kinds(counter, limit=3):
    return ", ".join(f"{kind} {count}" for kind, count in counter.most_common(limit))


# tiles
class Tiles:
    def __init__(self, layout, step):
        die = layout["die"]
        self.step = step
        self.origin = die[:2]
        self.columns = int((die[2] - die[0]) / step + 0.999)
        self.rows = int((die[3] - die[1]) / step + 0.999)
        self.row_area = collections.Counter()
        self.cell_area = collections.Counter()
        self.cells = collections.Counter()
        self.pins = collections.Counter()
        self.units = collections.defaultdict(collections.Counter)
        self.macro_pins = collections.Counter()
        self.top_pins = collections.Counter()
        self.macro_area = collections.Counter()
        for box in layout["rows"]:
            for tile in self.covered(box):
                self.row_area[tile] += area(overlap(box, self.box(tile)))
        for unit, pins, box in layout["cells"]:
            tile = self.of(*centre(box))
            self.cells[tile] += 1
            self.pins[tile] += pins
            self.units[tile][unit] += 1
            for tile in self.covered(box):
                self.cell_area[tile] += area(overlap(box, self.box(tile)))
        for box in layout["macropins"]:
            self.macro_pins[self.of(*centre(box))] += 1
        for _, _, box in layout["pins"]:
            self.top_pins[self.of(*centre(box))] += 1
        for macro in layout["macros"].values():
            for tile in self.covered(macro["box"]):
                self.macro_area[tile] += area(overlap(macro["box"], self.box(tile)))

    def of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.origin[0]) / self.step)))
        row = min(self.rows - 1, max(0, int((y - self.origin[1]) / self.step)))
        return column, row

    def box(self, tile):
        x = self.origin[0] + tile[0] * self.step
        y = self.origin[1] + tile[1] * self.step
        return (x, y, x + self.step, y + self.step)

    def covered(self, box):
        first = self.of(box[0], box[1])
        last = self.of(box[2], box[3])
        return [(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)]

    def density(self, tile):
        rows = self.row_area[tile]
        return self.cell_area[tile] / rows if rows > 0 else None

    def pin_density(self, tile):
        rows = self.row_area[tile]
        return self.pins[tile] / rows if rows > 0 else None

    def main_unit(self, tile):
        if not self.units[tile]:
            return "-"
        unit, count = self.units[tile].most_common(1)[0]
        return f"{unit} {100 * count / self.cells[tile]:.0f}%"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def report_one(path, violations, layout, regions, areas, tiles, worst, show_map):
    print(f"\n=== {path}: {len(violations)} violations")
    if not violations:
        return collections.Counter(), collections.Counter()
    total = len(violations)

    # types by layer
    by_kind = collections.Counter((v.kind, v.layer) for v in violations)
    layers = sorted({v.layer for v in violations}, key=layer_order)
    kinds = collections.Counter(v.kind for v in violations)
    rows = []
    for kind, count in kinds.most_common():
        rows.append([kind] + [by_kind[(kind, layer)] or "" for layer in layers] + [count])
    rows.append(["all"] + [sum(by_kind[(kind, layer)] for kind in kinds) for layer in layers] + [total])
    print("\nviolations by type and layer")
    print_table(["type"] + layers + ["total"], rows)

    # regions
    places = [classify(regions, *centre(v.box)) for v in violations]
    per_region = collections.Counter(places)
    groups = ["M2", "M3", "M4", "M5-M9", "via"]
    rows = []
    for index, (label, _, _) in enumerate(regions):
        members = [v for v, place in zip(violations, places) if place == index]
        if not members and areas[index] == 0:
            continue
        spread = collections.Counter(layer_group(v.layer) for v in members)
        density = 100.0 * len(members) / areas[index] if areas[index] else 0.0
        rows.append([label, round(areas[index]), len(members), f"{100.0 * len(members) / total:.1f}",
                     f"{density:.2f}"] + [spread[group] for group in groups]
                    + [top_kinds(collections.Counter(f"{v.kind}/{v.layer}" for v in members))])
    print("\nviolations by region (centre of each marker; first matching region in the order listed)")
    print_table(["region", "um2", "count", "%", "per 100 um2"] + groups + ["main kinds"], rows)

    by_group = collections.Counter()
    group_area = collections.Counter()
    for index, (_, group, _) in enumerate(regions):
        by_group[group] += per_region[index]
        group_area[group] += areas[index]
    rows = [[group, round(group_area[group]), by_group[group], f"{100.0 * by_group[group] / total:.1f}",
             f"{100.0 * by_group[group] / group_area[group]:.2f}" if group_area[group] else "-"]
            for group in dict.fromkeys(group for _, group, _ in regions)]
    print("\nviolations by kind of region")
    print_table(["kind of region", "um2", "count", "%", "per 100 um2"], rows)

    # sources
    macros = set(layout["macros"])
    by_owner = collections.Counter()
    for v in violations:
        for owner in owners(v, macros):
            by_owner[owner] += 1
    print("\nviolations by unit of their sources (a violation between two units counts for both)")
    print_table(["unit", "count", "%"], [[owner, count, f"{100.0 * count / total:.1f}"]
                                         for owner, count in by_owner.most_common(12)])

    supply = collections.Counter(f"{v.kind}/{v.layer}" for v in violations
                                 if any(kind == "net" and name in SUPPLY_NETS for kind, name in v.sources))
    print("\nviolations with VDD or VSS among their sources")
    print_table(["type/layer", "count"], [[kind, count] for kind, count in supply.most_common(8)])

    # worst tiles
    per_tile = collections.defaultdict(list)
    for v in violations:
        per_tile[tiles.of(*centre(v.box))].append(v)
    rows = []
    for tile, members in sorted(per_tile.items(), key=lambda item: -len(item[1]))[:worst]:
        box = tiles.box(tile)
        density = tiles.density(tile)
        rows.append([f"{box[0]:.0f}-{box[2]:.0f}", f"{box[1]:.0f}-{box[3]:.0f}", len(members),
                     regions[classify(regions, *centre(box))][0][:32],
                     tiles.cells[tile], f"{100.0 * density:.0f}" if density is not None else "-",
                     f"{tiles.pin_density(tile):.2f}" if density is not None else "-", tiles.main_unit(tile),
                     tiles.macro_pins[tile], tiles.top_pins[tile],
                     f"{100.0 * tiles.macro_area[tile] / area(box):.0f}",
                     top_kinds(collections.Counter(f"{v.kind}/{v.layer}" for v in members))])
    print(f"\nworst {tiles.step:g} um tiles (cell % = cell area / row area, pins = signal pins per um2 of rows)")
    print_table(["x um", "y um", "count", "tile centre in", "cells", "cell %", "pins/um2", "main unit", "macro pins",
                 "top pins", "macro %", "main kinds"], rows)

    # tile maps
    if show_map:
        print(f"\nviolations per {tiles.step:g} um tile and cell % of row area, north at the top")
        for row in reversed(range(tiles.rows)):
            counts = " ".join(f"{len(per_tile.get((column, row), [])):5d}" for column in range(tiles.columns))
            print(f"{tiles.origin[1] + row * tiles.step:6.0f} {counts}")
        for row in reversed(range(tiles.rows)):
            cells = []
            for column in range(tiles.columns):
                density = tiles.density((column, row)) if tiles.row_area[(column, row)] > 5 else None
                cells.append(f"{100 * density:5.0f}" if density is not None else "    .")
            print(f"{tiles.origin[1] + row * tiles.step:6.0f} {' '.join(cells)}")
        print("       " + " ".join(f"{tiles.origin[0] + column * tiles.step:5.0f}" for column in range(tiles.columns)))

    # tiles by placement density
    def bin_rows(measure, bins, scale, unit):
        rows = []
        for low, high in bins:
            chosen = [tile for tile in tiles.row_area
                      if tiles.row_area[tile] >= 0.5 * tiles.step ** 2 and low <= measure(tile) < high
                      and tiles.macro_pins[tile] == 0 and tiles.top_pins[tile] == 0]
            count = sum(len(per_tile.get(tile, [])) for tile in chosen)
            m2 = sum(1 for tile in chosen for v in per_tile.get(tile, []) if v.layer == "M2")
            rows.append([f"{scale * low:g}-{scale * high:g}{unit}", len(chosen), count,
                         f"{count / len(chosen):.1f}" if chosen else "-", f"{m2 / len(chosen):.1f}" if chosen else "-"])
        return rows

    header = ["tiles", "number", "violations", "per tile", "M2 per tile"]
    print("\nviolations against placement (tiles at least half covered by rows and free of pins)")
    print_table(["cell area / row area"] + header[1:],
                bin_rows(tiles.density, [(0.0, 0.4), (0.4, 0.5), (0.5, 0.55), (0.55, 0.6), (0.6, 0.65), (0.65, 0.7),
                                         (0.7, 2.0)], 100, "%"))
    print_table(["signal pins per um2 of rows"] + header[1:],
                bin_rows(tiles.pin_density, [(0, 6), (6, 10), (10, 12), (12, 14), (14, 16), (16, 18), (18, 50)], 1, ""))
    rows = []
    for label, test in (("with macro pins", lambda tile: tiles.macro_pins[tile] > 0),
                        ("with top pins", lambda tile: tiles.top_pins[tile] > 0)):
        chosen = [tile for tile in set(tiles.macro_pins) | set(tiles.top_pins) if test(tile)]
        count = sum(len(per_tile.get(tile, [])) for tile in chosen)
        m2 = sum(1 for tile in chosen for v in per_tile.get(tile, []) if v.layer == "M2")
        rows.append([label, len(chosen), count, f"{count / len(chosen):.1f}" if chosen else "-",
                     f"{m2 / len(chosen):.1f}" if chosen else "-"])
    print_table(header, rows)

    # units against their cells
    cells = collections.Counter(unit for unit, _, _ in layout["cells"])
    rows = [[unit, count, f"{100.0 * count / len(layout['cells']):.1f}",
             by_owner[unit], f"{100.0 * by_owner[unit] / total:.1f}"] for unit, count in cells.most_common(8)]
    print("\nunits: share of cells against share of violations")
    print_table(["unit", "cells", "% cells", "violations", "% violations"], rows)

    # tiles by their main unit
    groups = collections.defaultdict(list)
    for tile in tiles.row_area:
        if tiles.row_area[tile] >= 0.5 * tiles.step ** 2 and tiles.units[tile]:
            groups[tiles.units[tile].most_common(1)[0][0]].append(tile)
    rows = []
    for unit, chosen in sorted(groups.items(), key=lambda item: -len(item[1])):
        count = sum(len(per_tile.get(tile, [])) for tile in chosen)
        rows.append([unit, len(chosen), count, f"{count / len(chosen):.1f}",
                     f"{100 * sum(tiles.density(tile) for tile in chosen) / len(chosen):.0f}",
                     f"{sum(tiles.pin_density(tile) for tile in chosen) / len(chosen):.1f}"])
    print("\ntiles at least half covered by rows, by the unit with most cells in them")
    print_table(["main unit", "tiles", "violations", "per tile", "mean cell %", "mean pins/um2"], rows)
    return per_region, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="text from scripts/drc_layout.py")
    parser.add_argument("--grid", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--margin", type=float, default=3.0, help="width of pin edges and pin rows in um")
    parser.add_argument("--channel", type=float, default=15.0, help="widest gap between macros taken as a channel")
    parser.add_argument("--worst", type=int, default=15, help="tiles listed")
    parser.add_argument("--map", action="store_true", help="print every tile's count and cell density")
    parser.add_argument("--damage", action="store_true", help="garble a bbox line of an in-memory copy first")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    # read everything before printing
    layout = read_layout(args.layout)
    parsed = []
    for path in args.reports:
        parsed.append((path, read_report(path, args.damage)))
        print(f"drc_map: report {path}: {len(parsed[-1][1])} violations")

    # map each report
    regions = build_regions(layout, args.margin, args.channel)
    areas = region_areas(regions, layout["die"])
    tiles = Tiles(layout, args.grid)
    results = [report_one(path, violations, layout, regions, areas, tiles, args.worst, args.map)
               for path, violations in parsed]

    # compare passes
    if len(parsed) > 1:
        names = [os.path.basename(path) for path, _ in parsed]
        rows = [[label] + [result[0][index] for result in results] for index, (label, _, _) in enumerate(regions)]
        rows = [row for row in rows if any(row[1:])]
        rows.append(["all"] + [len(violations) for _, violations in parsed])
        print("\nregions across reports")
        print_table(["region"] + names, rows)
        kinds = collections.Counter()
        for result in results:
            kinds.update(result[1])
        rows = [[kind] + [result[1][kind] for result in results] for kind, _ in kinds.most_common()]
        print("\ntypes across reports")
        print_table(["type"] + names, rows)


main()
