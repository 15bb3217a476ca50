#!/usr/bin/env python3
# lachute model checks

import sys

import lachute_hash
from lachute_model import (
    CURRENT, LEVELS, REG_EPOCH_LENGTH, REG_REPORT_THRESHOLD, REG_SPLIT_THRESHOLD, STALE,
    CandidateList, ExpansionTable, Lachute, Sketch, decode_line, end_line, frame_units, key_line,
    list_set, marker_word, mask_prefix, merge_decision, record_word, ring_write_line,
    row_address, run_stimulus, saturating_add, table_address, wait_line,
)

COUNT_MAX = (1 << 31) - 1
FLOW = 0x2001_0db8_0042_0007
results = {"passed": 0, "failed": 0}


def show(value):
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(item) for item in value) + "]"
    if isinstance(value, int) and not isinstance(value, bool) and value >= 1 << 32:
        return f"{value:#x}"
    return repr(value)


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {show(got)}, expected {show(expected)}")


def play_flow(model, count, key_len):
    for _ in range(count):
        model.play_key(FLOW, key_len)


# Frame units
check("units of 0, 1, 64, 65, 1500 and 16383 bytes",
      [frame_units(length) for length in (0, 1, 64, 65, 1500, 16383)], [1, 1, 1, 2, 24, 256])

# Hash tables against the generated matrices
keys = [0, 1 << 63, FLOW, 0xFFFF_FFFF_FFFF_FFFF, 0x0123_4567_89AB_CDEF]
check("row hashes match the generated functions",
      [row_address(row, key) for row in range(4) for key in keys],
      [lachute_hash.row_hash(row, key) for row in range(4) for key in keys])
check("table and list hashes match the generated functions",
      [table_address(level, way, key) for level in range(3) for way in range(2) for key in keys]
      + [list_set(way, key) for way in range(2) for key in keys],
      [lachute_hash.table_hash(2 * level + way, key) for level in range(3) for way in range(2) for key in keys]
      + [lachute_hash.list_hash(way, key) for way in range(2) for key in keys])
check("prefix masks", [mask_prefix(FLOW, level) for level in range(LEVELS)],
      [0x2001_0000_0000_0000, 0x2001_0db8_0000_0000, 0x2001_0db8_0042_0000, FLOW])

# Find one /16 per row that shares only that row's entry with the flow's /16
base = mask_prefix(FLOW, 0)
partners = []
for row in range(4):
    for value in range(1, 1 << 16):
        other = value << 48
        if other == base or other in partners:
            continue
        shared = [row_address(r, other) == row_address(r, base) for r in range(4)]
        clean = all(row_address(r, other) != row_address(r, p) for p in partners for r in range(4))
        if shared == [r == row for r in range(4)] and clean:
            partners.append(other)
            break

# Count-min with one shared entry per row
sketch = Sketch(4, COUNT_MAX)
for _ in range(3):
    sketch.update(base, 2, 0)
for row, units in enumerate((5, 7, 9, 11)):
    sketch.update(partners[row], units, 0)
check("count-min minimum over rows (6 own + 5 shared = 11)", sketch.query(base, 0), 11)
check("partners keep their own counts", [sketch.query(p, 0) for p in partners], [5, 7, 9, 11])
check("a stale epoch bit reads as zero", sketch.query(base, 1), 0)
check("first update of a new epoch starts from zero", sketch.update(base, 3, 1), 3)

# Saturating counts at the 31-bit ceiling
sketch = Sketch(4, COUNT_MAX)
for row in range(4):
    address = row_address(row, base)
    sketch.counts[row][address] = COUNT_MAX - 100
check("update saturates at 2^31-1", sketch.update(base, 256, 0), COUNT_MAX)
check("saturated count stays at 2^31-1", sketch.update(base, 1, 0), COUNT_MAX)
check("saturating add", [saturating_add(COUNT_MAX - 5, 5, COUNT_MAX), saturating_add(COUNT_MAX, 256, COUNT_MAX)],
      [COUNT_MAX, COUNT_MAX])

# Merge decisions
check("conditioned count above the threshold", merge_decision(5000, 1000, 3000, COUNT_MAX), (True, False, 4000))
check("conditioned count clamps at zero", merge_decision(5000, 6000, 3000, COUNT_MAX), (False, False, 0))
check("saturated estimate under a saturated sum reports count 1",
      merge_decision(COUNT_MAX, COUNT_MAX, 3000, COUNT_MAX), (True, True, 1))
check("saturated estimate keeps its conditioned count",
      merge_decision(COUNT_MAX, 100, 3000, COUNT_MAX), (True, True, COUNT_MAX - 100))

# Record and marker words
check("marker of epoch 5", hex(marker_word(5)), "0x2900000000")
check("record of a /32 with count 30", hex(record_word(0x2001_0db8_0000_0000, 1, False, 30)),
      "0x100086dc0000000020000001e")
check("saturated /16 record with count 1", hex(record_word(0x2001_0000_0000_0000, 0, True, 1)),
      "0x1000800000000000100000001")
check("stimulus lines decode", [decode_line(key_line(FLOW, 1500)), decode_line(ring_write_line(5, 77))],
      [(0, FLOW, 1500), (1, 5, 77)])

