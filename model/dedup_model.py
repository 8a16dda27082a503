#!/usr/bin/env python3
import sys
from collections import namedtuple

MASK16 = (1 << 16) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

BLOCK_BYTES = 512
BEAT_BYTES = 32
BEATS_PER_BLOCK = BLOCK_BYTES // BEAT_BYTES

WAYS = 4
BUCKETS = 256
ROB_ENTRIES = 4
EXTENT_MAX = 255


# CRC-64/ECMA-182

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_CHECK = 0x6C40DF5F0B497347


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 56
        for _ in range(8):
            if value & (1 << 63):
                value = ((value << 1) ^ CRC_POLY) & MASK64
            else:
                value = (value << 1) & MASK64
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc64(data, state=0):
    for byte in data:
        state = ((state << 8) & MASK64) ^ CRC_TABLE[(state >> 56) ^ byte]
    return state


def beat_bytes(beat):
    # Byte k of a beat is tdata[8k+7:8k], and byte 0 goes into the CRC first.
    return beat.to_bytes(BEAT_BYTES, "little")


def block_bytes(beats):
    if len(beats) != BEATS_PER_BLOCK:
        raise ValueError("a block has %d beats" % BEATS_PER_BLOCK)
    return b"".join(beat_bytes(beat) for beat in beats)


def beats_of(data):
    if len(data) != BLOCK_BYTES:
        raise ValueError("a block has %d bytes" % BLOCK_BYTES)
    return [int.from_bytes(data[i:i + BEAT_BYTES], "little")
            for i in range(0, BLOCK_BYTES, BEAT_BYTES)]


def fingerprint(beats):
    return crc64(block_bytes(beats))


# Beat fold as the tile pipelines it

def data_term(beat):
    return crc64(beat_bytes(beat))


def advance(state):
    return crc64(bytes(BEAT_BYTES), state)


def fingerprint_by_beats(beats):
    state = 0
    for beat in beats:
        state = advance(state) ^ data_term(beat)
    return state


# FINGERPRINT FIELDS

def fp_slice(fp):
    return (fp >> 62) & 0x3


def fp_tag(fp):
    return (fp >> 8) & ((1 << 54) - 1)


def fp_bucket(fp):
    return fp & 0xFF


# SLICE TABLE

Entry = namedtuple("Entry", "valid tag pba age")
EMPTY = Entry(0, 0, 0, 0)

Insert = namedtuple("Insert", "bucket way evicted entry")


def encode_entry(entry):
    return ((entry.valid & 1) << 127) | (entry.tag << 73) | (entry.pba << 25) | (entry.age << 9)


def decode_entry(word):
    return Entry((word >> 127) & 1, (word >> 73) & ((1 << 54) - 1),
                 (word >> 25) & MASK48, (word >> 9) & MASK16)


def choose_way(ways, tag, insert_count):
    for way, entry in enumerate(ways):
        if entry.valid and entry.tag == tag:
            return way
    for way, entry in enumerate(ways):
        if not entry.valid:
            return way
    oldest = 0
    oldest_span = -1
    for way, entry in enumerate(ways):
        span = (insert_count - entry.age) & MASK16
        if span > oldest_span:
            oldest = way
            oldest_span = span
    return oldest


class Slice:
    # Calls are taken in the order the slice decides them, so a probe sees every
    # insert made before it.

    def __init__(self, insert_count=0):
        self.table = [[EMPTY] * WAYS for _ in range(BUCKETS)]
        self.insert_count = insert_count & MASK16
        self.inserts = 0
        self.evictions = 0

    def probe(self, fp):
        tag = fp_tag(fp)
        for entry in self.table[fp_bucket(fp)]:
            if entry.valid and entry.tag == tag:
                return True, entry.pba
        return False, 0

    def insert(self, fp, pba):
        bucket = fp_bucket(fp)
        tag = fp_tag(fp)
        ways = self.table[bucket]
        way = choose_way(ways, tag, self.insert_count)
        old = ways[way]
        evicted = bool(old.valid and old.tag != tag)
        entry = Entry(1, tag, pba & MASK48, self.insert_count)
        ways[way] = entry
        self.insert_count = (self.insert_count + 1) & MASK16
        self.inserts += 1
        self.evictions += evicted
        return Insert(bucket, way, evicted, entry)


class Index:
    def __init__(self):
        self.slices = [Slice() for _ in range(4)]

    def probe(self, fp):
        return self.slices[fp_slice(fp)].probe(fp)

    def insert(self, fp, pba):
        return self.slices[fp_slice(fp)].insert(fp, pba)


# REORDER BUFFER

RobEntry = namedtuple("RobEntry", "seq lba fp hit pba")


