import os
import random

import pytest

import make_cases
import mje_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def case_path(name):
    return os.path.join(CASES, name)


# hash

def test_hash_inverse():
    generator = random.Random(7)
    for _ in range(20000):
        value = generator.getrandbits(32)
        assert m.page_unhash(m.page_hash(value)) == value
        assert m.page_hash(m.page_unhash(value)) == value


def test_hash_vectors_case():
    words = make_cases.read_words(case_path("hash_vectors.hex"))
    assert len(words) == 5 * 32
    for index in range(0, len(words), 5):
        lpn, value, bank, set_index, tag = words[index:index + 5]
        assert m.page_hash(lpn) == value
        assert m.page_unhash(value) == lpn
        assert m.locate(lpn) == (bank, set_index, tag)
        assert m.page_of(bank, set_index, tag) == lpn


# journal page

def test_crc32c_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283


def random_records(generator, count):
    return [m.Record(generator.choice((m.OP_WRITE, m.OP_TRIM)), generator.getrandbits(32),
                     generator.getrandbits(32)) for _ in range(count)]


def test_page_round_trip():
    generator = random.Random(11)
    for count in (1, 2, 200, m.RECORDS_PER_PAGE):
        records = random_records(generator, count)
        sequence = generator.getrandbits(48)
        beats = m.build_page(sequence, records)
        assert len(beats) == 256
        assert all(beat >> 128 == 0 for beat in beats)
        assert m.parse_page(beats) == (sequence, records)


def test_page_layout():
    record = m.Record(m.OP_TRIM, 0x89ABCDEF, 0x01234567)
    beats = m.build_page(0xA5A5_0000_0001, [record])
    page = sum(beat << (128 * index) for index, beat in enumerate(beats))
    assert page & ((1 << 48) - 1) == 0xA5A5_0000_0001
    assert (page >> 48) & ((1 << 66) - 1) == (1 << 64) | (0x89ABCDEF << 32) | 0x01234567
    assert (page >> (48 + 66)) & ((1 << 66) - 1) == 3 << 64
    assert (page >> (48 + 66 * 495)) & ((1 << 18) - 1) == 0
    data = page.to_bytes(4096, "little")
    assert int.from_bytes(data[4092:], "little") == m.crc32c(data[:4092])


