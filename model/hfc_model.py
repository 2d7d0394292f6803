import os
import re

ROWS_HEADER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "slice", "hfc_cm_rows.vh")


def header_rows(path=ROWS_HEADER):
    with open(path) as header:
        found = re.findall(r"^`define\s+HFC_CM_ROWS\s+(\d+)\s*$", header.read(), re.MULTILINE)
    if len(found) != 1:
        raise SystemExit("%s: expected one `define HFC_CM_ROWS, found %d" % (path, len(found)))
    rows = int(found[0])
    if not 2 <= rows <= 4:
        raise SystemExit("%s: HFC_CM_ROWS is %d, outside 2 to 4" % (path, rows))
    return rows


MASK64 = (1 << 64) - 1
KEY_BITS = 104
CM_ROWS = header_rows()
RS_ROWS = 2
BYTES_MAX = (1 << 28) - 1
PACKETS_MAX = (1 << 20) - 1
BUCKET_MAX = (1 << 32) - 1
THRESHOLD_RESET = 0x0FFFFFFF
FILTER_DEPTH = 8
SETS = 256
WAYS = 4
TREES = 8
WALK_LIMIT = 8
ID_VALUE = 0x48464301


def lcg_draws(count):
    x = 0x9E3779B97F4A7C15
    draws = []
    for _ in range(count):
        draws.append(x)
        x = (6364136223846793005 * x + 1442695040888963407) & MASK64
    return draws


_DRAWS = lcg_draws(2 * 64)


def seed104(k):
    return ((_DRAWS[2 * k] >> 24) << 64) | _DRAWS[2 * k + 1]


def seed26(k):
    return _DRAWS[2 * k] >> 38


def reset_cm_seeds():
    return [[seed104(9 * r + b) for b in range(9)] for r in range(CM_ROWS)]


def reset_rs_seeds():
    return [[seed26(36 + 9 * r + b) for b in range(9)] for r in range(RS_ROWS)]


def reset_set_seeds():
    return [seed104(54 + b) for b in range(8)]


def parity(value):
    return bin(value).count("1") & 1


def h3(key, seeds):
    index = 0
    for b, seed in enumerate(seeds):
        index |= parity(key & seed) << b
    return index


def key_words(key):
    return [(key >> 78) & 0x3FFFFFF, (key >> 52) & 0x3FFFFFF,
            (key >> 26) & 0x3FFFFFF, key & 0x3FFFFFF]


# index bits 8:6 from w0, 5:4 from w1, 3:2 from w2, 1:0 from w3
RS_WORD_OF_BIT = [3, 3, 2, 2, 1, 1, 0, 0, 0]


def rs_index(key, seeds):
    words = key_words(key)
    index = 0
    for b, seed in enumerate(seeds):
        index |= parity(words[RS_WORD_OF_BIT[b]] & seed) << b
    return index


def key_fold(key):
    fold = 0
    for i in range(6):
        fold ^= (key >> (16 * i)) & 0xFFFF
    return fold ^ ((key >> 96) & 0xFF)


def make_descriptor(key, length, flags):
    return (key << 24) | ((length & 0xFFFF) << 8) | (flags & 0xFF)


def split_descriptor(data):
    return data >> 24, (data >> 8) & 0xFFFF, data & 0xFF


def key_fields(key):
    return {
        "source": key >> 72,
        "destination": (key >> 40) & 0xFFFFFFFF,
        "source_port": (key >> 24) & 0xFFFF,
        "destination_port": (key >> 8) & 0xFFFF,
        "protocol": key & 0xFF,
    }


class Promotion:
    def __init__(self, port, key, features):
        self.port = port
        self.key = key
        self.features = features

    def data(self):
        value = self.key << 128
        for k, feature in enumerate(self.features):
            value |= (feature & 0xFFFF) << (16 * k)
        return value


