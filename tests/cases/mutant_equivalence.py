#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ROW_FILE = os.path.join(ROOT, "rtl", "lachute_slice_row.sv")

BANK_PORTS = """  output logic [1:0]        bank_read_enable,
  output logic [6:0]        bank_read_address,
  input  logic [1:0][63:0]  bank_read_data,
  output logic [1:0]        bank_write_enable,
  output logic [6:0]        bank_write_address,
  output logic [63:0]       bank_write_data,
  output logic [1:0][63:0]  bank_write_mask,
"""

BANK_PINS = """  assign bank_read_enable = read_enable;
  assign bank_read_address = request_word;
  assign read_data = bank_read_data;
  assign bank_write_enable = write_enable;
  assign bank_write_address = result_word;
  assign bank_write_data = {2{result_epoch, result_count}};
  assign bank_write_mask = write_mask;
"""

# Each mutant: the row it sits in, the text it changes, and how the pins of the
# mutated row map onto those of the original. A swap exchanges the two banks of
# the row, an address flip renames every word w of both banks to w ^ flip.
MUTANTS = {
    "slice_5": {"row": 1, "old": "assign hash = row_hash(ROW, prefix);",
                "new": "assign hash = row_hash(ROW, prefix) ^ 9'h100;", "swap": True, "flip": 0,
                "change": "rtl/lachute_hash_pkg.sv:36: rows[1].u_row.hash[8] inverted"},
    "slice_94": {"row": 2, "old": "assign hash = row_hash(ROW, prefix);",
                 "new": "assign hash = row_hash(ROW, prefix) ^ 9'h100;", "swap": True, "flip": 0,
                 "change": "rtl/lachute_hash_pkg.sv:47: rows[2].u_row.hash[8] inverted"},
    "slice_20": {"row": 2, "old": "assign request_word = sequencer_active ? sequencer_word : hash[7:1];",
                 "new": "assign request_word = (sequencer_active ? sequencer_word : hash[7:1]) ^ 7'h40;",
                 "swap": False, "flip": 0x40,
                 "change": "rtl/lachute_slice_row.sv:118: rows[2].u_row.request_word[6] inverted"},
}


def cut_row(text, name, old=None, new=None):
    """Rename the row, replace its bank instances by ports, and apply a change."""
    text = text.replace("module lachute_slice_row", f"module {name}", 1)
    text = text.replace("  output logic [COUNT_BITS-1:0]        row_count\n",
                        BANK_PORTS + "  output logic [COUNT_BITS-1:0]        row_count\n", 1)
    text, count = re.subn(r"\n    sketch_bank u_bank \(.*?\n    \);\n", "\n", text, flags=re.S)
    if count != 1:
        sys.exit(f"{name}: bank instance not found")
    text = text.replace("\nendmodule", "\n" + BANK_PINS + "\nendmodule", 1)
    if old is not None:
        if text.count(old) != 1:
            sys.exit(f"{name}: mutated line not found")
        text = text.replace(old, new)
    return text