class ReorderBuffer:
    def __init__(self):
        self.entries = [None] * ROB_ENTRIES
        self.results = [None] * ROB_ENTRIES
        self.head = 0

    def allocate(self, seq, lba, fp):
        if self.entries[seq] is not None:
            raise RuntimeError("ROB entry %d allocated twice" % seq)
        self.entries[seq] = (lba, fp)

    def result(self, seq, hit, pba):
        if self.entries[seq] is None or self.results[seq] is not None:
            raise RuntimeError("unexpected result for ROB entry %d" % seq)
        self.results[seq] = (hit, pba)

    def occupancy(self):
        return sum(entry is not None for entry in self.entries)

    def retire(self):
        retired = []
        while self.results[self.head] is not None:
            lba, fp = self.entries[self.head]
            hit, pba = self.results[self.head]
            retired.append(RobEntry(self.head, lba, fp, hit, pba))
            self.entries[self.head] = None
            self.results[self.head] = None
            self.head = (self.head + 1) % ROB_ENTRIES
        return retired


# RECORDS

EXTENT = 0b01
NEW_BLOCK = 0b10

Record = namedtuple("Record", "kind lba pba count fp")


def extent_record(lba, pba, count):
    if not 1 <= count <= EXTENT_MAX:
        raise ValueError("extent count %d" % count)
    return (EXTENT << 126) | (count << 96) | ((pba & MASK48) << 48) | (lba & MASK48)


def new_block_record(lba, fp):
    return (NEW_BLOCK << 126) | ((fp & MASK64) << 48) | (lba & MASK48)


def decode_record(word):
    kind = word >> 126
    lba = word & MASK48
    if kind == EXTENT:
        if (word >> 104) & ((1 << 22) - 1):
            raise ValueError("extent record with nonzero bits [125:104]")
        return Record("extent", lba, (word >> 48) & MASK48, (word >> 96) & 0xFF, None)
    if kind == NEW_BLOCK:
        if (word >> 112) & ((1 << 14) - 1):
            raise ValueError("new-block record with nonzero bits [125:112]")
        return Record("new_block", lba, None, None, (word >> 48) & MASK64)
    raise ValueError("record type %d" % kind)


# COALESCER

class Coalescer:
    def __init__(self, idle_limit=0x100):
        self.idle_limit = idle_limit
        self.extent = None
        self.idle = 0

    def close(self):
        if self.extent is None:
            return []
        lba, pba, count = self.extent
        self.extent = None
        return [extent_record(lba, pba, count)]

    def take(self, lba, hit, pba, fp):
        if not hit:
            return self.close() + [new_block_record(lba, fp)]
        if self.extent is not None:
            open_lba, open_pba, count = self.extent
            follows = (lba == (open_lba + count) & MASK48
                       and pba == (open_pba + count) & MASK48)
            if follows and count < EXTENT_MAX:
                self.extent = (open_lba, open_pba, count + 1)
                return []
        records = self.close()
        self.extent = (lba & MASK48, pba & MASK48, 1)
        return records

    def cycle(self, block=None, flush=False):
        # The idle count restarts on every retired block. The extent closes in the
        # cycle in which the count reaches the limit.
        records = []
        if block is not None:
            records += self.take(block.lba, block.hit, block.pba, block.fp)
            self.idle = 0
        else:
            self.idle += 1
            if self.idle_limit and self.idle == self.idle_limit:
                records += self.close()
        if flush:
            records += self.close()
        return records


# ENGINE IN BLOCK ORDER

class Engine:
    # Transaction-level view: each block is probed and retired before the next call,
    # which is what the hardware gives when inserts lead their probes by a margin.

    def __init__(self, lanes=4, idle_limit=0x100):
        self.index = Index()
        self.coalescers = [Coalescer(idle_limit) for _ in range(lanes)]

    def block(self, lane, lba, fp):
        hit, pba = self.index.probe(fp)
        return self.coalescers[lane].take(lba, hit, pba, fp)

    def insert(self, fp, pba):
        return self.index.insert(fp, pba)

    def flush(self):
        return [(lane, record) for lane, coalescer in enumerate(self.coalescers)
                for record in coalescer.close()]


# SELF TEST

def pseudo_random_block(generator):
    return beats_of(bytes(generator.getrandbits(8) for _ in range(BLOCK_BYTES)))


