"""Scan-shift flush of every chain of a level."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

# Keep the repository free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SLICES = ["u_slice16", "u_slice32", "u_slice48", "u_slice64"]
MARGIN = 48
OPPOSITE = {"rising": "falling", "falling": "rising"}


def say(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


class Level:
    """Connectivity of one flat module, with the chains of its slices already traced."""

    def __init__(self, module, modules, slice_chains):
        self.module = module
        self.slice_chains = slice_chains

        # Join the nets of each assign
        self.parent = {}
        for left, right in module.aliases.items():
            self.parent[self.net(left)] = self.net(right)

        self.loads = {}
        self.drivers = {}
        for index, (master, instance, pins) in enumerate(module.instances):
            outputs = self.outputs(master, modules)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs:
                        self.drivers[self.net(net)] = (index, pin, bit)
                    else:
                        self.loads.setdefault(self.net(net), []).append((index, pin, bit))
        self.output_bits = {}
        self.input_bits = {}
        for port, (direction, _, _) in module.ports.items():
            target = self.output_bits if direction == "output" else self.input_bits
            for bit in module.bits(port):
                target[self.net(bit)] = bit
        self.clock_roots = {}

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    @staticmethod
    def outputs(master, modules):
        if master in modules:
            return {port for port, (direction, _, _) in modules[master].ports.items() if direction == "output"}
        if master.startswith("fake"):
            return {"rd_out", "rdata_out"}
        return CELL_OUTPUTS

    def instance(self, index):
        return self.module.instances[index]

    def bus_bit(self, master, pin, bit, modules):
        """Name of a bus bit of a module port from its position in a concatenation."""
        return modules[master].bits(pin)[bit]

    def following(self, net, parity, modules, seen):
        """Chain continuations from a net through buffers and inverters."""
        found = []
        net = self.net(net)
        if self.output_bits.get(net, "").startswith("scan_out["):
            found.append(("port", self.output_bits[net], parity))
        for index, pin, bit in self.loads.get(net, []):
            master, name, pins = self.instance(index)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", index, parity))
            elif master == "lachute_slice" and pin == "scan_in":
                found.append(("slice", (index, self.bus_bit(master, pin, bit, modules)), parity))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and index not in seen:
                seen.add(index)
                invert = 1 if master.startswith("INV") else 0
                for output in pins.get("Y", []):
                    found.extend(self.following(output, parity ^ invert, modules, seen))
        return found

    def clock_root(self, net):
        """Clock port of a clock net and the edge that reaches the flops, through buffers, inverters and gates."""
        net = self.net(net)
        if net in self.clock_roots:
            return self.clock_roots[net]
        root = f"no clock port within 200 cells of {net}"
        start = net
        inverted = 0
        for _ in range(200):
            net = self.net(net)
            if net in self.input_bits:
                root = self.input_bits[net]
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = f"undriven {net}"
                break
            master, name, pins = self.instance(driver[0])
            if master.startswith("ICG"):
                net = pins["CLK"][0]
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                inverted ^= 1 if re.match(r"(INV|CKINV)", master) else 0
                net = pins["A"][0]
            else:
                root = f"{master} {name}"
                break
        self.clock_roots[start] = (root, "falling" if inverted else "rising")
        return self.clock_roots[start]

    def trace(self, start, modules):
        """Length, parity, end port and clock roots of the chain from one scan input."""
        net = start
        parity = 0
        length = 0
        clocks = set()
        visited = set()
        passed = []
        while True:
            found = self.following(net, parity, modules, set())
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {self.describe(kind, item)}" for kind, item, _ in found[:4])
                raise ValueError(f"chain from {start} {'branches' if found else 'stops'} after {length} flops"
                                 f" at net {net} ({kinds or 'no load'})")
            kind, item, parity = found[0]
            if kind == "port":
                return length, parity, item, clocks, passed
            if kind == "flop":
                if item in visited:
                    raise ValueError(f"chain from {start} meets {self.instance(item)[1]} twice")
                visited.add(item)
                master, name, pins = self.instance(item)
                clocks.add(self.clock_root(pins["CLK"][0]))
                length += 1
                parity ^= 1
                net = pins["QN"][0]
            else:
                index, bit = item
                master, name, pins = self.instance(index)
                chain = int(re.search(r"\[(\d+)\]", bit).group(1))
                slice_length, slice_parity, slice_clocks = self.slice_chains[chain]
                passed.append((name, chain))
                root, edge = self.clock_root(pins["clk"][0])
                for _, slice_edge in slice_clocks:
                    clocks.add((root, edge if slice_edge == "rising" else OPPOSITE[edge]))
                length += slice_length
                parity ^= slice_parity
                position = modules[master].bits("scan_out").index(f"scan_out[{chain}]")
                net = pins["scan_out"][position]

    def describe(self, kind, item):
        if kind == "port":
            return item
        if kind == "flop":
            return self.instance(item)[1]
        return f"{self.instance(item[0])[1]}/{item[1]}"


def trace_level(module, modules, slice_chains):
    level = Level(module, modules, slice_chains)
    chains = {}
    for scan_in in module.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", scan_in).group(1))
        try:
            length, parity, end, clocks, passed = level.trace(scan_in, modules)
        except ValueError as error:
            fail(str(error))
        if end != f"scan_out[{index}]":
            fail(f"chain from {scan_in} ends at {end}")

        # Check the port of each slice chain
        # Ports 4 * s + c carry chain c of slice s, and no other chain enters a slice.
        if level.slice_chains:
            expected = [(SLICES[index // 4], index % 4)] if index < 4 * len(SLICES) else []
            if passed != expected:
                fail(f"chain {index} passes {passed or 'no slice'}, not {expected or 'no slice'}")
        if len(clocks) != 1:
            fail(f"chain {index} mixes clocks {sorted(clocks)}")
        chains[index] = (length, parity, clocks)
    return chains


def read_report(path):
    """Chain lengths by scan_in index from a flow report."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[1]) if len(fields) >= 4 else None
            if not match or not fields[3].isdigit():
                fail(f"cannot read line {line.strip()!r} of {path}")
            lengths[int(match.group(1))] = int(fields[3])
    if not lengths:
        fail(f"no chain in {path}")
    return lengths


