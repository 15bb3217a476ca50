"""Four-state reset simulation of the top."""

import argparse
import os
import re
import subprocess
import sys
import time


def say(message):
    print(f"reset_xcheck: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", action="store_true", help="pulse both resets for 0.4 ns only")
    args = parser.parse_args()

    # Check the inputs
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck.sv")
    for path in [args.netlist, args.slice_netlist, args.cells, bench] + args.models:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Read the scan width
    with open(args.netlist) as handle:
        match = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;", handle.read())
    if not match:
        fail(f"cannot read the width of scan_in from {args.netlist}")
    width = int(match.group(1)) + 1
    say(f"top {args.netlist}, slice {args.slice_netlist}, {width} scan ports")

    # Compile
    binary = os.path.join(args.work, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb",
               f"-Preset_xcheck_tb.SCAN_WIDTH={width}", f"-Preset_xcheck_tb.DAMAGE={int(args.damage)}",
               bench, args.cells] + args.models + [args.slice_netlist, args.netlist]
    say("compiling")
    if subprocess.run(command).returncode != 0:
        fail("iverilog stopped")

    # Simulate and keep the verdict line
    say("simulating")
    verdict = None
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", binary], stdout=subprocess.PIPE, text=True)
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.startswith("reset_xcheck: PASS") or line.startswith("reset_xcheck: FAIL"):
            verdict = line.strip()
    if process.wait() != 0:
        fail("vvp stopped")
    say(f"run time {time.time() - started:.0f} s")
    if verdict is None:
        fail("the simulation gave no verdict")
    if not verdict.startswith("reset_xcheck: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
