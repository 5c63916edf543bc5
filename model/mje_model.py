"""Transaction-level reference model of Sargasso-MJE.

Updates are applied in the order the caller gives.  Within one bank that
order depends on timing (queue arbitration), so a testbench uses the cache
state only where the order is known, and checks lookup replies against the
visibility rule with LookupChecker.
"""

from collections import namedtuple

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1

NUM_BANKS = 4
NUM_SETS = 256
NUM_WAYS = 4
TAG_BITS = 22

OP_WRITE = 0
OP_TRIM = 1
OP_RESERVED = 2
OP_PAD = 3

PAGE_BYTES = 4096
PAGE_BEATS = 256
RECORD_BITS = 66
RECORDS_PER_PAGE = 495
SEQUENCE_BITS = 48
RECORD_BASE = SEQUENCE_BITS
ZERO_BASE = RECORD_BASE + RECORD_BITS * RECORDS_PER_PAGE
CRC_BASE = 8 * (PAGE_BYTES - 4)

COUNT_MAX = 0xFFFF
NUM_SEGMENTS = 1024
THRESHOLD_RESET = 0xFFFF

Record = namedtuple("Record", "op ppn lpn")
Entry = namedtuple("Entry", "valid op tag ppn")
Access = namedtuple("Access", "way kind evicted")

PADDING = Record(OP_PAD, 0, 0)
INVALID = Entry(0, 0, 0, 0)


# hash

def rotl(value, amount):
    value &= MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def page_hash(lpn):
    return lpn ^ rotl(lpn, 13) ^ rotl(lpn, 23)


UNHASH_ROTATIONS = (0, 2, 4, 8, 11, 12, 14, 17, 22, 23, 24, 30, 31)


def page_unhash(value):
    result = 0
    for amount in UNHASH_ROTATIONS:
        result ^= rotl(value, amount) if amount else value
    return result


def split_hash(value):
    return value & 3, (value >> 2) & 0xFF, value >> 10


def locate(lpn):
    """(bank, set, tag) of a logical page."""
    return split_hash(page_hash(lpn))


def page_of(bank, set_index, tag):
    return page_unhash((tag << 10) | (set_index << 2) | bank)


# packing

def pack_record(record):
    return (record.op << 64) | (record.ppn << 32) | record.lpn


def unpack_record(value):
    return Record((value >> 64) & 3, (value >> 32) & MASK32, value & MASK32)


def pack_entry(entry):
    return (entry.valid << 56) | (entry.op << 54) | (entry.tag << 32) | entry.ppn


def unpack_entry(value):
    return Entry((value >> 56) & 1, (value >> 54) & 3, (value >> 32) & 0x3FFFFF, value & MASK32)


# pseudo-LRU tree of one set
#
# bit0 picks the way pair (0: ways 0 and 1, 1: ways 2 and 3), bit1 picks
# within ways 0 and 1 (0: way 0), bit2 within ways 2 and 3 (0: way 2).
# An access points every bit on its path away from the accessed way, and the
# victim is the way the bits lead to.  The reset value is 0 (victim way 0).

def plru_victim(bits):
    if bits & 1:
        return 3 if bits & 4 else 2
    return 1 if bits & 2 else 0


def plru_touch(bits, way):
    if way < 2:
        bits |= 1
        bits = (bits | 2) if way == 0 else (bits & ~2)
    else:
        bits &= ~1
        bits = (bits | 4) if way == 2 else (bits & ~4)
    return bits & 7


# bank cache