CHAIN_LINE = re.compile(r"chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) edge (rising|falling) "
                        r"length (\d+) inverted ([01])")
SEGMENT_LINE = re.compile(r"segment (\S+) chain (\d+) bits (\d+) to (\d+)")
FLOP_LINE = re.compile(r"(\d+) (\S+) (\S+) (SDFH\S+) SI QN ([01]) ([01])")


def read_description(path, level):
    """Chains of a scan description by index, each with its ports, clock and flops in shift order."""
    chains = {}
    header = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if chain is None and fields[0] in ("design", "chains", "flops") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif chain is None and fields == ["scan_enable", "scan_en", "1"]:
                header["scan_enable"] = True
            elif chain is None and CHAIN_LINE.fullmatch(line):
                index, scan_in, scan_out, clock, edge, length, inverted = CHAIN_LINE.fullmatch(line).groups()
                chain = {"index": int(index), "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                         "edge": edge, "length": int(length), "inverted": int(inverted), "segments": [],
                         "flops": []}
                if chain["index"] in chains:
                    fail(f"{path} line {number}: chain {index} is described twice")
            elif chain is not None and SEGMENT_LINE.fullmatch(line):
                name, slice_chain, first, last = SEGMENT_LINE.fullmatch(line).groups()
                chain["segments"].append((name, int(slice_chain), int(first), int(last)))
            elif chain is not None and FLOP_LINE.fullmatch(line):
                bit, block, name, cell, inverted_in, inverted_out = FLOP_LINE.fullmatch(line).groups()
                if int(bit) != len(chain["flops"]) + 1:
                    fail(f"{path} line {number}: bit {bit} of chain {chain['index']} follows bit "
                         f"{len(chain['flops'])}")
                if int(inverted_out) != int(inverted_in) ^ 1:
                    fail(f"{path} line {number}: {cell} inverts, but its pins are given as {inverted_in} and "
                         f"{inverted_out}")
                chain["flops"].append((block, name, cell, int(inverted_out)))
            elif chain is not None and fields == ["end", "chain", str(chain["index"])]:
                chains[chain["index"]] = chain
                chain = None
            else:
                fail(f"{path} line {number}: cannot read {line[:100]!r}")
    if chain is not None:
        fail(f"{path} ends inside chain {chain['index']}")

    # Check the counts
    if header.get("design") != level:
        fail(f"{path} describes {header.get('design')}, not {level}")
    if "scan_enable" not in header:
        fail(f"{path} gives no scan enable")
    if str(len(chains)) != header.get("chains"):
        fail(f"{path} describes {len(chains)} chains and its header says {header.get('chains')}")
    flops = sum(len(chain["flops"]) for chain in chains.values())
    if str(flops) != header.get("flops"):
        fail(f"{path} lists {flops} flops and its header says {header.get('flops')}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} of {path} lists {len(chain['flops'])} flops, length {chain['length']}")
        blocks = ["-"] * chain["length"]
        for name, _, first, last in chain["segments"]:
            blocks[first - 1:last] = [name] * (last - first + 1)
        if [block for block, _, _, _ in chain["flops"]] != blocks:
            fail(f"chain {chain['index']} of {path} has flops outside its segments")
    return chains