def miter(mutant):
    swap = mutant["swap"]
    flip = mutant["flip"]
    gold_data = "{bank_data[0], bank_data[1]}" if swap else "bank_data"
    crossed = lambda signal: "{gold_%s[0], gold_%s[1]}" % (signal, signal) if swap else f"gold_{signal}"
    return f"""
module miter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0]           prefix,
  input  logic                  issue_update,
  input  logic                  issue_query,
  input  logic                  sweep_issue,
  input  logic                  clear_issue,
  input  logic                  sequencer_active,
  input  logic [6:0]            sequencer_word,
  input  logic [8:0]            read_units,
  input  logic                  read_epoch,
  input  logic [1:0][63:0]      bank_data,
  output logic                  same
);
  // read stage flags, registered with their reset as in the slice
  logic issue_lookup, sequencer_read, read_update, read_query, read_lookup, read_sweep, read_clear;

  assign issue_lookup = issue_update | issue_query;
  assign sequencer_read = sweep_issue;
  assign read_lookup = read_update | read_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_query <= 1'b0;
      read_sweep <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_update <= issue_update;
      read_query <= issue_query;
      read_sweep <= sweep_issue;
      read_clear <= clear_issue;
    end
  end

  logic [1:0] gold_read_enable, gate_read_enable, gold_write_enable, gate_write_enable;
  logic [6:0] gold_read_address, gate_read_address, gold_write_address, gate_write_address;
  logic [63:0] gold_write_data, gate_write_data;
  logic [1:0][63:0] gold_write_mask, gate_write_mask;
  logic [30:0] gold_count, gate_count;

  row_gold #(.ROW({mutant["row"]})) gold (.clk, .rst_n, .prefix, .issue_lookup, .sequencer_active, .sequencer_read,
    .sequencer_word, .read_update, .read_lookup, .read_sweep, .read_clear, .read_units, .read_epoch,
    .bank_read_enable(gold_read_enable), .bank_read_address(gold_read_address), .bank_read_data({gold_data}),
    .bank_write_enable(gold_write_enable), .bank_write_address(gold_write_address), .bank_write_data(gold_write_data),
    .bank_write_mask(gold_write_mask), .row_count(gold_count));

  row_gate #(.ROW({mutant["row"]})) gate (.clk, .rst_n, .prefix, .issue_lookup, .sequencer_active, .sequencer_read,
    .sequencer_word, .read_update, .read_lookup, .read_sweep, .read_clear, .read_units, .read_epoch,
    .bank_read_enable(gate_read_enable), .bank_read_address(gate_read_address), .bank_read_data(bank_data),
    .bank_write_enable(gate_write_enable), .bank_write_address(gate_write_address), .bank_write_data(gate_write_data),
    .bank_write_mask(gate_write_mask), .row_count(gate_count));

  // The address and data of a bank port count only in a cycle that uses it.
  assign same = gate_count == gold_count
             && gate_read_enable == {crossed("read_enable")}
             && (gate_read_enable == '0 || gate_read_address == (gold_read_address ^ 7'd{flip}))
             && gate_write_enable == {crossed("write_enable")}
             && (gate_write_enable == '0 || gate_write_address == (gold_write_address ^ 7'd{flip}))
             && (gate_write_enable == '0 || gate_write_data == gold_write_data)
             && gate_write_mask == {crossed("write_mask")};
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verification", "mutant_equivalence"))
    parser.add_argument("--damage", action="store_true", help="drop the bank exchange from the mapping, which must fail")
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    original = open(ROW_FILE).read()
    failed = []

    for name in arguments.names:
        mutant = dict(MUTANTS[name])
        if arguments.damage:
            print(f"{name}: damage: the miter maps the banks one to one")
            mutant["swap"] = False
        print(f"{name}: {mutant['change']}")
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)

        # write the original and the mutated row, cut from their banks, and the miter
        source = os.path.join(folder, "miter.sv")
        with open(source, "w") as handle:
            handle.write(cut_row(original, "row_gold"))
            handle.write(cut_row(original, "row_gate", mutant["old"], mutant["new"]))
            handle.write(miter(mutant))

        # prove the pins equal in every cycle by induction from a zero start
        script = os.path.join(folder, "prove.ys")
        with open(script, "w") as handle:
            handle.write(f"read_slang {ROOT}/rtl/lachute_pkg.sv {ROOT}/rtl/lachute_hash_pkg.sv {source} --top miter\n")
            handle.write("hierarchy -top miter\nproc\nflatten\nopt -fast\n")
            handle.write("sat -tempinduct -prove same 1 -set-init-zero -seq 1 -maxsteps 8 -show-ports\n")
        log = os.path.join(folder, "prove.log")
        result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True)
        text = open(log).read() if os.path.exists(log) else result.stdout + result.stderr
        proved = result.returncode == 0 and "Induction step proven: SUCCESS!" in text
        lines = [line for line in text.splitlines() if "Induction step" in line or "failed" in line.lower()]
        for line in lines[-3:]:
            print(f"  {line.strip()}")
        print(f"{name}: {'equivalent at the row pins' if proved else 'NOT PROVED'} (log {log})")
        if not proved:
            failed.append(name)

    if failed:
        sys.exit(f"mutant equivalence: not proved: {', '.join(failed)}")
    print("mutant equivalence: every listed mutant proved")


if __name__ == "__main__":
    main()
