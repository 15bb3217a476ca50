"""Scan chain description of a level."""

import argparse
import os
import re
import sys

import odb

SLICES = ["u_slice16", "u_slice32", "u_slice48", "u_slice64"]
CLOCKS = ("clk", "ring_clk")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def say(message):
    print(f"scan_description: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def verilog_name(name):
    """An instance name as the netlist writes it, without the database's escapes."""
    return name.replace("\\", "")


def index_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


class Level:
    """Chains of one routed level, traced from its scan ports."""

    def __init__(self, block, slice_chains):
        self.block = block
        self.slice_chains = slice_chains
        self.clock_roots = {}

    def following(self, net, parity, seen):
        """Chain continuations from a net through buffers and inverters."""
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), parity))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, parity))
            elif master.isBlock() and pin.startswith("scan_in["):
                found.append(("slice", (inst, index_of(pin)), parity))
            elif (BUFFER.match(master.getName()) or INVERTER.match(master.getName())) and pin == "A" \
                    and inst.getName() not in seen:
                seen.add(inst.getName())
                invert = 1 if INVERTER.match(master.getName()) else 0
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    found.extend(self.following(output, parity ^ invert, seen))
        return found

    def clock_root(self, net):
        """Clock port and edge inversion that reach a clock net through buffers and gates."""
        start = net.getName()
        if start in self.clock_roots:
            return self.clock_roots[start]
        inverted = 0
        for _ in range(200):
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                root = (ports[0], inverted)
                break
            driver = net.getFirstOutput()
            if driver is None:
                fail(f"clock net {net.getName()} has no driver")
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= 1 if INVERTER.match(master) else 0
                net = inst.findITerm("A").getNet()
            else:
                fail(f"clock net {start} is driven by {master} {inst.getName()}")
        else:
            fail(f"no clock port within 200 cells of {start}")
        self.clock_roots[start] = root
        return root

    def trace(self, port):
        """Elements of the chain from one scan input, with the clocks that shift them."""
        net = self.block.findBTerm(port).getNet()
        if net is None:
            fail(f"{port} is not connected")
        parity = 0
        elements = []
        segments = []
        clocks = set()
        visited = set()
        while True:
            found = self.following(net, parity, set())
            if len(found) != 1:
                names = ", ".join(self.describe(kind, item) for kind, item, _ in found[:4])
                fail(f"chain from {port} {'branches' if found else 'stops'} after {len(elements)} elements"
                     f" at net {net.getName()} ({names or 'no load'})")
            kind, item, parity = found[0]
            if kind == "port":
                return elements, segments, item, parity, clocks
            if kind == "flop":
                if item.getName() in visited:
                    fail(f"chain from {port} meets {item.getName()} twice")
                visited.add(item.getName())
                clock, inverted = self.clock_root(item.findITerm("CLK").getNet())
                clocks.add((clock, inverted))
                elements.append(("-", verilog_name(item.getName()), item.getMaster().getName(), parity))
                parity ^= 1
                net = item.findITerm("QN").getNet()
            else:
                inst, chain = item
                if chain not in self.slice_chains:
                    fail(f"chain from {port} enters {inst.getName()} at scan_in[{chain}], and no slice "
                         f"description gives that chain")
                clock, inverted = self.clock_root(inst.findITerm("clk").getNet())
                segment = self.slice_chains[chain]
                clocks.add((clock, inverted ^ segment["inverted_clock"]))
                segments.append((inst.getName(), chain, len(elements) + 1, len(elements) + len(segment["elements"])))
                for _, name, cell, inner in segment["elements"]:
                    elements.append((inst.getName(), name, cell, parity ^ inner))
                parity ^= segment["parity"]
                net = inst.findITerm(f"scan_out[{chain}]").getNet()
            if net is None:
                fail(f"chain from {port} stops at an open output after {len(elements)} elements")

    @staticmethod
    def describe(kind, item):
        if kind == "port":
            return item
        if kind == "flop":
            return item.getName()
        return f"{item[0].getName()}/scan_in[{item[1]}]"