class Bank:
    def __init__(self):
        self.ways = [[INVALID] * NUM_WAYS for _ in range(NUM_SETS)]
        self.plru = [0] * NUM_SETS

    def find(self, set_index, tag):
        for way, entry in enumerate(self.ways[set_index]):
            if entry.valid and entry.tag == tag:
                return way
        return None

    def update(self, set_index, tag, ppn, op):
        """Apply one update; returns Access(way, kind, evicted entry or None)."""
        if op not in (OP_WRITE, OP_TRIM):
            raise ValueError("a bank only takes write and trim")
        ways = self.ways[set_index]
        evicted = None
        way = self.find(set_index, tag)
        if way is not None:
            kind = "hit"
        else:
            free = [index for index, entry in enumerate(ways) if not entry.valid]
            if free:
                way = free[0]
                kind = "fill"
            else:
                way = plru_victim(self.plru[set_index])
                evicted = ways[way]
                kind = "evict"
        ways[way] = Entry(1, op, tag, ppn)
        self.plru[set_index] = plru_touch(self.plru[set_index], way)
        return Access(way, kind, evicted)

    def lookup(self, set_index, tag):
        way = self.find(set_index, tag)
        if way is None:
            return None
        return self.ways[set_index][way]


# crc-32c, reflected, polynomial 0x1EDC6F41

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# journal page

def build_page(sequence, records):
    """256 beats of 128 bits for a page; missing records become padding."""
    if len(records) > RECORDS_PER_PAGE:
        raise ValueError("too many records for one page")
    records = list(records) + [PADDING] * (RECORDS_PER_PAGE - len(records))
    page = sequence & ((1 << SEQUENCE_BITS) - 1)
    for index, record in enumerate(records):
        page |= pack_record(record) << (RECORD_BASE + RECORD_BITS * index)
    crc = crc32c(page.to_bytes(PAGE_BYTES, "little")[:PAGE_BYTES - 4])
    page |= crc << CRC_BASE
    return [(page >> (128 * beat)) & MASK128 for beat in range(PAGE_BEATS)]


def parse_page(beats):
    """Check a received page; returns (sequence, records without padding)."""
    if len(beats) != PAGE_BEATS:
        raise ValueError("page has %d beats" % len(beats))
    page = 0
    for beat, word in enumerate(beats):
        if word >> 128:
            raise ValueError("beat %d wider than 128 bits" % beat)
        page |= word << (128 * beat)
    data = page.to_bytes(PAGE_BYTES, "little")
    stored = int.from_bytes(data[PAGE_BYTES - 4:], "little")
    computed = crc32c(data[:PAGE_BYTES - 4])
    if stored != computed:
        raise ValueError("crc %08x, expected %08x" % (stored, computed))
    if (page >> ZERO_BASE) & ((1 << (CRC_BASE - ZERO_BASE)) - 1):
        raise ValueError("bits between the last record and the crc are not zero")
    sequence = page & ((1 << SEQUENCE_BITS) - 1)
    records = []
    padding = 0
    for index in range(RECORDS_PER_PAGE):
        value = (page >> (RECORD_BASE + RECORD_BITS * index)) & ((1 << RECORD_BITS) - 1)
        record = unpack_record(value)
        if record.op == OP_PAD:
            if record != PADDING:
                raise ValueError("padding record %d is not zero" % index)
            padding += 1
        elif padding:
            raise ValueError("record %d follows padding" % index)
        elif record.op == OP_RESERVED:
            raise ValueError("record %d has the reserved op" % index)
        else:
            records.append(record)
    return sequence, records


class JournalPacker:
    def __init__(self, sequence=0):
        self.sequence = sequence
        self.records = []
        self.pages = []

    def load_sequence(self, sequence):
        self.sequence = sequence & ((1 << SEQUENCE_BITS) - 1)

    def add(self, record):
        self.records.append(record)
        if len(self.records) == RECORDS_PER_PAGE:
            self._close()

    def flush(self):
        if self.records:
            self._close()

    def _close(self):
        self.pages.append(build_page(self.sequence, self.records))
        self.records = []
        self.sequence = (self.sequence + 1) & ((1 << SEQUENCE_BITS) - 1)


# dirty counts

def segment_of(lpn):
    return lpn >> 22


