#!/usr/bin/env python3
"""Candidate list capacity"""
import argparse
import random
import sys

SETS = 64
MOVES = 4
STASH = 4
PREFIX_COUNTS = (20, 40, 64, 128)


def run_epoch(count, rng):
    ways = [[None] * SETS, [None] * SETS]
    stash = 0
    lost = 0
    homes = []

    for prefix in range(count):
        homes.append((rng.randrange(SETS), rng.randrange(SETS)))

        # take a free way, way 0 first
        placed = False
        for way in (0, 1):
            index = homes[prefix][way]
            if ways[way][index] is None:
                ways[way][index] = prefix
                placed = True
                break
        if placed:
            continue

        # displace the way 0 resident, then move each displaced resident to its other way
        homeless = prefix
        way = 0
        for _ in range(MOVES + 1):
            index = homes[homeless][way]
            homeless, ways[way][index] = ways[way][index], homeless
            if homeless is None:
                break
            way = 1 - way
        if homeless is None:
            continue

        # keep the last displaced prefix in the stash, else lose it
        if stash < STASH:
            stash += 1
        else:
            lost += 1

    return lost


def main():
    parser = argparse.ArgumentParser(description="loss of the heavy-candidate list under random hashing")
    parser.add_argument("--epochs", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    print(f"list_capacity: {SETS} sets x 2 ways, {MOVES} moves, stash {STASH}, {args.epochs} epochs, seed {args.seed}")
    print(f"{'prefixes':>8} {'epochs with a loss':>20} {'loss rate':>10} {'prefixes lost':>14}")
    for count in PREFIX_COUNTS:
        lossy = 0
        lost = 0
        for _ in range(args.epochs):
            epoch_lost = run_epoch(count, rng)
            lost += epoch_lost
            if epoch_lost:
                lossy += 1
        print(f"{count:>8} {lossy:>20} {lossy / args.epochs:>10.4%} {lost / (count * args.epochs):>14.6%}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
