"""Simulation models of standard cells from their Liberty functions."""

import argparse
import gzip
import itertools
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
KEPT = {"cell", "pin", "ff", "latch", "statetable"}


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        pending = ""
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            yield pending + line
            pending = ""


def parse(path):
    """Cells of one Liberty file as {name: {pins, ff, latch, statetable, icg}}."""
    cells = {}
    stack = []
    for line in read_lines(path):
        bare = re.sub(r'"[^"]*"', '""', line)
        match = GROUP.match(line)
        if match:
            kind, args = match.group(1), match.group(2).replace('"', "").strip()
            group = {"kind": kind, "args": args, "attributes": {}}
            if kind == "cell":
                cells[args] = {"pins": {}, "sequential": [], "icg": None}
                group["cell"] = cells[args]
            elif kind == "pin" and stack and stack[-1]["kind"] == "cell":
                stack[-1]["cell"]["pins"][args] = group["attributes"]
            elif kind in ("ff", "latch", "statetable") and stack and stack[-1]["kind"] == "cell":
                stack[-1]["cell"]["sequential"].append((kind, args, group["attributes"]))
            stack.append(group)
            opened = bare.count("{") - 1
            rest = ATTRIBUTE.match(line[match.end():].split("}")[0])
            if rest and kind in KEPT:
                group["attributes"][rest.group(1)] = rest.group(2).rstrip(";").strip().strip('"').strip()
        else:
            opened = bare.count("{")
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1]["kind"] in KEPT:
                name, value = attribute.group(1), attribute.group(2).rstrip(";").strip()
                stack[-1]["attributes"][name] = value.strip('"').strip()
                if stack[-1]["kind"] == "cell" and name == "clock_gating_integrated_cell":
                    stack[-1]["cell"]["icg"] = value
        for _ in range(bare.count("}") - opened):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        for _ in range(opened):
            stack.append({"kind": "other", "args": "", "attributes": {}})
    return cells


def expression(text):
    """A Liberty boolean expression in Verilog."""
    text = text.strip()
    if not re.fullmatch(r"[\w\s!*+^()'&|]+", text):
        raise ValueError(f"cannot read function {text!r}")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def prime_sum(names, ones):
    """The sum of all prime implicants, which stays known wherever the function does."""
    if not ones:
        return "1'b0"
    cubes = [cube for cube in itertools.product("01-", repeat=len(names))
             if all(point in ones for point in itertools.product(*[("0", "1") if value == "-" else (value,)
                                                                    for value in cube]))]

    def covers(big, small):
        return all(b == "-" or b == s for b, s in zip(big, small))

    primes = [cube for cube in cubes if not any(other != cube and covers(other, cube) for other in cubes)]
    terms = []
    for cube in primes:
        factors = [("~" if value == "0" else "") + name for name, value in zip(names, cube) if value != "-"]
        terms.append("(" + " & ".join(factors or ["1'b1"]) + ")")
    return " | ".join(terms)


def statetable_latch(name, args, attributes):
    """Split a clock-gate statetable into its latch enable and data."""
    inputs_text, outputs_text = [part.strip() for part in args.split(",")]
    inputs = inputs_text.split()
    if len(outputs_text.split()) != 1:
        raise ValueError(f"{name}: statetable with several outputs")
    rows = [row.strip() for row in attributes["table"].split(",") if row.strip()]
    table = []
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ValueError(f"{name}: cannot read statetable row {row!r}")
        table.append((fields[0], fields[2][0]))
    for column, enable in enumerate(inputs):
        holding = [output for values, output in table if values[column] == "H"]
        loading = [(values, output) for values, output in table if values[column] == "L"]
        if holding and all(output == "N" for output in holding) and all(o in "LH" for _, o in loading):
            others = [index for index in range(len(inputs)) if index != column]
            ones = set()
            for values, output in loading:
                if output == "H":
                    ones |= set(itertools.product(*[("0", "1") if values[index] == "-" else
                                                    ("0" if values[index] == "L" else "1",)
                                                    for index in others]))
            names = [inputs[index] for index in others]
            return enable, prime_sum(names, ones)
    raise ValueError(f"{name}: statetable is no low-transparent latch")