def trace_level(block, slice_chains):
    level = Level(block, slice_chains)
    ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                   key=index_of)
    if not ports:
        fail(f"{block.getName()} has no scan_in port")
    chains = []
    for port in ports:
        elements, segments, end, parity, clocks = level.trace(port)
        index = index_of(port)
        if end != f"scan_out[{index}]":
            fail(f"chain from {port} ends at {end}")
        if len(clocks) != 1:
            fail(f"chain from {port} is shifted by {sorted(clocks)}")
        clock, inverted = next(iter(clocks))
        if clock not in CLOCKS:
            fail(f"chain from {port} is clocked from {clock}")
        if not elements:
            fail(f"chain from {port} holds no flop")
        chains.append({"index": index, "scan_in": port, "scan_out": end, "clock": clock,
                       "inverted_clock": inverted, "parity": parity, "elements": elements,
                       "segments": segments})
    return chains


def check_flops(block, chains):
    """Every scan flop but the spares is on a chain, and the level has no other sequential cell."""
    listed = {name for chain in chains for block_name, name, _, _ in chain["elements"] if block_name == "-"}
    flops = {verilog_name(inst.getName()) for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")}
    others = sorted(verilog_name(inst.getName()) for inst in block.getInsts()
                    if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                    and not re.match(r"^(SDFH|ICG)", inst.getMaster().getName()))
    if others:
        fail(f"{len(others)} sequential cells are neither scan flops nor clock gates, {others[0]} first")
    if flops != listed:
        missing = sorted(flops - listed)
        fail(f"{len(missing)} scan flops are on no chain, {missing[0] if missing else ''} first")


def write(path, design, sources, chains):
    flops = sum(len(chain["elements"]) for chain in chains)
    lines = [f"# {design} scan chains",
             f"# Traced from {' and '.join(sources)}.",
             "# A flop line gives the bit (1 next to scan_in), the slice instance that holds the flop (- for a",
             "# flop of the level itself), the instance, the cell, its scan input and output pins, and for each",
             "# pin 1 where it carries the inverse of the bit shifted in at scan_in.",
             f"design {design}",
             "scan_enable scan_en 1",
             f"chains {len(chains)}",
             f"flops {flops}",
             ""]
    for chain in chains:
        edge = "falling" if chain["inverted_clock"] else "rising"
        elements = chain["elements"]
        lines.append(f"chain {chain['index']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                     f"clock {chain['clock']} edge {edge} length {len(elements)} inverted {chain['parity']}")

        for name, slice_chain, first, last in chain["segments"]:
            lines.append(f"segment {name} chain {slice_chain} bits {first} to {last}")
        for bit, (block_name, name, cell, parity) in enumerate(elements, 1):
            lines.append(f"{bit} {block_name} {name} {cell} SI QN {parity} {parity ^ 1}")
        lines.append(f"end chain {chain['index']}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lachute", "lachute_slice"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--slice-odb", help="the routed slice, for the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Trace the slice
    slice_chains = {}
    if args.level == "lachute":
        if not args.slice_odb:
            fail("the top needs --slice-odb")
        slice_block = load(args.slice_odb)
        if slice_block.getName() != "lachute_slice":
            fail(f"{args.slice_odb} holds {slice_block.getName()}, not lachute_slice")
        traced = trace_level(slice_block, {})
        check_flops(slice_block, traced)
        for chain in traced:
            slice_chains[chain["index"]] = chain
        say(f"{len(slice_chains)} slice chains traced in {args.slice_odb}")

    # Trace the level
    block = load(args.odb)
    if block.getName() != args.level:
        fail(f"{args.odb} holds {block.getName()}, not {args.level}")
    chains = trace_level(block, slice_chains)
    check_flops(block, chains)

    # Check the slice segments
    # Ports 4 s + c carry chain c of slice s, and no other chain enters a slice.
    if slice_chains:
        for chain in chains:
            index = chain["index"]
            passed = [(name, slice_chain) for name, slice_chain, _, _ in chain["segments"]]
            expected = [(SLICES[index // 4], index % 4)] if index < 4 * len(SLICES) else []
            if passed != expected:
                fail(f"chain {index} passes {passed or 'no slice'}, not {expected or 'no slice'}")

    # Write the description
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    sources = [args.odb] + ([args.slice_odb] if slice_chains else [])
    flops = write(args.output, args.level, sources, chains)
    for chain in chains:
        say(f"chain {chain['index']}: {len(chain['elements'])} flops on {chain['clock']}, "
            f"{'inverting' if chain['parity'] else 'not inverting'}")
    say(f"{args.output}: {len(chains)} chains, {flops} flops")


if __name__ == "__main__":
    main()