def _selftest():
    import random
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    # CRC
    check("crc check value", crc64(b"123456789"), CRC_CHECK)
    generator = random.Random(1)
    for _ in range(8):
        beats = pseudo_random_block(generator)
        check("beat split", fingerprint_by_beats(beats), fingerprint(beats))
    check("zero block", fingerprint([0] * BEATS_PER_BLOCK), 0)
    data = bytes(range(32))
    check("beat byte order", beat_bytes(int.from_bytes(data, "little")), data)

    # Table entry
    entry = Entry(1, (1 << 54) - 1, 0x123456789ABC, 0xBEEF)
    check("entry round trip", decode_entry(encode_entry(entry)), entry)
    check("entry low bits", encode_entry(entry) & 0x1FF, 0)

    # Insert rule and eviction
    table = Slice()
    base = 0x5A
    fps = [(tag << 8) | base for tag in range(1, 7)]
    for number, fp in enumerate(fps[:4]):
        check("fill way %d" % number, table.insert(fp, 100 + number).way, number)
    result = table.insert(fps[1], 200)
    check("rewrite same tag", (result.way, result.evicted), (1, False))
    result = table.insert(fps[4], 300)
    check("evict oldest", (result.way, result.evicted), (0, True))
    check("new tag hits", table.probe(fps[4]), (True, 300))
    check("old tag misses", table.probe(fps[0]), (False, 0))
    check("rewritten pba", table.probe(fps[1]), (True, 200))

    # Age across the wrap of the insert count
    table = Slice(insert_count=0xFFFE)
    for fp in fps[:4]:
        table.insert(fp, 0)
    check("ages across wrap", [e.age for e in table.table[base]], [0xFFFE, 0xFFFF, 0, 1])
    result = table.insert(fps[4], 0)
    check("oldest across wrap", result.way, 0)

    # Equal spans go to the lowest way
    ways = [Entry(1, 9, 0, 3), Entry(1, 8, 0, 3), Entry(1, 7, 0, 5), Entry(1, 6, 0, 3)]
    check("tie to lowest way", choose_way(ways, 1, 10), 0)
    ways[2] = EMPTY
    check("lowest invalid way", choose_way(ways, 1, 10), 2)

    # 300 contiguous hits
    coalescer = Coalescer()
    records = []
    for number in range(300):
        records += coalescer.take(1000 + number, True, 5000 + number, 0)
    records += coalescer.close()
    check("300 hits", [decode_record(r)[:4] for r in records],
          [("extent", 1000, 5000, 255), ("extent", 1255, 5255, 45)])

    # PBA gap, then a miss
    coalescer = Coalescer()
    records = []
    records += coalescer.take(10, True, 20, 0)
    records += coalescer.take(11, True, 21, 0)
    records += coalescer.take(12, True, 40, 0)
    records += coalescer.take(13, False, 0, 0xFEDCBA9876543210)
    check("gap then miss", [decode_record(r) for r in records],
          [Record("extent", 10, 20, 2, None), Record("extent", 12, 40, 1, None),
           Record("new_block", 13, None, None, 0xFEDCBA9876543210)])

    # Flush in the cycle of a block
    coalescer = Coalescer()
    coalescer.cycle(RobEntry(0, 50, 0, True, 70))
    records = coalescer.cycle(RobEntry(1, 51, 0, True, 71), flush=True)
    check("flush after block", [decode_record(r)[:4] for r in records],
          [("extent", 50, 70, 2)])

    # Idle close
    coalescer = Coalescer(idle_limit=4)
    coalescer.cycle(RobEntry(0, 7, 0, True, 9))
    closed = [bool(coalescer.cycle()) for _ in range(5)]
    check("idle close", closed, [False, False, False, True, False])

    # Blocks at the idle limit and one edge past it
    coalescer = Coalescer(idle_limit=4)
    records = coalescer.cycle(RobEntry(0, 7, 0, True, 9))
    for _ in range(3):
        records += coalescer.cycle()
    records += coalescer.cycle(RobEntry(1, 8, 0, True, 10))
    for _ in range(4):
        records += coalescer.cycle()
    records += coalescer.cycle(RobEntry(2, 9, 0, True, 11))
    records += coalescer.close()
    check("block at and past the idle limit", [decode_record(r)[:4] for r in records],
          [("extent", 7, 9, 2), ("extent", 9, 11, 1)])

    # Flush in the cycle of a block after an idle close
    coalescer = Coalescer(idle_limit=4)
    records = coalescer.cycle(RobEntry(0, 7, 0, True, 9))
    for _ in range(4):
        records += coalescer.cycle()
    records += coalescer.cycle(RobEntry(1, 8, 0, True, 10), flush=True)
    records += coalescer.cycle(RobEntry(2, 9, 0, True, 11))
    check("flush after a block past the idle limit", [decode_record(r)[:4] for r in records],
          [("extent", 7, 9, 1), ("extent", 8, 10, 1)])

    # LBA wrap inside an extent
    coalescer = Coalescer()
    coalescer.take(MASK48, True, 3, 0)
    coalescer.take(0, True, 4, 0)
    check("lba wrap", decode_record(coalescer.close()[0])[:4], ("extent", MASK48, 3, 2))

    # Record layout
    check("extent layout", extent_record(0x1, 0x2, 3),
          (1 << 126) | (3 << 96) | (2 << 48) | 1)
    check("new block layout", new_block_record(0x1, MASK64),
          (2 << 126) | (MASK64 << 48) | 1)

    # Reorder buffer
    rob = ReorderBuffer()
    for seq in range(3):
        rob.allocate(seq, seq, 0)
    rob.result(1, True, 5)
    check("rob holds out of order", rob.retire(), [])
    rob.result(0, False, 0)
    check("rob in order", [e.seq for e in rob.retire()], [0, 1])

    for line in failures:
        print("FAIL " + line)
    print("selftest %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["selftest"]:
        sys.exit(_selftest())
    print("usage: dedup_model.py selftest", file=sys.stderr)
    sys.exit(2)