def damage_description(chains):
    """Swap two neighbouring flops in the middle of the first chain."""
    chain = chains[min(chains)]
    bit = chain["length"] // 2
    if bit < 1:
        fail(f"chain {chain['index']} is too short to damage")
    first = chain["flops"][bit - 1]
    second = chain["flops"][bit]
    chain["flops"][bit - 1] = second[:3] + first[3:]
    chain["flops"][bit] = first[:3] + second[3:]
    say(f"damage: bits {bit} and {bit + 1} of chain {chain['index']} swapped in the description "
        f"({first[1]} and {second[1]})")


def check_description(description, chains, module, modules, path):
    """Hold the description to the chains traced in the netlist."""
    if sorted(description) != sorted(chains):
        fail(f"{path} describes chains {sorted(set(description) ^ set(chains))[:4]} that the netlist has not, "
             f"or misses them")
    flops = {name for master, name, _ in module.instances if master.startswith("SDFH")}
    slices = {name for master, name, _ in module.instances if master == "lachute_slice"}
    slice_flops = set()
    if slices:
        slice_flops = {name for master, name, _ in modules["lachute_slice"].instances if master.startswith("SDFH")}
    listed = set()
    for index, (length, parity, clocks) in sorted(chains.items()):
        chain = description[index]
        clock, edge = next(iter(clocks))
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            fail(f"{path} gives chain {index} the ports {chain['scan_in']} and {chain['scan_out']}")
        if chain["length"] != length:
            fail(f"{path} gives chain {index} {chain['length']} flops, the netlist {length}")
        if (chain["clock"], chain["edge"]) != (clock, edge):
            fail(f"{path} shifts chain {index} on the {chain['edge']} edge of {chain['clock']}, "
                 f"the netlist on the {edge} edge of {clock}")
        if chain["inverted"] != parity:
            fail(f"{path} gives chain {index} an inversion of {chain['inverted']}, the netlist {parity}")
        for block, name, _, _ in chain["flops"]:
            known = flops if block == "-" else slice_flops if block in slices else set()
            if name not in known:
                fail(f"{path} lists {block}/{name} in chain {index}, which is no scan flop of the netlist")
            if (block, name) in listed:
                fail(f"{path} lists {block}/{name} twice")
            listed.add((block, name))
    say(f"{path} agrees with the netlist in ports, lengths, clocks and inversion")


def flop_reference(block, name):
    """Hierarchical reference to the scan output of a listed flop."""
    inside = "" if block == "-" else f"{block}."
    return f"dut.{inside}\\{name} .QN"