class Slice:
    def __init__(self, port):
        self.port = port
        self.threshold = THRESHOLD_RESET
        self.cm_seeds = reset_cm_seeds()
        self.rs_seeds = reset_rs_seeds()
        self.epoch = 0
        self.cm = [dict() for _ in range(CM_ROWS)]
        self.rs = [[dict() for _ in range(RS_ROWS)] for _ in range(2)]
        self.repeat_filter = []
        self.descriptors = 0
        self.promotions = 0
        self.promo_drops = 0
        self.suppressed = 0
        self.candidates = []

    def switch_epoch(self):
        self.epoch ^= 1
        self.cm = [dict() for _ in range(CM_ROWS)]
        self.rs[self.epoch] = [dict() for _ in range(RS_ROWS)]
        self.repeat_filter = []

    def frozen_bucket(self, row, bucket):
        return self.rs[self.epoch ^ 1][row].get(bucket, 0)

    def update(self, data, arrival, fifo_full=False):
        """Count one descriptor; return a Promotion or None."""
        key, length, flags = split_descriptor(data)
        arrival &= 0xFFFF
        self.descriptors += 1

        # count-min rows
        new_words = []
        old_words = []
        for r in range(CM_ROWS):
            index = h3(key, self.cm_seeds[r])
            old = self.cm[r].get(index)
            old_words.append(old)
            old_bytes, old_packets = (old[0], old[1]) if old else (0, 0)
            word = (min(old_bytes + length, BYTES_MAX),
                    min(old_packets + 1, PACKETS_MAX),
                    arrival)
            self.cm[r][index] = word
            new_words.append(word)

        # reversible-sketch rows
        bank = self.rs[self.epoch]
        for r in range(RS_ROWS):
            bucket = rs_index(key, self.rs_seeds[r])
            bank[r][bucket] = min(bank[r].get(bucket, 0) + length, BUCKET_MAX)

        # promotion
        min_bytes = min(word[0] for word in new_words)
        min_packets = min(word[1] for word in new_words)
        if min_bytes < self.threshold:
            return None
        row = [word[0] for word in new_words].index(min_bytes)
        old = old_words[row]
        gap = (arrival - old[2]) & 0xFFFF if old else 0
        fields = key_fields(key)
        features = [
            min(min_bytes // 64, 0xFFFF),
            min(min_packets, 0xFFFF),
            length,
            flags,
            gap,
            fields["protocol"],
            fields["destination_port"],
            fields["source_port"],
        ]
        self.candidates.append((key, features))
        if key in self.repeat_filter:
            self.suppressed += 1
            return None
        if fifo_full:
            self.promo_drops += 1
            return None
        self.promotions += 1
        self.repeat_filter.append(key)
        if len(self.repeat_filter) > FILTER_DEPTH:
            self.repeat_filter.pop(0)
        return Promotion(self.port, key, features)


def node_word(leaf, feature, threshold, left, cls):
    return ((leaf & 1) << 31) | ((feature & 7) << 28) | ((threshold & 0xFFFF) << 12) \
        | ((left & 0xFF) << 4) | (cls & 0xF)


def walk_tree(nodes, features):
    node = 0
    for _ in range(WALK_LIMIT - 1):
        word = nodes.get(node, 0)
        if word >> 31:
            return word & 0xF
        feature = features[(word >> 28) & 7]
        threshold = (word >> 12) & 0xFFFF
        left = (word >> 4) & 0xFF
        node = left if feature < threshold else (left + 1) & 0xFF
    return nodes.get(node, 0) & 0xF


def classify(forest, features):
    votes = [0] * 16
    for nodes in forest:
        votes[walk_tree(nodes, features)] += 1
    best = max(votes)
    return votes.index(best)


def class_record(cls, port, entry, features, key):
    return ((cls & 0xF) << 60) | ((port & 3) << 58) | ((entry & 0x3FF) << 48) \
        | ((features[0] & 0xFFFF) << 32) | ((features[1] & 0xFFFF) << 16) | key_fold(key)


class Entry:
    def __init__(self):
        self.valid = False
        self.pending = False
        self.scored = False
        self.key = 0
        self.features = None
        self.cls = 0


class Table:
    """Table, scoring queue and forest, taken one lookup at a time.

    Scoring is lazy: a queued flow is scored only when a lookup needs its
    way or when the caller drains the queue. Which of PENDING_DROPS and
    REPEAT_DROPS a repeat lands in depends on timing, so only their sum is
    predicted.
    """

    def __init__(self, forest):
        self.forest = forest
        self.set_seeds = reset_set_seeds()
        self.entries = [Entry() for _ in range(SETS * WAYS)]
        self.victim = [0] * SETS
        self.queue = []
        self.records = []
        self.scored_flows = []
        self.lookups = 0
        self.repeat_or_pending_drops = 0

    def set_of(self, key):
        return h3(key, self.set_seeds)

    def score_next(self):
        index, port, features = self.queue.pop(0)
        entry = self.entries[index]
        entry.cls = classify(self.forest, features)
        entry.pending = False
        entry.scored = True
        self.records.append(class_record(entry.cls, port, index, features, entry.key))
        self.scored_flows.append((index, port, features, entry.key))

    def drain(self):
        while self.queue:
            self.score_next()

    def switch_epoch(self):
        self.drain()
        for entry in self.entries:
            entry.scored = False

    def lookup(self, promotion):
        self.lookups += 1
        key = promotion.key
        base = WAYS * self.set_of(key)
        ways = self.entries[base:base + WAYS]

        for way, entry in enumerate(ways):
            if entry.valid and entry.key == key:
                if entry.pending or entry.scored:
                    self.repeat_or_pending_drops += 1
                    return None
                entry.features = promotion.features
                return self.enqueue(base + way, promotion)

        for way, entry in enumerate(ways):
            if not entry.valid:
                return self.fill(base + way, promotion)

        # all four pending: the lookup waits for the oldest flow of the set
        while all(entry.pending for entry in ways):
            self.score_next()
        s = base // WAYS
        for step in range(WAYS):
            way = (self.victim[s] + step) % WAYS
            if not ways[way].pending:
                self.victim[s] = (way + 1) % WAYS
                return self.fill(base + way, promotion)
        raise AssertionError("no victim")

    def fill(self, index, promotion):
        entry = self.entries[index]
        entry.valid = True
        entry.scored = False
        entry.key = promotion.key
        entry.features = promotion.features
        return self.enqueue(index, promotion)

    def enqueue(self, index, promotion):
        self.entries[index].pending = True
        self.queue.append((index, promotion.port, promotion.features))
        return index


def recover_keys(frozen_rows, rs_seeds, candidates, heavy_bytes):
    """Check candidate keys against the heavy buckets of both rows.

    Returns (recovered, misses): recovered maps each key whose buckets are
    heavy in both rows to the smaller of its two counts, and misses lists
    the candidates that one row rules out.
    """
    recovered = {}
    misses = []
    for key in candidates:
        counts = [frozen_rows[r][rs_index(key, rs_seeds[r])] for r in range(RS_ROWS)]
        if min(counts) >= heavy_bytes:
            recovered[key] = min(counts)
        else:
            misses.append(key)
    return recovered, misses
