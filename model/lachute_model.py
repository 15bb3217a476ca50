# lachute reference model

from collections import Counter

from lachute_hash import LIST_MATRIX, ROW_MATRIX, TABLE_MATRIX

SKETCH_ROWS = 4
COUNT_BITS = 31
KEY_BITS = 64
LEVELS = 4
TABLE_LEVELS = 3
TABLE_WAYS = 2
TABLE_WORDS = 256
ROW_ENTRIES = 512
LIST_WAYS = 2
LIST_SETS = 64
STASH_ENTRIES = 4
CUCKOO_MOVES = 4
UNITS_MAX = 256

SPLIT_STALL_DELAY = 12
SPLIT_WRITE_DELAY = 13

EPOCH_LENGTH_FLOOR = 4096
REG_EPOCH_LENGTH = 0x004
REG_SPLIT_THRESHOLD = 0x005
REG_REPORT_THRESHOLD = 0x006
EPOCH_LENGTH_RESET = 1_060_000
SPLIT_THRESHOLD_RESET = 9_765
REPORT_THRESHOLD_RESET = 39_062

KIND_KEY = 0
KIND_RING_WRITE = 1
KIND_WAIT = 2
KIND_END = 3

COUNTER_NAMES = (
    "keys",
    "splits",
    "splits_dropped",
    "list_losses",
    "reports",
    "saturated",
    "requests_dropped",
    "reports_dropped",
    "epochs",
)

MISS = "miss"
STALE = "stale"
CURRENT = "current"