def testbench(module, cycles, damage_path, description):
    lines = ["// Generated by scripts/scan_flush.py; do not edit.", "`timescale 1ps/1ps", "",
             "module scan_flush_tb;", f"  localparam integer CYCLES = {cycles};"]
    connections = []
    clocks = [port for port in ("clk", "ring_clk") if port in module.ports]
    for port, (direction, high, low) in module.ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        if port in clocks:
            lines.append(f"  reg {port};")
        elif direction == "output":
            lines.append(f"  wire {width}{port};")
        elif port == "scan_en":
            lines.append(f"  reg {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"  reg {width}{port};")
        else:
            lines.append(f"  reg {width}{port} = '0;")
        connections.append(f".{port}({port})")
    high = module.ports["scan_in"][1]
    lines += [f"  reg [{high}:0] pattern [0:CYCLES-1];", "  integer cycle;", "  integer log;", "  integer state;", "",
              f"  {module.name} dut ({', '.join(connections)});", ""]
    lines.append("  // Start the shift clocks at 10 ns")
    lines.append("  // Each clock leaves X one step after time 0, so that every flop model sees it fall.")
    for clock in clocks:
        lines.append(f"  initial begin {clock} = 1'bx; #1 {clock} = 1'b0; forever #5000 {clock} = ~{clock}; end")
    lines.append("")
    if damage_path:
        lines += ["  // Hold one chain flop at 0", f"  initial force dut.{damage_path}.QN = 1'b0;", ""]
    # Record every described flop after each shift, one field a chain
    record = []
    for index in sorted(description):
        references = [flop_reference(block, name) for block, name, _, _ in description[index]["flops"]]
        record.append(f'      $fwrite(state, "%b ", {{{", ".join(references)}}});')
    lines += ["  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              '    log = $fopen("scan_out.txt", "w");',
              '    state = $fopen("flop_state.txt", "w");',
              "    scan_in = pattern[0];",
              "    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin",
              "      @(posedge clk);",
              "      #2500;",
              '      $fdisplay(log, "%b", scan_out);'] + record + [
              '      $fwrite(state, "\\n");',
              "      if (cycle < CYCLES) scan_in = pattern[cycle];",
              "      if (cycle % 200 == 0) $display(\"scan_flush: shifted %0d of %0d cycles\", cycle, CYCLES);",
              "    end",
              "    $fclose(log);",
              "    $fclose(state);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="the slice netlist, for a level that places slices")
    parser.add_argument("--report", action="append", default=[], help="the flow's chain report of the level")
    parser.add_argument("--slice-report", help="the flow's chain report of the slice")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--description", required=True, help="the scan description of the level")
    parser.add_argument("--damage", action="store_true", help="hold one flop of the first chain stuck at 0")
    parser.add_argument("--damage-description", action="store_true",
                        help="swap two neighbouring flops of the first chain in the description")
    args = parser.parse_args()

    # Check the inputs
    for path in [args.netlist, args.cells, args.description] + args.models + args.report + \
            [path for path in (args.slice_netlist, args.slice_report) if path]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Trace the slice chains
    modules = netlist.read(args.netlist)
    if args.level not in modules:
        fail(f"{args.netlist} holds no module {args.level}")
    slice_chains = {}
    sources = [args.netlist]
    if args.slice_netlist:
        slice_modules = netlist.read(args.slice_netlist)
        if "lachute_slice" not in slice_modules:
            fail(f"{args.slice_netlist} holds no lachute_slice")
        modules.update(slice_modules)
        sources.insert(0, args.slice_netlist)
        traced = trace_level(slice_modules["lachute_slice"], modules, {})
        slice_chains = {index: (length, parity, clocks) for index, (length, parity, clocks) in traced.items()}
        for index, (length, parity, clocks) in sorted(traced.items()):
            say(f"slice chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
        if args.slice_report:
            for index, length in read_report(args.slice_report).items():
                if traced.get(index, (None,))[0] != length:
                    fail(f"slice chain {index} holds {traced.get(index, (None,))[0]} flops, report says {length}")
            say(f"slice chain lengths agree with {args.slice_report}")
    elif any(master == "lachute_slice" for master, _, _ in modules[args.level].instances):
        fail(f"{args.level} places lachute_slice, but no slice netlist was given")

    # Trace the chains of the level
    module = modules[args.level]
    chains = trace_level(module, modules, slice_chains)
    for index, (length, parity, clocks) in sorted(chains.items()):
        say(f"chain {index}: {length} flops on {' '.join(next(iter(clocks)))}, "
            f"{'inverting' if parity else 'not inverting'}")
    traced = sum(length for length, _, _ in chains.values())
    say(f"{len(chains)} chains traced, {traced} flops in all")

    # Count the flops that no chain reaches
    # Spare flops stay out of the chains until a fix stitches them in by metal.
    def count_flops(instances):
        flops = [name for master, name, _ in instances if re.match(r"(SDF|DFF|DHL|DLL)", master)]
        spares = [name for name in flops if name.startswith("spare_")]
        return len(flops) - len(spares), len(spares)

    flops, spares = count_flops(module.instances)
    copies = sum(1 for master, _, _ in module.instances if master == "lachute_slice")
    if copies:
        slice_flops, slice_spares = count_flops(modules["lachute_slice"].instances)
        flops += copies * slice_flops
        spares += copies * slice_spares
    say(f"{spares} spare flops left out of the chains")
    if flops != traced:
        fail(f"{args.level} holds {flops} flops and latches, its chains {traced}")
    for report in args.report:
        for index, length in read_report(report).items():
            if index not in chains:
                fail(f"{report} lists chain {index}, which the netlist does not have")
            if chains[index][0] != length:
                fail(f"chain {index} holds {chains[index][0]} flops, {report} says {length}")
        say(f"chain lengths agree with {report}")

    # Read the scan description
    description = read_description(args.description, args.level)
    if args.damage_description:
        damage_description(description)
    check_description(description, chains, module, modules, args.description)

    # Write the pattern and the testbench
    width = len(module.bits("scan_in"))
    cycles = max(length for length, _, _ in chains.values()) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py; do not edit.\n")
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    damage_path = None
    if args.damage:
        level = Level(module, modules, slice_chains)
        for index in sorted(chains):
            found = level.following(f"scan_in[{index}]", 0, modules, set())
            if len(found) == 1 and found[0][0] == "flop":
                damage_path = "\\" + level.instance(found[0][1])[1] + " "
                say(f"damage: {level.instance(found[0][1])[1]}, first on chain {index}, held at 0")
                break
        else:
            fail(f"no chain of {args.level} starts at a flop of its own, so none can be damaged")
    with open(os.path.join(args.work, "scan_flush_tb.v"), "w") as handle:
        handle.write(testbench(module, cycles, damage_path, description))

    # Compile and shift
    binary = os.path.join(args.work, "scan_flush.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb",
               os.path.join(args.work, "scan_flush_tb.v"), args.cells] + args.models + sources
    say(f"compiling {' '.join(sources)}")
    if subprocess.run(command).returncode != 0:
        fail("iverilog stopped")
    say(f"shifting {cycles} cycles")
    if subprocess.run(["stdbuf", "-oL", "vvp", "-n", "scan_flush.vvp"], cwd=args.work).returncode != 0:
        fail("vvp stopped")

    # Compare every chain and every described flop
    # After shift t the flop at bit k holds the pattern bit applied before
    # shift t - k + 1, and no known value before shift k.
    with open(os.path.join(args.work, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        fail(f"expected {cycles} samples of {width} bits, read {len(samples)}")
    with open(os.path.join(args.work, "flop_state.txt")) as handle:
        states = [line.split() for line in handle if line.strip()]
    order = sorted(description)
    lengths = [len(description[index]["flops"]) for index in order]
    if len(states) != cycles or any([len(field) for field in row] != lengths for row in states):
        fail(f"expected {cycles} records of {sum(lengths)} flops, read {len(states)}")
    failures = 0
    for position, index in enumerate(order):
        length, parity, clocks = chains[index]
        seen = [sample[width - 1 - index] for sample in samples]
        unknown = [cycle + 1 for cycle, value in enumerate(seen[:length - 1]) if value in "01"]
        wrong = [cycle + 1 for cycle in range(length - 1, cycles)
                 if seen[cycle] != str(pattern[cycle - length + 1][index] ^ parity)]
        misplaced = []
        checked = 0
        for bit, (block, name, _, inverted) in enumerate(description[index]["flops"], 1):
            values = [row[position][bit - 1] for row in states]
            early = [cycle for cycle in range(1, bit) if values[cycle - 1] in "01"]
            late = [cycle for cycle in range(bit, cycles + 1)
                    if values[cycle - 1] != str(pattern[cycle - bit][index] ^ inverted)]
            checked += cycles - bit + 1
            if early or late:
                misplaced.append((bit, name if block == "-" else f"{block}/{name}", len(early) + len(late),
                                  (early + late)[0]))
        if unknown or wrong or misplaced:
            failures += 1
        if unknown or wrong:
            first = (unknown + wrong)[0]
            say(f"chain {index}: MISS, {len(unknown)} known values before cycle {length} and "
                f"{len(wrong)} wrong values after it, first at cycle {first}")
        if misplaced:
            for bit, name, count, first in misplaced[:4]:
                say(f"chain {index}: MISS, bit {bit} ({name}) differs from the description in {count} of "
                    f"{cycles} shifts, first after shift {first}")
            if len(misplaced) > 4:
                say(f"chain {index}: {len(misplaced) - 4} more flops differ from the description")
        if not unknown and not wrong and not misplaced:
            say(f"chain {index}: pattern out after exactly {length} cycles, {cycles - length + 1} bits checked; "
                f"every flop holds its described bit, {checked} bits checked")
    say(f"run time {time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} of {len(chains)} chains of {args.level}")
    say(f"PASS {len(chains)} chains of {args.level}")


if __name__ == "__main__":
    main()