class DirtyCounts:
    def __init__(self, threshold=THRESHOLD_RESET):
        self.threshold = threshold
        self.counts = [0] * NUM_SEGMENTS
        self.pending = [False] * NUM_SEGMENTS

    def record(self, lpn):
        segment = segment_of(lpn)
        self.counts[segment] = min(self.counts[segment] + 1, COUNT_MAX)
        if self.counts[segment] >= self.threshold:
            self.pending[segment] = True

    def accept_writeback(self, segment):
        """wb_valid && wb_ready; the clear follows increments of the same cycle."""
        if not self.pending[segment]:
            raise ValueError("segment %d has no pending request" % segment)
        self.pending[segment] = False
        self.counts[segment] = 0

    def pending_segments(self):
        return [segment for segment in range(NUM_SEGMENTS) if self.pending[segment]]


# engine

class Engine:
    def __init__(self, sequence=0, threshold=THRESHOLD_RESET):
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.journal = JournalPacker(sequence)
        self.dirty = DirtyCounts(threshold)
        self.counters = dict(updates=0, reserved=0, lookups=0, hits=0, evictions=0)

    def update(self, lpn, ppn, op):
        """Accept one update; returns the journal records it caused."""
        self.counters["updates"] += 1
        if op in (OP_RESERVED, OP_PAD):
            self.counters["reserved"] += 1
            return []
        bank, set_index, tag = locate(lpn)
        access = self.banks[bank].update(set_index, tag, ppn, op)
        if access.evicted is None:
            return []
        victim = access.evicted
        record = Record(victim.op, victim.ppn, page_of(bank, set_index, victim.tag))
        self.counters["evictions"] += 1
        self.journal.add(record)
        self.dirty.record(record.lpn)
        return [record]

    def lookup(self, lpn):
        """(hit, trim, ppn) from the cache state."""
        self.counters["lookups"] += 1
        bank, set_index, tag = locate(lpn)
        entry = self.banks[bank].lookup(set_index, tag)
        if entry is None:
            return (0, 0, 0)
        self.counters["hits"] += 1
        return (1, int(entry.op == OP_TRIM), entry.ppn)


# lookup visibility

class LookupChecker:
    """Checks replies against the visibility rule at the top's ports.

    A lookup presented in cycle c must hit with the newest update accepted in
    a cycle up to c, or miss when there is none or when that mapping has been
    evicted.  Evictions are known only when their records leave in a journal
    page, so a miss stays open until finish().
    """

    def __init__(self):
        self.history = {}
        self.evicted = {}
        self.open_misses = []
        self.errors = []

    def accept(self, cycle, lpn, ppn, op):
        if op in (OP_RESERVED, OP_PAD):
            return
        self.history.setdefault(lpn, []).append((cycle, op, ppn))

    def journal_record(self, record):
        key = (record.lpn, record.op, record.ppn)
        self.evicted[key] = self.evicted.get(key, 0) + 1

    def newest(self, lpn, cycle):
        newest = None
        for accepted, op, ppn in self.history.get(lpn, []):
            if accepted <= cycle:
                newest = (op, ppn)
        return newest

    def reply(self, cycle, lpn, hit, trim, ppn):
        newest = self.newest(lpn, cycle)
        if hit:
            if newest is None:
                self.errors.append("lookup %08x at %d hit with no update" % (lpn, cycle))
            elif (int(newest[0] == OP_TRIM), newest[1]) != (trim, ppn):
                self.errors.append("lookup %08x at %d gave trim %d ppn %08x, newest is op %d ppn %08x"
                                   % (lpn, cycle, trim, ppn, newest[0], newest[1]))
        elif newest is not None:
            self.open_misses.append((cycle, lpn, newest))

    def finish(self):
        for cycle, lpn, newest in self.open_misses:
            if not self.evicted.get((lpn, newest[0], newest[1])):
                self.errors.append("lookup %08x at %d missed, newest op %d ppn %08x never evicted"
                                   % (lpn, cycle, newest[0], newest[1]))
        self.open_misses = []
        return self.errors