def module(name, cell):
    pins = cell["pins"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    internal = [pin for pin, attributes in pins.items() if attributes.get("direction") == "internal"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    for kind, args, attributes in cell["sequential"]:
        if kind == "ff":
            state, inverse = [part.strip() for part in args.split(",")]
            clock = expression(attributes["clocked_on"])
            data = expression(attributes["next_state"])
            lines += [f"  reg {state};", "  reg clock_last;",
                      f"  wire {inverse} = ~{state};",
                      f"  wire clock_now = {clock};",
                      f"  wire data_next = {data};"]
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear or preset:
                lines.append(f"  wire clear_now = {expression(clear) if clear else '1' + chr(39) + 'b0'};")
                lines.append(f"  wire preset_now = {expression(preset) if preset else '1' + chr(39) + 'b0'};")
                lines.append("  always @(clear_now or preset_now) begin")
                lines.append(f"    if (clear_now === 1'b1) {state} <= 1'b0;")
                lines.append(f"    else if (preset_now === 1'b1) {state} <= 1'b1;")
                lines.append(f"    else if (clear_now !== 1'b0 || preset_now !== 1'b0) {state} <= 1'bx;")
                lines.append("  end")
                guard = "clear_now === 1'b0 && preset_now === 1'b0 && "
            else:
                guard = ""
            # An edge that may or may not have risen leaves the state unknown
            # unless the data equals it.
            lines += ["  always @(clock_now) begin",
                      f"    if ({guard}clock_last === 1'b0 && clock_now === 1'b1) {state} <= data_next;",
                      "    else if (clock_last !== 1'b1 && clock_now !== 1'b0 && clock_last !== clock_now)",
                      f"      {state} <= ({state} === data_next) ? {state} : 1'bx;",
                      "    clock_last = clock_now;",
                      "  end"]
        elif kind == "latch":
            state, inverse = [part.strip() for part in args.split(",")]
            enable = expression(attributes["enable"])
            data = expression(attributes["data_in"])
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      "  always @* begin",
                      f"    if (({enable}) === 1'b1) {state} = {data};",
                      f"    else if (({enable}) !== 1'b0) {state} = ({state} === ({data})) ? {state} : 1'bx;",
                      "  end"]
        elif kind == "statetable":
            state = args.split(",")[1].strip()
            enable, data = statetable_latch(name, args, attributes)
            lines += [f"  reg {state};",
                      "  always @* begin",
                      f"    if ({enable} === 1'b0) {state} = {data};",
                      f"    else if ({enable} !== 1'b1) {state} = ({state} === ({data})) ? {state} : 1'bx;",
                      "  end"]
    declared = {args.split(",")[index].strip() for _, args, _ in cell["sequential"] for index in (0, 1)}
    for pin in internal:
        if pin not in declared:
            raise ValueError(f"{name}: internal pin {pin} has no state")

    for pin in outputs:
        attributes = pins[pin]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            if attributes.get("three_state"):
                raise ValueError(f"{name}: three-state output {pin}")
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    # Read every library
    modules = {}
    for path in args.libraries:
        cells = parse(path)
        if not cells:
            print(f"liberty_models: FAIL no cells in {path}")
            sys.exit(1)
        for name, cell in cells.items():
            if name in modules:
                continue
            try:
                modules[name] = module(name, cell)
            except (KeyError, ValueError) as error:
                print(f"liberty_models: FAIL {name} in {path}: {error}")
                sys.exit(1)
        print(f"liberty_models: {len(cells)} cells from {path}")

    # Write the models
    with open(args.output, "w") as handle:
        handle.write("// Generated by scripts/liberty_models.py from the ASAP7 Liberty files; do not edit.\n")
        handle.write("`timescale 1ps/1ps\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n\n")
    print(f"liberty_models: wrote {len(modules)} models to {args.output}")


if __name__ == "__main__":
    main()