def test_page_rejects_corruption():
    generator = random.Random(13)
    beats = m.build_page(5, random_records(generator, 40))
    for bit in (0, 47, 48 + 66 * 3 + 65, 48 + 66 * 495 + 5, 32767):
        damaged = list(beats)
        damaged[bit // 128] ^= 1 << (bit % 128)
        with pytest.raises(ValueError):
            m.parse_page(damaged)


def test_journal_flush_and_sequence():
    packer = m.JournalPacker(sequence=(1 << 48) - 1)
    packer.flush()
    assert packer.pages == []
    generator = random.Random(17)
    records = random_records(generator, m.RECORDS_PER_PAGE + 3)
    for record in records:
        packer.add(record)
    packer.flush()
    assert [m.parse_page(page) for page in packer.pages] == [
        ((1 << 48) - 1, records[:m.RECORDS_PER_PAGE]), (0, records[m.RECORDS_PER_PAGE:])]
    assert packer.sequence == 1


# pseudo-LRU and cache

def test_plru_sequences():
    bits = 0
    trace = []
    for way in (0, 1, 2, 3, 1, 2, 0):
        bits = m.plru_touch(bits, way)
        trace.append((bits, m.plru_victim(bits)))
    assert trace == [(3, 2), (1, 2), (4, 0), (0, 0), (1, 2), (4, 0), (7, 3)]
    for state in range(8):
        for way in range(4):
            assert m.plru_victim(m.plru_touch(state, way)) != way


def test_plru_victim_is_least_recent_pair():
    for state in range(8):
        victim = m.plru_victim(state)
        other = victim ^ 1
        for way in (other, victim ^ 2, victim ^ 3):
            assert m.plru_victim(m.plru_touch(state, way)) in (victim, other ^ 2, other ^ 3)
        for first in range(4):
            for second in range(4):
                if first // 2 != second // 2:
                    after = m.plru_touch(m.plru_touch(state, first), second)
                    assert m.plru_victim(after) // 2 == first // 2
                    assert m.plru_victim(after) != first


def test_fill_hit_and_evict():
    bank = m.Bank()
    kinds = [bank.update(9, tag, 100 + tag, m.OP_WRITE) for tag in range(4)]
    assert [(access.way, access.kind) for access in kinds] == [(0, "fill"), (1, "fill"), (2, "fill"), (3, "fill")]
    access = bank.update(9, 2, 7, m.OP_TRIM)
    assert access == m.Access(2, "hit", None)
    assert bank.lookup(9, 2) == m.Entry(1, m.OP_TRIM, 2, 7)
    access = bank.update(9, 10, 110, m.OP_WRITE)
    assert access == m.Access(0, "evict", m.Entry(1, m.OP_WRITE, 0, 100))
    access = bank.update(9, 11, 111, m.OP_WRITE)
    assert access == m.Access(3, "evict", m.Entry(1, m.OP_WRITE, 3, 103))
    assert bank.lookup(9, 0) is None
    assert bank.lookup(8, 10) is None
    assert bank.plru[9] == m.plru_touch(m.plru_touch(m.plru_touch(m.plru_touch(
        m.plru_touch(m.plru_touch(m.plru_touch(0, 0), 1), 2), 3), 2), 0), 3)


def test_fill_takes_lowest_free_way():
    bank = m.Bank()
    bank.ways[3][0] = m.Entry(1, 0, 40, 1)
    bank.ways[3][2] = m.Entry(1, 0, 42, 1)
    assert bank.update(3, 50, 5, m.OP_WRITE).way == 1
    assert bank.update(3, 51, 5, m.OP_WRITE).way == 3
    assert bank.update(3, 52, 5, m.OP_WRITE).kind == "evict"


def test_engine_evicted_page_and_reserved():
    engine = m.Engine()
    bank, set_index, _ = m.locate(0x1234)
    pages = [m.page_of(bank, set_index, tag) for tag in range(5)]
    for index, lpn in enumerate(pages[:4]):
        assert engine.update(lpn, index, m.OP_WRITE) == []
    assert engine.update(pages[0], 0xFFFF, m.OP_RESERVED) == []
    assert engine.update(pages[0], 0xFFFF, m.OP_PAD) == []
    assert engine.update(pages[4], 4, m.OP_WRITE) == [m.Record(m.OP_WRITE, 0, pages[0])]
    assert engine.lookup(pages[0]) == (0, 0, 0)
    assert engine.lookup(pages[4]) == (1, 0, 4)
    assert engine.counters["updates"] == 7
    assert engine.counters["reserved"] == 2
    assert engine.counters["evictions"] == 1


# dirty counts

def test_dirty_threshold_and_clear():
    counts = m.DirtyCounts(threshold=3)
    lpn = (0x2A5 << 22) | 77
    counts.record(lpn)
    counts.record(lpn + 1)
    assert counts.pending_segments() == []
    counts.record(lpn + 2)
    assert counts.pending_segments() == [0x2A5]
    assert counts.counts[0x2A5] == 3
    counts.accept_writeback(0x2A5)
    assert counts.pending_segments() == []
    assert counts.counts[0x2A5] == 0
    with pytest.raises(ValueError):
        counts.accept_writeback(0x2A5)


def test_dirty_saturation_and_reset_threshold():
    counts = m.DirtyCounts()
    counts.counts[5] = m.COUNT_MAX - 1
    counts.record(5 << 22)
    assert counts.counts[5] == m.COUNT_MAX
    assert counts.pending_segments() == [5]
    counts.record(5 << 22)
    assert counts.counts[5] == m.COUNT_MAX
    zero = m.DirtyCounts(threshold=0)
    zero.record(0)
    assert zero.pending_segments() == [0]


# lookup visibility

def test_lookup_checker():
    checker = m.LookupChecker()
    checker.accept(10, 0x40, 0x100, m.OP_WRITE)
    checker.accept(12, 0x40, 0x200, m.OP_TRIM)
    checker.reply(9, 0x40, 0, 0, 0)
    checker.reply(11, 0x40, 1, 0, 0x100)
    checker.reply(12, 0x40, 1, 1, 0x200)
    assert checker.finish() == []
    checker.reply(12, 0x40, 1, 0, 0x100)
    checker.reply(12, 0x40, 0, 0, 0)
    checker.reply(8, 0x40, 1, 0, 0x100)
    assert len(checker.finish()) == 3
    late = m.LookupChecker()
    late.accept(1, 0x40, 0x100, m.OP_WRITE)
    late.reply(2, 0x40, 0, 0, 0)
    late.journal_record(m.Record(m.OP_WRITE, 0x100, 0x40))
    assert late.finish() == []


# committed cases

def test_cases_match_model():
    for name, text in make_cases.all_cases().items():
        with open(case_path(name)) as handle:
            assert handle.read() == text, name


def test_sequence_cases_agree():
    updates = [m.unpack_record(word) for word in make_cases.read_words(case_path("set_sequence_updates.hex"))]
    evictions = [m.unpack_record(word) for word in make_cases.read_words(case_path("set_sequence_evictions.hex"))]
    beats = make_cases.read_words(case_path("set_sequence_page.hex"))
    sequence, records = m.parse_page(beats)
    assert sequence == make_cases.SEQUENCE_START
    assert records == evictions
    engine = m.Engine()
    replayed = []
    for update in updates:
        assert m.locate(update.lpn)[:2] == (make_cases.SEQUENCE_BANK, make_cases.SEQUENCE_SET)
        replayed += engine.update(update.lpn, update.ppn, update.op)
    assert replayed == evictions
    ways = make_cases.read_words(case_path("set_sequence_ways.hex"))
    bank = engine.banks[make_cases.SEQUENCE_BANK]
    assert [m.unpack_entry(word) for word in ways[:4]] == bank.ways[make_cases.SEQUENCE_SET]
    assert ways[4] == bank.plru[make_cases.SEQUENCE_SET]
    lookups = make_cases.read_words(case_path("set_sequence_lookups.hex"))
    for index in range(0, len(lookups), 4):
        assert engine.lookup(lookups[index]) == tuple(lookups[index + 1:index + 4])
    dirty = make_cases.read_words(case_path("set_sequence_dirty.hex"))
    expected = m.DirtyCounts(threshold=make_cases.SEQUENCE_THRESHOLD)
    for record in evictions:
        expected.record(record.lpn)
    listed = {dirty[index]: (dirty[index + 1], dirty[index + 2]) for index in range(0, len(dirty), 3)}
    assert listed == {segment: (expected.counts[segment], int(expected.pending[segment]))
                      for segment in range(m.NUM_SEGMENTS) if expected.counts[segment]}