# Conditioned-count chain through the split window
# One flow of 1-unit keys with a split threshold of 4. Each split lands 13 edges after its key
# and costs one stall, so /32 counts from key 15, /48 from key 30 and /64 from key 45.
model = Lachute()
model.ring_write(REG_SPLIT_THRESHOLD, 4)
model.ring_write(REG_REPORT_THRESHOLD, 20)
model.release_reset()
play_flow(model, 100, 64)
check("split keys and edges", [(key, edge, level) for key, edge, level, _, _ in model.epoch["splits"]],
      [(3, 3, 0), (18, 19, 1), (33, 35, 2)])
check("estimates at /16, /32, /48, /64",
      [model.sketches[level].query(mask_prefix(FLOW, level), 0) for level in range(LEVELS)], [100, 85, 70, 55])
check("edges used by 100 keys and three stalls", model.next_edge, 103)
check("chain records: /64 55, /32 30 (85 - 55), /48 and /16 unreported",
      sorted(model.end_epoch()),
      sorted([record_word(FLOW, 3, False, 55), record_word(mask_prefix(FLOW, 1), 1, False, 30), marker_word(0)]))

# Persistent tables in the next epoch
# Every level counts from the first key through last epoch's entries, and the three stale
# entries are refreshed one per key, lowest level first.
play_flow(model, 100, 64)
check("refresh order", [(key, level) for key, _, level, _, _ in model.epoch["splits"]], [(3, 0), (4, 1), (5, 2)])
check("list inserts refresh unreported candidates",
      sorted((level, outcome) for _, level, _, outcome in model.epoch["inserts"] if outcome != "present"),
      [(0, "refreshed"), (1, "placed"), (2, "refreshed"), (3, "placed")])
check("second epoch reports only the /64", sorted(model.end_epoch()),
      sorted([record_word(FLOW, 3, False, 100), marker_word(1)]))

# Saturated /16 above a saturated /32, with 12-bit counts
# 60 keys of 256 units; each level counts 12 keys fewer than the one above, all saturate at 4095.
model = Lachute(count_bits=12)
model.ring_write(REG_SPLIT_THRESHOLD, 256)
model.ring_write(REG_REPORT_THRESHOLD, 1000)
model.release_reset()
play_flow(model, 60, 16383)
check("first counting keys per level", [key for key, _, _, _, _ in model.epoch["splits"]], [0, 12, 24])
check("saturated chain: every level reported with bit 32",
      sorted(model.end_epoch()),
      sorted([record_word(FLOW, 3, True, 4095), record_word(mask_prefix(FLOW, 2), 2, True, 1),
                  record_word(mask_prefix(FLOW, 1), 1, True, 1), record_word(mask_prefix(FLOW, 0), 0, True, 1),
                  marker_word(0)]))

# Register rules
model = Lachute()
model.ring_write(REG_EPOCH_LENGTH, 100)
model.ring_write(REG_REPORT_THRESHOLD, 0)
model.release_reset()
check("epoch length clamps to 4096 and report threshold 0 reads as 1",
      (model.epoch_length, model.report_threshold), (4096, 1))

# Thresholds written in an epoch apply from the next one
lines = [ring_write_line(REG_SPLIT_THRESHOLD, 0x7FFF_FFFF), ring_write_line(REG_REPORT_THRESHOLD, 1000)]
lines += [key_line(FLOW, 640)] * 25
lines += [ring_write_line(REG_REPORT_THRESHOLD, 100)]
lines += [key_line(FLOW, 640)] * 25
lines += [wait_line()] + [key_line(FLOW, 640)] * 50 + [wait_line(), end_line()]
records, _ = run_stimulus(lines)
check("report threshold change waits for the next epoch", records,
      [marker_word(0), record_word(mask_prefix(FLOW, 0), 0, False, 500), marker_word(1)])

# Table way choice
table = ExpansionTable(1)
target = 0x2001_0db8_0000_0000
address = [table_address(1, way, target) for way in range(2)]
same_way0 = next(v << 32 | 0x2001 << 48 for v in range(1, 1 << 16)
                 if table_address(1, 0, v << 32 | 0x2001 << 48) == address[0])
same_both = [v << 32 | 0x2002 << 48 for v in range(1 << 16)
             if [table_address(1, way, v << 32 | 0x2002 << 48) for way in range(2)] == address]
table.write(table.choose_way(same_both[0], 0), same_both[0], 0)
check("empty ways fill way 0 first", table.ways[0][address[0]], (0, table.tag(same_both[0])))
table.write(1, same_way0, 1)
check("stale entry found", table.lookup(same_way0, 0), STALE)
check("stale way taken when no way is empty", table.choose_way(target, 0), 1)
table.write(1, target, 0)
check("current entry found", table.lookup(target, 0), CURRENT)
check("both ways current drops the split", table.choose_way(same_both[1], 0), None)

# Refresh a stale prefix into an empty way before its own stale way
table = ExpansionTable(0)
table.write(1, base, 1)
check("stale prefix refreshed into empty way 0", table.choose_way(base, 0), 0)

# Candidate list counts every loss
candidates = CandidateList()
prefixes = [(0x3000 + index) << 48 for index in range(140)]
outcomes = [candidates.insert(3, prefix, 50, 0) for prefix in prefixes]
held = sum(candidates.find(3, prefix) is not None for prefix in prefixes)
check("every prefix is held or counted lost", held + outcomes.count("lost"), 140)
check("no more than 132 held", held <= 132, True)
check("at least 8 of 140 counted lost", outcomes.count("lost") >= 8, True)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