# H3 hashing by byte tables
class H3:
    def __init__(self, matrix):
        self.tables = []
        for byte_index in range(KEY_BITS // 8):
            table = []
            for value in range(256):
                result = 0
                for bit in range(8):
                    if (value >> bit) & 1:
                        result ^= matrix[8 * byte_index + bit]
                table.append(result)
            self.tables.append(table)

    def __call__(self, key):
        value = 0
        for byte_index, table in enumerate(self.tables):
            value ^= table[(key >> (8 * byte_index)) & 0xFF]
        return value


ROW_HASHES = [H3(matrix) for matrix in ROW_MATRIX]
TABLE_HASHES = [H3(matrix) for matrix in TABLE_MATRIX]
LIST_HASHES = [H3(matrix) for matrix in LIST_MATRIX]


def row_address(row, prefix):
    return ROW_HASHES[row](prefix)


def table_address(level, way, prefix):
    return TABLE_HASHES[2 * level + way](prefix)


def list_set(way, prefix):
    return LIST_HASHES[way](prefix)


# Prefix and frame helpers
def prefix_bits(level):
    return 16 * (level + 1)


def level_mask(level):
    bits = prefix_bits(level)
    return ((1 << bits) - 1) << (KEY_BITS - bits)


def mask_prefix(key, level):
    return key & level_mask(level)


def frame_units(key_len):
    return min(max((key_len + 63) // 64, 1), UNITS_MAX)


def saturating_add(value, addend, limit):
    return min(value + addend, limit)


# Merge arithmetic
def conditioned_count(estimate, descendant_sum):
    return max(estimate - descendant_sum, 0)


def merge_decision(estimate, descendant_sum, report_threshold, count_max):
    count = conditioned_count(estimate, descendant_sum)
    saturated = estimate == count_max

    # Keep a saturated count at 1 or more, because count 0 with bit 32 set is the marker.
    if saturated:
        return True, True, max(count, 1)
    return count >= report_threshold, False, count


# Record encoding
def record_word(prefix, level, saturated, count):
    return (prefix << 35) | (level << 33) | (int(saturated) << 32) | count


def marker_word(epoch_number):
    return ((epoch_number & 0xFFFFFFFF) << 35) | (1 << 32)


def decode_record(word):
    return {
        "prefix": (word >> 35) & ((1 << 64) - 1),
        "level": (word >> 33) & 3,
        "saturated": bool((word >> 32) & 1),
        "count": word & 0xFFFFFFFF,
    }


def is_marker(word):
    return bool((word >> 32) & 1) and (word & 0xFFFFFFFF) == 0


# Stimulus encoding
def key_line(key_data, key_len):
    return (KIND_KEY << 94) | ((key_len & 0x3FFF) << 64) | (key_data & ((1 << 64) - 1))


def ring_write_line(address, data):
    return (KIND_RING_WRITE << 94) | ((address & 0x3FF) << 32) | (data & 0xFFFFFFFF)


def wait_line():
    return KIND_WAIT << 94


def end_line():
    return KIND_END << 94


def decode_line(word):
    kind = (word >> 94) & 3
    if kind == KIND_KEY:
        return kind, word & ((1 << 64) - 1), (word >> 64) & 0x3FFF
    if kind == KIND_RING_WRITE:
        return kind, (word >> 32) & 0x3FF, word & 0xFFFFFFFF
    return kind, None, None


# Count-min sketch of one slice
class Sketch:
    def __init__(self, rows, count_max):
        self.rows = rows
        self.count_max = count_max
        self.epoch_bits = [[0] * ROW_ENTRIES for _ in range(rows)]
        self.counts = [[0] * ROW_ENTRIES for _ in range(rows)]

    def clear(self, epoch_bit):
        for row in range(self.rows):
            self.epoch_bits[row] = [epoch_bit] * ROW_ENTRIES
            self.counts[row] = [0] * ROW_ENTRIES

    def read(self, row, address, epoch_bit):
        if self.epoch_bits[row][address] != epoch_bit:
            return 0
        return self.counts[row][address]

    def update(self, prefix, units, epoch_bit):
        estimate = self.count_max
        for row in range(self.rows):
            address = row_address(row, prefix)
            count = saturating_add(self.read(row, address, epoch_bit), units, self.count_max)
            self.epoch_bits[row][address] = epoch_bit
            self.counts[row][address] = count
            estimate = min(estimate, count)
        return estimate

    def query(self, prefix, epoch_bit):
        return min(self.read(row, row_address(row, prefix), epoch_bit) for row in range(self.rows))

    def sweep(self, epoch_bit):
        for row in range(self.rows):
            for address in range(ROW_ENTRIES):
                if self.epoch_bits[row][address] != epoch_bit:
                    self.epoch_bits[row][address] = epoch_bit
                    self.counts[row][address] = 0


# Expanded-prefix table of one level
class ExpansionTable:
    def __init__(self, level):
        self.level = level
        self.ways = [[None] * TABLE_WORDS for _ in range(TABLE_WAYS)]

    def copy(self):
        other = ExpansionTable(self.level)
        other.ways = [list(words) for words in self.ways]
        return other

    def clear(self):
        self.ways = [[None] * TABLE_WORDS for _ in range(TABLE_WAYS)]

    def tag(self, prefix):
        return prefix >> (KEY_BITS - prefix_bits(self.level))

    def slots(self, prefix):
        return [self.ways[way][table_address(self.level, way, prefix)] for way in range(TABLE_WAYS)]

    def lookup(self, prefix, epoch_bit):
        status = MISS
        tag = self.tag(prefix)
        for entry in self.slots(prefix):
            if entry is not None and entry[1] == tag:
                if entry[0] == epoch_bit:
                    return CURRENT
                status = STALE
        return status

    def choose_way(self, prefix, epoch_bit):
        entries = self.slots(prefix)
        for way in range(TABLE_WAYS):
            if entries[way] is None:
                return way
        for way in range(TABLE_WAYS):
            if entries[way][0] != epoch_bit:
                return way
        return None

    def write(self, way, prefix, epoch_bit):
        self.ways[way][table_address(self.level, way, prefix)] = (epoch_bit, self.tag(prefix))

    def drop_stale(self, epoch_bit):
        for words in self.ways:
            for address, entry in enumerate(words):
                if entry is not None and entry[0] != epoch_bit:
                    words[address] = None


# Heavy-candidate list word
class ListWord:
    __slots__ = ("prefix", "epoch_bit", "pending", "estimate", "descendant_sum")

    def __init__(self):
        self.empty()

    def empty(self):
        self.prefix = 0
        self.epoch_bit = 0
        self.pending = False
        self.estimate = 0
        self.descendant_sum = 0

    def load(self, other):
        self.prefix = other.prefix
        self.epoch_bit = other.epoch_bit
        self.pending = other.pending
        self.estimate = other.estimate
        self.descendant_sum = other.descendant_sum

    def holds(self, prefix):
        return not self.pending and self.estimate != 0 and self.prefix == prefix

    def current(self, epoch_bit):
        return not self.pending and self.estimate != 0 and self.epoch_bit == epoch_bit

    def free(self, epoch_bit):
        return not self.pending and (self.estimate == 0 or self.epoch_bit != epoch_bit)


# Heavy-candidate list, partitioned by level
class CandidateList:
    def __init__(self):
        self.ways = [[ListWord() for _ in range(LEVELS * LIST_SETS)] for _ in range(LIST_WAYS)]
        self.stash = [[ListWord() for _ in range(STASH_ENTRIES)] for _ in range(LEVELS)]
        self.outcomes = Counter()

    def clear(self):
        for word in self.all_words():
            word.empty()

    def all_words(self):
        for level in range(LEVELS):
            yield from self.level_words(level)

    def level_words(self, level):
        for index in range(LIST_SETS):
            for way in range(LIST_WAYS):
                yield self.ways[way][level * LIST_SETS + index]
        yield from self.stash[level]

    def slot(self, level, way, prefix):
        return self.ways[way][level * LIST_SETS + list_set(way, prefix)]

    def find(self, level, prefix):
        for way in range(LIST_WAYS):
            word = self.slot(level, way, prefix)
            if word.holds(prefix):
                return word
        for word in self.stash[level]:
            if word.holds(prefix):
                return word
        return None

    def find_current(self, level, prefix, epoch_bit):
        word = self.find(level, prefix)
        if word is not None and word.current(epoch_bit):
            return word
        return None

    def insert(self, level, prefix, estimate, epoch_bit):
        # Look up before writing
        word = self.find(level, prefix)
        if word is not None:
            if word.epoch_bit == epoch_bit:
                return self.count("present")
            word.epoch_bit = epoch_bit
            word.estimate = estimate
            word.descendant_sum = 0
            return self.count("refreshed")

        moving = ListWord()
        moving.prefix = prefix
        moving.epoch_bit = epoch_bit
        moving.estimate = estimate

        # Place, moving residents to their other way
        evict_way = 0
        for move in range(CUCKOO_MOVES + 1):
            for way in range(LIST_WAYS):
                word = self.slot(level, way, moving.prefix)
                if word.free(epoch_bit):
                    word.load(moving)
                    return self.count("placed" if move == 0 else "moved")
            if move == CUCKOO_MOVES:
                break
            victims = [self.slot(level, way, moving.prefix) for way in range(LIST_WAYS)]
            if victims[evict_way].pending:
                evict_way = 1 - evict_way
            if victims[evict_way].pending:
                break
            resident = ListWord()
            resident.load(victims[evict_way])
            victims[evict_way].load(moving)
            moving = resident
            evict_way = 1 - evict_way

        # Fall back to the stash
        for word in self.stash[level]:
            if word.free(epoch_bit):
                word.load(moving)
                return self.count("stashed")
        return self.count("lost")

    def count(self, outcome):
        self.outcomes[outcome] += 1
        return outcome


class Lachute:
    def __init__(self, rows=SKETCH_ROWS, count_bits=COUNT_BITS):
        self.count_max = (1 << count_bits) - 1
        self.registers = {
            REG_EPOCH_LENGTH: EPOCH_LENGTH_RESET,
            REG_SPLIT_THRESHOLD: SPLIT_THRESHOLD_RESET,
            REG_REPORT_THRESHOLD: REPORT_THRESHOLD_RESET,
        }
        self.sketches = [Sketch(rows, self.count_max) for _ in range(LEVELS)]
        self.tables = [ExpansionTable(level) for level in range(TABLE_LEVELS)]
        self.visible = [ExpansionTable(level) for level in range(TABLE_LEVELS)]
        self.candidates = CandidateList()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.epoch_number = 0
        self.epochs = []
        self.running = False

    # Ring writes land in the pending copy
    def ring_write(self, address, data):
        if address == REG_EPOCH_LENGTH:
            self.registers[address] = data & 0xFFFFFFFF
        elif address in (REG_SPLIT_THRESHOLD, REG_REPORT_THRESHOLD):
            self.registers[address] = data & 0x7FFFFFFF
        if self.running:
            self.epoch["ring_writes"].append((self.next_edge, address, data, self.in_flight()))

    @property
    def epoch_bit(self):
        return self.epoch_number & 1

    # Clear after core reset, then open epoch 0
    def release_reset(self):
        for sketch in self.sketches:
            sketch.clear(0)
        for level in range(TABLE_LEVELS):
            self.tables[level].clear()
            self.visible[level].clear()
        self.candidates.clear()
        self.epoch_number = 0
        self.running = True
        self.start_epoch()

    def start_epoch(self):
        self.epoch_length = max(self.registers[REG_EPOCH_LENGTH], EPOCH_LENGTH_FLOOR)
        self.split_threshold = self.registers[REG_SPLIT_THRESHOLD]
        self.report_threshold = max(self.registers[REG_REPORT_THRESHOLD], 1)
        self.next_edge = 0
        self.stall_edges = set()
        self.table_writes = []
        self.epoch = {
            "number": self.epoch_number,
            "epoch_length": self.epoch_length,
            "split_threshold": self.split_threshold,
            "report_threshold": self.report_threshold,
            "keys": 0,
            "edges": 0,
            "accepted": [],
            "splits": [],
            "splits_dropped": [],
            "flags": Counter(),
            "inserts": [],
            "ring_writes": [],
            "records": [],
        }
        self.epochs.append(self.epoch)

    # A table write due after the next free edge would be seen earlier if the key stream paused here
    def in_flight(self):
        return any(write_edge > self.next_edge for write_edge, *_ in self.table_writes)

    def apply_table_writes(self, edge):
        waiting = []
        for write_edge, level, way, prefix, epoch_bit in self.table_writes:
            if write_edge <= edge:
                self.visible[level].write(way, prefix, epoch_bit)
            else:
                waiting.append((write_edge, level, way, prefix, epoch_bit))
        self.table_writes = waiting

    def play_key(self, key_data, key_len):
        # Skip the cycles freed for table writes
        edge = self.next_edge
        while edge in self.stall_edges:
            edge += 1
        self.apply_table_writes(edge)
        key_index = self.epoch["keys"]
        units = frame_units(key_len)
        bit = self.epoch_bit

        # Update the enabled levels
        split_flags = []
        prefixes = []
        for level in range(LEVELS):
            prefix = mask_prefix(key_data, level)
            prefixes.append(prefix)
            estimate = self.sketches[level].update(prefix, units, bit)
            split_flags.append(estimate >= self.split_threshold)
            if estimate >= self.report_threshold:
                self.epoch["flags"][(level, prefix)] += 1
                outcome = self.candidates.insert(level, prefix, estimate, bit)
                self.epoch["inserts"].append((key_index, level, prefix, outcome))
                if outcome == "lost":
                    self.counters["list_losses"] += 1
            if level == LEVELS - 1 or self.visible[level].lookup(prefix, bit) == MISS:
                break

        # Act on the lowest flagged level not yet expanded in this epoch
        for level in range(min(len(split_flags), TABLE_LEVELS)):
            if not split_flags[level]:
                continue
            if self.tables[level].lookup(prefixes[level], bit) == CURRENT:
                continue
            way = self.tables[level].choose_way(prefixes[level], bit)
            if way is None:
                self.counters["splits_dropped"] += 1
                self.epoch["splits_dropped"].append((key_index, edge, level, prefixes[level]))
            else:
                self.tables[level].write(way, prefixes[level], bit)
                self.table_writes.append((edge + SPLIT_WRITE_DELAY, level, way, prefixes[level], bit))
                self.stall_edges.add(edge + SPLIT_STALL_DELAY)
                self.counters["splits"] += 1
                self.epoch["splits"].append((key_index, edge, level, prefixes[level], way))
            break

        self.counters["keys"] += 1
        self.epoch["keys"] += 1
        self.epoch["accepted"].append((edge, key_data))
        self.next_edge = edge + 1
        self.epoch["edges"] = self.next_edge
        return edge

    def merge(self):
        bit = self.epoch_bit
        records = []
        for level in range(LEVELS - 1, -1, -1):
            for word in self.candidates.level_words(level):
                if word.pending or word.estimate == 0:
                    continue
                if word.epoch_bit != bit:
                    word.empty()
                    continue

                # Condition the final estimate
                estimate = self.sketches[level].query(word.prefix, bit)
                reported, saturated, count = merge_decision(
                    estimate, word.descendant_sum, self.report_threshold, self.count_max)
                if reported:
                    records.append(record_word(word.prefix, level, saturated, count))
                    self.counters["reports"] += 1
                    if saturated:
                        self.counters["saturated"] += 1

                # Pass the count up to the nearest listed ancestor
                for upper in range(level - 1, -1, -1):
                    ancestor = self.candidates.find_current(upper, mask_prefix(word.prefix, upper), bit)
                    if ancestor is not None:
                        addend = estimate if reported else word.descendant_sum
                        ancestor.descendant_sum = saturating_add(ancestor.descendant_sum, addend, self.count_max)
                        break

                # Write the word back
                if reported:
                    word.pending = True
                    word.estimate = count
                else:
                    word.estimate = estimate
        return records

    def end_epoch(self):
        # Land the table writes still in flight
        self.apply_table_writes(max([edge for edge, *_ in self.table_writes], default=0))

        records = self.merge()
        for sketch in self.sketches:
            sketch.sweep(self.epoch_bit)
        for level in range(TABLE_LEVELS):
            self.tables[level].drop_stale(self.epoch_bit)
            self.visible[level] = self.tables[level].copy()

        # Send the pending words, then the marker
        for word in self.candidates.all_words():
            if word.pending:
                word.empty()
        records.append(marker_word(self.epoch_number))
        self.epoch["records"] = records
        self.counters["epochs"] += 1

        self.epoch_number += 1
        self.start_epoch()
        return records


def run_stimulus(lines, rows=SKETCH_ROWS, count_bits=COUNT_BITS):
    model = Lachute(rows, count_bits)
    decoded = [decode_line(word) for word in lines]

    # Apply the leading ring writes during reset
    index = 0
    while index < len(decoded) and decoded[index][0] == KIND_RING_WRITE:
        model.ring_write(decoded[index][1], decoded[index][2])
        index += 1
    model.release_reset()

    # Play the rest
    records = []
    for kind, first, second in decoded[index:]:
        if kind == KIND_KEY:
            model.play_key(first, second)
        elif kind == KIND_RING_WRITE:
            model.ring_write(first, second)
        elif kind == KIND_WAIT:
            records.extend(model.end_epoch())
        else:
            break
    return records, model
