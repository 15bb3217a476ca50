"""Top instances that the revision ECO touched."""

import argparse
import os
import sys

import odb

LIMIT = 0.04


def fail(message):
    print(f"eco_touched: FAIL {message}")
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


def instances(block):
    """Instances by name, and the number of fill cells left out."""
    found = {}
    fill = 0
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            fill += 1
            continue
        found[inst.getName()] = inst
    return found, fill


def place(inst):
    x, y = inst.getLocation()
    return x, y, inst.getOrient(), inst.getPlacementStatus()


def damage(block, base, needed):
    """Move base cells of the revision by one site until the count is over the limit."""
    moved = 0
    for name, inst in sorted(instances(block)[0].items()):
        if moved >= needed:
            break
        if name not in base or inst.getMaster().getType() != "CORE":
            continue
        x, y = inst.getLocation()
        inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
        moved += 1
    print(f"eco_touched: damage: {moved} base cells of the revision moved by one site")


def listing(kind, names):
    print(f"eco_touched: {kind}: {len(names)}")
    for name in names[:10]:
        print(f"eco_touched:   {name}")
    if len(names) > 10:
        print(f"eco_touched:   and {len(names) - 10} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base database")
    parser.add_argument("--eco", required=True, help="revised database")
    parser.add_argument("--damage", action="store_true", help="self-test: move cells of the revision")
    args = parser.parse_args()

    # read both layouts
    base_block = load(args.base)
    eco_block = load(args.eco)
    if base_block.getName() != eco_block.getName():
        fail(f"the base holds {base_block.getName()} and the revision {eco_block.getName()}")
    base, base_fill = instances(base_block)
    if not base:
        fail("the base has no instances")
    limit = int(LIMIT * len(base))
    print(f"eco_touched: base {args.base}, {len(base)} top instances and {base_fill} fill cells")
    print(f"eco_touched: revision {args.eco}")

    # damage the revision
    if args.damage:
        eco, _ = instances(eco_block)
        touched = sum(1 for name in eco if name not in base) + sum(1 for name in base if name not in eco)
        damage(eco_block, base, max(1, limit + 1 - touched))

    # compare instance by instance
    eco, eco_fill = instances(eco_block)
    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    resized = []
    moved = []
    for name in sorted(eco):
        if name not in base:
            continue
        before = base[name]
        after = eco[name]
        if before.getMaster().getName() != after.getMaster().getName():
            resized.append(f"{name} {before.getMaster().getName()} to {after.getMaster().getName()}")
        elif place(before) != place(after):
            moved.append(name)
    listing("added", added)
    listing("removed", removed)
    listing("resized", resized)
    listing("moved", moved)
    print(f"eco_touched: fill cells {base_fill} in the base and {eco_fill} in the revision, not counted")

    # judge the count
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(base)
    print(f"eco_touched: {touched} of {len(base)} top instances touched ({share:.2f}%, at most "
          f"{100 * LIMIT:.0f}%, {limit} instances)")
    if touched > limit:
        fail(f"{touched} touched instances, over {limit}")
    print("eco_touched: PASS")


if __name__ == "__main__":
    main()
