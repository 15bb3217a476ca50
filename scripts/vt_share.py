"""Threshold-voltage share of a level."""

import argparse
import os
import re
import sys

import odb

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LIMIT = 0.25

# ASAP7 fill, decap and tap masters, which are no logic cells.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL|SRAM)$")
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    print(f"vt_share: FAIL {message}")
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


def count(block):
    """Cells by flavour, the masters left out, and the blocks placed."""
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() == "BLOCK":
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if PHYSICAL_ONLY.match(name):
            excluded[name] = excluded.get(name, 0) + 1
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            fail(f"physical-only master {name} is not a known fill, decap or tap cell")
        match = SUFFIX.search(name)
        if not match:
            fail(f"cannot tell the threshold flavour of master {name} ({inst.getName()})")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts, excluded, blocks


def table(title, counts):
    total = sum(counts.values())
    if total == 0:
        fail(f"{title}: no standard cells counted")
    print(f"vt_share: {title}")
    print(f"vt_share:   {'flavour':<8}{'cells':>9}{'share':>9}")
    for flavour, cells in counts.items():
        print(f"vt_share:   {flavour:<8}{cells:>9}{100 * cells / total:>8.1f}%")
    print(f"vt_share:   {'total':<8}{total:>9}")
    return counts["SLVT"] / total


def damage(block):
    """Move LVT and RVT cells onto their SLVT masters until the share is over the limit."""
    database = block.getDataBase()
    counts, _, _ = count(block)
    total = sum(counts.values())
    needed = int(LIMIT * total) + 1 - counts["SLVT"]
    swapped = 0
    for inst in block.getInsts():
        if swapped >= needed:
            break
        name = inst.getMaster().getName()
        if PHYSICAL_ONLY.match(name) or not re.search(r"_ASAP7_75t_[LR]$", name):
            continue
        master = database.findMaster(SUFFIX.sub("_ASAP7_75t_SL", name))
        if master is not None and inst.swapMaster(master):
            swapped += 1
    print(f"vt_share: damage: {swapped} cells moved to SLVT masters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--slice-odb", help="the hardened slice, counted once for every copy that the level places")
    parser.add_argument("--damage", action="store_true", help="raise the SLVT share of an in-memory copy first")
    args = parser.parse_args()

    # Count the level's own cells
    print(f"vt_share: {args.level} from {args.odb}")
    block = load(args.odb)
    if args.damage:
        damage(block)
    counts, excluded, blocks = count(block)
    for name, cells in sorted(excluded.items()):
        print(f"vt_share: left out {cells} {name}")
    for name, copies in sorted(blocks.items()):
        print(f"vt_share: left out {copies} {name} (block)")
    shares = {args.level: table(f"{args.level} cells", counts)}

    # Add every copy of the slice
    if args.slice_odb:
        slice_block = load(args.slice_odb)
        name = slice_block.getName()
        copies = blocks.get(name, 0)
        if copies == 0:
            fail(f"{args.level} places no {name}")
        slice_counts, _, _ = count(slice_block)
        flat = {flavour: counts[flavour] + copies * slice_counts[flavour] for flavour in counts}
        shares[f"{args.level} with {copies} x {name}"] = table(
            f"{args.level} with {copies} copies of {name} from {args.slice_odb}", flat)

    # Judge each figure
    failed = [title for title, share in shares.items() if share > LIMIT]
    for title, share in shares.items():
        verdict = "over" if share > LIMIT else "within"
        print(f"vt_share: {title}: SLVT {100 * share:.2f}%, {verdict} the limit of {100 * LIMIT:.0f}%")
    if failed:
        fail(f"SLVT share above {100 * LIMIT:.0f}% for {', '.join(failed)}")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
