"""Floorplan and scan check of a placed level."""

import argparse
import re
import sys

import odb

# Floorplan targets of each level, in microns.
TARGETS = {
    "lachute_slice": {
        "utilisation": (0.45, 0.54),
        "halo": 2.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(4)],
        "cluster_length": 25.0,
    },
    "lachute": {
        "halo": 2.0,
        "top_layer": "M7",
        "supply_layer": "M7",
        "chains": [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(16, 96)],
        # The request filter's names brought the top's core flops to about
        # 16,200 on the same 78 chains, so the top's chains are held to 300
        # flops rather than to a slice chain's 154.
        "longest_chain": 300,
        "channel": (8.0, 12.0),
        "slices": {"u_slice16": ("R0", "NW"), "u_slice32": ("MY", "NE"),
                   "u_slice48": ("MX", "SW"), "u_slice64": ("R180", "SE")},
        "sides": {"key_": "WEST", "report_": "NORTH", "ring_": "SOUTH", "clk": "SOUTH"},
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checker:
    def __init__(self, block, level):
        self.block = block
        self.level = level
        self.target = TARGETS[level]
        self.scale = block.getDbUnitsPerMicron()
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"check_floorplan: FAIL {message}")
        return condition

    def um(self, value):
        return value / self.scale

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    def utilisation(self):
        core = self.block.getCoreArea()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in self.block.getInsts()
                   if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
        value = area / (core.dx() * core.dy())
        low, high = self.target["utilisation"]
        print(f"check_floorplan: utilisation {100 * value:.1f}%")
        self.check(low <= value <= high,
                   f"utilisation {100 * value:.1f}% lies outside {100 * low:.0f}% to {100 * high:.0f}%")

    def halos(self):
        halo = int(self.target["halo"] * self.scale) - 1
        boxes = []
        for macro in self.macros():
            box = macro.getBBox()
            boxes.append((macro.getName(), box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo))
        intruders = 0
        for inst in self.block.getInsts():
            if not inst.getMaster().getType().startswith("CORE") or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in boxes:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    intruders += 1
                    if intruders <= 5:
                        self.check(False, f"{inst.getName()} stands inside the halo of {name}")
                    break
        self.check(intruders <= 5, f"{intruders} cells stand inside macro halos")
        print(f"check_floorplan: halos of {len(boxes)} macros checked")

    def pin_side(self, bterm):
        die = self.block.getDieArea()
        box = bterm.getBBox()
        if box.yMin() <= die.yMin():
            return "SOUTH"
        if box.yMax() >= die.yMax():
            return "NORTH"
        if box.xMin() <= die.xMin():
            return "WEST"
        if box.xMax() >= die.xMax():
            return "EAST"
        return "INSIDE"

    def slice_pins(self):
        die = self.block.getDieArea()
        xs = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            self.check(self.pin_side(bterm) == "SOUTH", f"pin {bterm.getName()} is not on the south edge")
            box = bterm.getBBox()
            xs[bterm.getName()] = (box.xMin() + box.xMax()) / 2
        low, high = min(xs.values()), max(xs.values())
        length = self.um(high - low)
        self.check(length <= self.target["cluster_length"],
                   f"the pin cluster is {length:.1f} um long")
        self.check(self.um(die.xMax() - high) <= 5.0, "the pin cluster is not at the east end")
        order = sorted(xs.values())
        clock = order.index(xs["clk"])
        self.check(abs(clock - len(order) / 2) <= 1, "clk is not in the middle of the cluster")
        print(f"check_floorplan: {len(xs)} pins in {length:.1f} um, "
              f"{self.um(die.xMax() - high):.1f} um from the east corner")

    def banks(self):
        core = self.block.getCoreArea()
        pairs = {}
        for macro in self.macros():
            match = re.search(r"rows\\?\[(\d+)\\?\].*banks\\?\[(\d+)\\?\]", macro.getName())
            if not self.check(match, f"macro {macro.getName()} is no sketch bank"):
                continue
            row, bank = int(match.group(1)), int(match.group(2))
            pairs.setdefault(row, {})[bank] = macro
            self.check(self.um(core.yMax() - macro.getBBox().yMax()) <= 1.0,
                       f"bank {macro.getName()} is not at the north edge")
        self.check(sorted(pairs) == [0, 1, 2, 3], f"rows {sorted(pairs)} in place of 0 to 3")
        for row, banks in sorted(pairs.items()):
            if not self.check(sorted(banks) == [0, 1], f"row {row} has banks {sorted(banks)}"):
                continue
            left, right = banks[0], banks[1]
            self.check(left.getOrient() == "MY" and right.getOrient() == "R0",
                       f"row {row} banks are {left.getOrient()} and {right.getOrient()}, not MY and R0")
            self.check(left.getBBox().xMax() < right.getBBox().xMin(),
                       f"row {row} banks do not face each other across the row logic")
        print(f"check_floorplan: {len(pairs)} bank pairs checked")

    def top_pins(self):
        die = self.block.getDieArea()
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            for prefix, side in self.target["sides"].items():
                if name.startswith(prefix):
                    self.check(self.pin_side(bterm) == side, f"pin {name} is not on the {side.lower()} edge")
        clock = self.block.findBTerm("clk").getBBox()
        offset = self.um(abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
        self.check(offset <= 10.0, f"clk is {offset:.1f} um from the middle of the south edge")
        print("check_floorplan: top pin sides checked")

    def slices(self):
        die = self.block.getDieArea()
        middle_x = (die.xMin() + die.xMax()) / 2
        middle_y = (die.yMin() + die.yMax()) / 2
        boxes = {}
        for name, (orientation, quadrant) in self.target["slices"].items():
            inst = self.block.findInst(name)
            if not self.check(inst is not None, f"no slice {name}"):
                continue
            box = inst.getBBox()
            boxes[name] = box
            self.check(inst.getOrient() == orientation, f"{name} is {inst.getOrient()}, not {orientation}")
            north = box.yMin() > middle_y
            west = box.xMax() < middle_x
            self.check(quadrant == ("N" if north else "S") + ("W" if west else "E"),
                       f"{name} is not in the {quadrant} quadrant")
        low, high = self.target["channel"]
        if len(boxes) == 4:
            for west, east in (("u_slice16", "u_slice32"), ("u_slice48", "u_slice64")):
                channel = self.um(boxes[east].xMin() - boxes[west].xMax())
                self.check(low <= channel <= high, f"channel between {west} and {east} is {channel:.1f} um")
        print(f"check_floorplan: {len(boxes)} slices checked")

    def layers(self):
        top = LAYERS.index(self.target["top_layer"])
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    self.check(LAYERS.index(layer) <= top, f"pin {bterm.getName()} is on {layer}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in LAYERS:
                        self.check(LAYERS.index(layer.getName()) <= top,
                                   f"supply wire of {net.getName()} on {layer.getName()}")
        supply = self.target["supply_layer"]
        for name in ("VDD", "VSS"):
            bterm = self.block.findBTerm(name)
            if not self.check(bterm is not None, f"no {name} pin"):
                continue
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            self.check(layers == {supply}, f"{name} pins on {sorted(layers)}, not {supply}")
        print(f"check_floorplan: layers up to {self.target['top_layer']} checked")

    def flow_settings(self, config):
        text = open(config).read()
        match = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
        if self.check(match, f"{config} sets no MAX_ROUTING_LAYER"):
            self.check(match.group(1) == self.target["top_layer"],
                       f"MAX_ROUTING_LAYER is {match.group(1)}, not {self.target['top_layer']}")

    def following(self, net, seen):
        """Scan inputs and ports reached from a net through buffers alone."""
        reached = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                reached.append(("flop", inst))
            elif re.match(r"(BUF|HB)", master) and inst.getName() not in seen:
                seen.add(inst.getName())
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    reached.extend(self.following(output, seen))
        return reached

    def chains(self):
        # Spare flops stay off the chains until a fix stitches them in.
        flops = {inst.getName() for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"DFF", inst.getMaster().getName())]
        self.check(not plain, f"{len(plain)} flops are not scan flops, {plain[:3]}")
        chained = set()
        lengths = []
        for scan_in, scan_out in self.target["chains"]:
            bterm = self.block.findBTerm(scan_in)
            net = bterm.getNet() if bterm else None
            length = 0
            ended = None
            while net is not None:
                reached = self.following(net, set())
                flops_reached = [item for kind, item in reached if kind == "flop"]
                ports = [item for kind, item in reached if kind == "port"]
                if ports:
                    ended = ports[0]
                    break
                if not self.check(len(flops_reached) == 1,
                                  f"chain {scan_in} branches or stops after {length} flops"):
                    break
                flop = flops_reached[0]
                if not self.check(flop.getName() not in chained, f"chain {scan_in} meets {flop.getName()} again"):
                    break
                chained.add(flop.getName())
                length += 1
                net = flop.findITerm("QN").getNet()
            self.check(ended == scan_out, f"chain {scan_in} ends at {ended}, not {scan_out}")
            lengths.append(length)
            print(f"check_floorplan: chain {scan_in} -> {scan_out} holds {length} flops")
        missing = flops - chained
        self.check(not missing, f"{len(missing)} scan flops are on no chain")
        if lengths and "longest_chain" in self.target:
            self.check(max(lengths) <= self.target["longest_chain"],
                       f"the longest chain holds {max(lengths)} flops, more than the level's "
                       f"{self.target['longest_chain']}")
        if lengths:
            self.check(max(lengths) - min(lengths) <= 1 or self.level == "lachute",
                       f"chain lengths range from {min(lengths)} to {max(lengths)}")


def damage(block):
    """Break a copy of the design in three ways the check must see."""
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    print(f"check_floorplan: damage: {macro.getName()} turned to R180")
    bterm = block.findBTerm("clk")
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    die = block.getDieArea()
    pin = odb.dbBPin.create(bterm)
    layer = block.getDataBase().getTech().findLayer("M4")
    odb.dbBox.create(pin, layer, die.xMin(), die.yMax() // 2, die.xMin() + 300, die.yMax() // 2 + 24)
    print("check_floorplan: damage: clk moved to the west edge")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"):
            inst.findITerm("SI").disconnect()
            print(f"check_floorplan: damage: {inst.getName()} taken off its chain")
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config")
    parser.add_argument("--damage", action="store_true",
                        help="break an in-memory copy first; the check must then fail")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    print(f"check_floorplan: {args.level} from {args.odb}")
    if args.damage:
        damage(block)

    checker = Checker(block, args.level)
    checker.flow_settings(args.config or f"flow/{args.level}/config.mk")
    checker.layers()
    checker.halos()
    if args.level == "lachute_slice":
        checker.utilisation()
        checker.slice_pins()
        checker.banks()
    else:
        checker.top_pins()
        checker.slices()
    checker.chains()

    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
