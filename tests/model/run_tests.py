#!/usr/bin/env python3
# Reference model tests

import contextlib
import filecmp
import functools
import os
import random
import shutil
import sys
import tempfile

# keep compiled files out of the source tree
sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases
import channel as layout
import core
import crc
import gf
import rll
import rs
import read_path
import scarba_model
from read_path import (COAST_PHASE, FOUND_DELAY, KIND_DATA, KIND_END, KIND_ERASED, KIND_START, START_DELAY, ReadConfig,
                       ReadPath)


@contextlib.contextmanager
def patched(module, name, value):
    saved = getattr(module, name)
    setattr(module, name, value)
    try:
        yield
    finally:
        setattr(module, name, saved)


def patched_call(module, name, value, function):
    def call(*arguments, **settings):
        with patched(module, name, value):
            return function(*arguments, **settings)
    return call


# CRC

def check_crc(checksum):
    assert checksum(b"123456789") == 0x29B1, "CRC-16/CCITT-FALSE check value"
    assert checksum(layout.id_bytes(0x2A5C, 1, 7)) == 0, "a good ID copy leaves no remainder"


# RLL(1,7)

def check_rll_round_trip(codec):
    encode, decode = codec
    generator = random.Random(17)
    for size in (6, 20):
        for _ in range(2000):
            data = [generator.randrange(256) for _ in range(size)]
            bits = encode(data)
            assert len(bits) == 12 * size, "field length"
            assert decode(bits) == data, f"round trip of {data}"


def check_rll_constraint(encode):
    generator = random.Random(71)
    for _ in range(2000):
        block = encode([generator.randrange(256) for _ in range(20)])
        assert rll.constraint_violation(block) is None, "d = 1, k = 7 inside a block"
        joined = block + layout.RESYNC + encode([generator.randrange(256) for _ in range(20)])
        assert rll.constraint_violation(joined, longest=9) is None, "d = 1 across a resync"
    for data in ([0x00] * 20, [0xFF] * 20, [0x55] * 20, [0xAA] * 20, [0x88] * 20, [0x11] * 20):
        assert rll.constraint_violation(encode(data)) is None, f"d = 1, k = 7 for {data[0]:02x}"


def check_rll_sliding(decode):
    assert decode([1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 1, 1]) == [0x00], "words outside the table give 00"
    assert decode([0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0]) == [0x3F], "a leading 000 gives 00"
    assert decode([1, 0, 1, 1, 0, 1, 0, 0, 1, 0, 1, 0]) == [0x0B], "the last word reads the basic table"
    assert decode([1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0]) == [0x19], "substitutions 00 01 and 10 01"
    assert decode([0, 0, 1, 0, 0, 0, 1, 0, 1, 0, 0, 0]) == [0x80], "substitutions 10 00 and 00 00"


# GF(2^8) and RS(120,104)

def check_field(tables):
    exponent, logarithm = tables
    assert len(set(exponent[:gf.ORDER])) == gf.ORDER, "alpha = 2 is primitive"
    assert exponent[8] == 0x1D, "alpha^8 = x^4 + x^3 + x^2 + 1"
    for value in range(1, 256):
        assert exponent[logarithm[value]] == value, "log and exp agree"


def check_rs_encoder(encode):
    generator = random.Random(5)
    for power in range(rs.PARITY_LENGTH):
        assert gf.evaluate(rs.GENERATOR, gf.alpha(power)) == 0, "g(alpha^i) = 0"
    for _ in range(200):
        data = [generator.randrange(256) for _ in range(rs.DATA_LENGTH)]
        codeword = encode(data)
        assert codeword[:rs.DATA_LENGTH] == data, "data in blocks 0 to 103"
        assert rs.syndromes(codeword) == [0] * rs.PARITY_LENGTH, "zero syndromes"

    # block k carries the coefficient of x^(119 - k)
    word = [0] * rs.LENGTH
    word[7] = 0x5A
    syndrome = rs.syndromes(word)
    assert syndrome[0] == 0x5A and syndrome[1] == gf.mul(0x5A, gf.alpha(112)), "position of block 7"


def damage(generator, codeword, errors, erasures):
    positions = generator.sample(range(rs.LENGTH), errors + erasures)
    received = list(codeword)
    for block in positions[:erasures]:
        received[block] = 0
    for block in positions[erasures:]:
        received[block] ^= generator.randrange(1, 256)
    return received, sorted(positions[:erasures])


def check_rs_within_limit(decode):
    generator = random.Random(29)
    patterns = [(8, 0), (0, 16), (7, 1), (4, 7), (1, 14), (0, 15), (3, 9), (5, 5), (0, 0), (6, 3)]
    for errors, erasures in patterns:
        for _ in range(150):
            codeword = rs.encode([generator.randrange(256) for _ in range(rs.DATA_LENGTH)])
            received, erased = damage(generator, codeword, errors, erasures)
            result = decode(received, erased)
            assert result.correctable, f"e = {errors}, f = {erasures} must be corrected"
            assert result.codeword == codeword, f"e = {errors}, f = {erasures} corrected wrongly"
            assert result.locator_degree == errors + erasures, "deg Lambda = e + f"


def check_rs_beyond_limit(decode):
    generator = random.Random(31)
    codeword = rs.encode([generator.randrange(256) for _ in range(rs.DATA_LENGTH)])
    received, erased = damage(generator, codeword, 0, 17)
    assert not decode(received, erased).correctable, "f = 17 is uncorrectable"

    # f = 15 plus one error must never be corrected
    for trial in range(2000):
        codeword = rs.encode([generator.randrange(256) for _ in range(rs.DATA_LENGTH)])
        received, erased = damage(generator, codeword, 1, 15)
        assert not decode(received, erased).correctable, f"f = 15 plus one error, trial {trial}"

    # beyond the limit the output is flagged, or else a codeword within reach
    for errors, erasures in ((9, 0), (1, 16), (2, 13), (8, 1)):
        for _ in range(100):
            codeword = rs.encode([generator.randrange(256) for _ in range(rs.DATA_LENGTH)])
            received, erased = damage(generator, codeword, errors, erasures)
            result = decode(received, erased)
            if result.correctable:
                assert rs.syndromes(result.codeword) == [0] * rs.PARITY_LENGTH, "a correction gives a codeword"
                changed = sum(1 for a, b in zip(result.codeword, received) if a != b)
                assert changed <= result.locator_degree, "no more changes than deg Lambda"


def check_root_count_statistic(decode_roots_only):
    generator = random.Random(37)
    trials = 2000
    accepted = 0
    for _ in range(trials):
        codeword = rs.encode([generator.randrange(256) for _ in range(rs.DATA_LENGTH)])
        received, erased = damage(generator, codeword, 1, 15)
        result = decode_roots_only(received, erased)
        accepted += result.correctable and result.codeword != codeword
    rate = accepted / trials
    print(f"    root count alone miscorrects f = 15 plus one error in {100 * rate:.1f}% "
          f"(about 105 / 255 = 41.2% expected)", flush=True)
    assert 0.37 < rate < 0.46, "miscorrection rate of the root count check alone"


# Channel and read path

def one_sector_stream(phase, plan=None, reverse_bits=False):
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + phase)
    image = writer.add(plan or layout.SectorPlan(seed=100 + phase, number=phase))
    stream = writer.finish()
    if reverse_bits:
        size = layout.CYCLE_BITS
        stream.bits = [bit for cycle in range(stream.cycles) for bit in stream.bits[size * cycle:size * cycle + size][::-1]]
    return stream, image


def check_sector_round_trip(make_stream):
    for phase in range(layout.CYCLE_BITS):
        stream, image = make_stream(phase)
        prediction = scarba_model.predict(stream)
        assert len(prediction.sectors) == 1, f"one sector at phase {phase}"
        record, result = prediction.sectors[0], prediction.results[0]
        assert record.start == image.start and record.phase == phase, "mark position and phase"

        # rd_fifo words
        fifo = prediction.fifo
        assert len(fifo) == 602, "start, 600 words, end"
        assert fifo[0] == (KIND_START, 0x01230000 | phase), "start word carries the ID"
        assert fifo[-1] == (KIND_END, 0b0111), "end word: id_valid and three good copies"
        for word in range(600):
            expected = sum(image.received[4 * word + lane] << (8 * lane) for lane in range(4))
            assert fifo[1 + word] == (KIND_DATA, expected), f"data word {word}"

        # bus burst
        bus = prediction.bus
        assert len(bus) == core.BURST_WORDS and bus[0] == 0x2300 | phase, "header"
        for word in range(core.BURST_DATA_WORDS):
            assert bus[1 + word] == (image.data[2 * word] << 8) | image.data[2 * word + 1], f"bus word {word + 1}"
        assert bus[-1] == 0xE000, "trailer of a clean sector: id_valid and three good copies"


def sector_summary(prediction, index):
    record, result = prediction.sectors[index], prediction.results[index]
    return dict(erased=[block for block, erased in enumerate(result.erasure_map) if erased],
                offsets={block: offset for block, offset in enumerate(record.resync_offsets) if offset != 0},
                copies=record.copies_good, cut=record.cut_short, missing=record.sync_missing,
                words=len(record.words), uncorrectable=len(result.uncorrectable))


IMPAIRMENTS = [
    ("rd_defect in block 7", dict(defect_blocks=[7]), dict(erased=[7], offsets={})),
    ("rd_lock low in block 64", dict(unlocked_blocks=[64]), dict(erased=[64], offsets={})),
    ("damaged resync before block 33", dict(broken_resyncs=[33]), dict(erased=[33], offsets={33: None})),
    ("slips of +3 and -2", dict(slips=[(12, 40, 3), (90, 7, -2)]), dict(erased=[], offsets={13: 3, 91: -2})),
    ("slip of 4 in block 116", dict(slips=[(116, 30, 4)]),
     dict(erased=[117, 118, 119], offsets={117: None, 118: None, 119: None})),
    ("cut at block 40", dict(cut_at=40), dict(erased=list(range(40, 120)), cut=True, words=282)),
    ("cut at block 104", dict(cut_at=104), dict(erased=list(range(104, 120)), cut=False, words=602)),
    ("missing data sync", dict(sync_damaged=True), dict(erased=list(range(120)), missing=True, words=2)),
    ("bad CRC in copy 2", dict(crc_damaged=[1]), dict(copies=[True, False, True])),
    ("missing AM 1 and 2", dict(address_mark_damaged=[0, 1]), dict(copies=[False, False, True])),
]


def check_impairments(strip):
    for name, settings, expected in IMPAIRMENTS:
        plan = layout.SectorPlan(seed=300, number=9, **({} if strip else settings))
        stream, _ = one_sector_stream(2, plan)
        summary = sector_summary(scarba_model.predict(stream), 0)
        found = {key: summary[key] for key in expected}
        assert found == expected, f"{name}: expected {expected}, model gives {found}"


def coasting_stream(drifts, damaged):
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 1)
    for index, drift in enumerate(drifts):
        writer.add(layout.SectorPlan(seed=400 + index, number=index, drift=drift, mark_damaged=index in damaged))
    return writer.finish()


def check_flywheel(config):
    # a mark 4 cycles late is found, one 5 cycles late is coasted
    stream = coasting_stream([24, 0], set())
    sectors = scarba_model.predict(stream, config).sectors
    assert [sector.coasted for sector in sectors] == [False, False], "mark 4 cycles late is in the window"
    stream = coasting_stream([30, 0], set())
    sectors = scarba_model.predict(stream, config).sectors
    assert [sector.coasted for sector in sectors] == [False, True], "mark 5 cycles late is coasted"

    # two misses coast, the third returns to search and the next mark is found there
    stream = coasting_stream([5, 0, 0, 0, 0, 0], {1, 2, 3})
    prediction = scarba_model.predict(stream, config)
    coasted = [sector.coasted for sector in prediction.sectors]
    assert coasted == [False, True, True, False, False], f"coast limit: {coasted}"
    assert [sector.id_fields[3] for sector in prediction.sectors] == [0, 1, 2, 4, 5], "sector numbers"
    assert prediction.results[1].trailer == 0xE400 and prediction.results[1].uncorrectable == [], "coasted sector read"
    assert prediction.registers["MARKS_MISSED"] == 2 and prediction.registers["SECTORS_READ"] == 5


def false_mark_stream(gap_bits):
    # a mark pattern in the gap, followed after gap_bits of VFO by three real sectors
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 1)
    writer.bits += list(layout.SECTOR_MARK) + layout.vfo_tail(gap_bits)
    images = [writer.add(layout.SectorPlan(seed=500 + index, number=index)) for index in range(3)]
    return writer.finish(), images


def predict_whole(stream):
    # a stream that ends inside a sector cannot be what the check expects
    try:
        return scarba_model.predict(stream)
    except ValueError as error:
        raise AssertionError(f"the model cannot read the stream: {error}") from error


def check_false_mark(path_class):
    with patched(scarba_model, "ReadPath", path_class):
        # the real mark comes while the false sector waits for an AM, which drops it
        stream, images = false_mark_stream(30)
        prediction = predict_whole(stream)
        sectors = prediction.sectors
        assert [sector.start for sector in sectors] == [image.start for image in images], \
            f"real sectors taken at their marks: {[sector.start for sector in sectors]}"
        assert not any(sector.coasted for sector in sectors), "the sector after the real one is found in its window"
        assert prediction.registers["SECTORS_READ"] == 4, "the dropped start is counted"
        assert [result.trailer for result in prediction.results] == [0xE000] * 3, "three clean bursts"

        # the real mark comes after the false sector's data sync window, which streams it
        stream, images = false_mark_stream(600)
        prediction = predict_whole(stream)
        sectors = prediction.sectors
        assert len(sectors) == 4 and sectors[0].sync_missing and sectors[0].words == [(KIND_START, 0), (KIND_END, 0b010000)], \
            "the false sector ends with data_sync_missing"
        assert [sector.start for sector in sectors[1:]] == [image.start for image in images], "real sectors taken"
        assert not any(sector.coasted for sector in sectors), "no sector coasted"
        assert prediction.results[0].trailer == 0x1A9F, "false sector streams erased, no ID, no good copy"

        # the real mark falls in the false sector's data sync window, so the next mark is taken in SEARCH
        stream, images = false_mark_stream(504)
        sectors = predict_whole(stream).sectors
        assert [sector.start for sector in sectors[1:]] == [image.start for image in images[1:]], \
            "the sector after the hidden mark is found"
        assert len(sectors) == 3 and sectors[0].sync_missing and not any(sector.coasted for sector in sectors), \
            "false sector, then the two later sectors"


def damaged_address_mark_prediction(path_class, damaged):
    # the first sector loses the AMs listed, and the next mark comes 5 cycles after the prediction
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 3)
    images = [writer.add(layout.SectorPlan(seed=600, number=0, address_mark_damaged=damaged, drift=30)),
              writer.add(layout.SectorPlan(seed=601, number=1)),
              writer.add(layout.SectorPlan(seed=602, number=2))]
    with patched(scarba_model, "ReadPath", path_class):
        prediction = predict_whole(writer.finish())
    return prediction, images


def check_later_address_mark(path_class):
    # AM 2 or AM 3 found after SEARCH moves the flywheel to TRACK, so the late marks are coasted
    for damaged, copies, trailer in (([0], [False, True, True], 0xC000), ([0, 1], [False, False, True], 0xA000)):
        prediction, images = damaged_address_mark_prediction(path_class, damaged)
        sectors = prediction.sectors
        assert [sector.coasted for sector in sectors] == [False, True, True], \
            f"AMs {damaged} lost, coasted: {[sector.coasted for sector in sectors]}"
        assert sectors[0].start == images[0].start and sectors[0].copies_good == copies, \
            f"AMs {damaged} lost: damaged sector at its mark"
        assert len(sectors[0].words) == 602 and prediction.results[0].trailer == trailer, \
            f"AMs {damaged} lost: damaged sector read whole"
        assert [result.trailer for result in prediction.results[1:]] == [0xE400, 0xE400], \
            f"AMs {damaged} lost: coasted sectors read through the wide windows"
        assert prediction.registers["MARKS_MISSED"] == 2


def check_no_address_mark(path_class):
    # all three AMs lost returns the flywheel to SEARCH, so the late mark is found there
    prediction, images = damaged_address_mark_prediction(path_class, [0, 1, 2])
    sectors = prediction.sectors
    assert [sector.coasted for sector in sectors] == [False, False, False], \
        f"coasted: {[sector.coasted for sector in sectors]}"
    assert [sector.start for sector in sectors] == [image.start for image in images], "every sector at its mark"
    assert sectors[0].copies_good == [False, False, False] and len(sectors[0].words) == 602, \
        "sector without AMs read whole from its data sync"
    assert [result.trailer for result in prediction.results] == [0x0000, 0xE000, 0xE000], "trailers"
    assert prediction.registers["MARKS_MISSED"] == 0 and prediction.registers["SECTORS_READ"] == 3


class TwoStateReadPath(ReadPath):
    # the flywheel before CONFIRM: a mark found in SEARCH moves it to TRACK at once
    def tracks(self, record, cycle):
        return True


class FirstAddressMarkReadPath(ReadPath):
    # CONFIRM judged on the first AM alone
    def tracks(self, record, cycle):
        return bool(record.address_marks) and record.address_marks[0] is not None and \
            cycle + FOUND_DELAY > record.address_mark_events[0]


# Correlator sharing and coasted sectors

def predict_with(path_class, stream, config=None):
    with patched(scarba_model, "ReadPath", path_class):
        return predict_whole(stream) if config is None else scarba_model.predict(stream, config)


def resync_mark_stream(offset):
    # a sector without AMs, cut so that the next mark ends offset bits into the resync before block 20
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 2)
    first = writer.add(layout.SectorPlan(seed=800, number=0, address_mark_damaged=[0, 1, 2]))
    resync = first.block_starts[20] - layout.RESYNC_BITS
    del writer.bits[resync + offset - len(layout.SECTOR_MARK) + 1:]
    second = writer.add(layout.SectorPlan(seed=801, number=1))
    return writer.finish(), first, second


def check_correlator_sharing(path_class):
    # the real mark falls in the false sector's first AM window and is found there
    stream, images = false_mark_stream(100)
    prediction = predict_with(path_class, stream)
    assert [sector.start for sector in prediction.sectors] == [image.start for image in images], \
        f"mark in an AM window: sectors at {[sector.start for sector in prediction.sectors]}"
    assert [result.trailer for result in prediction.results] == [0xE000] * 3, "mark in an AM window: three clean bursts"

    # a mark during the resync search of a sector still in CONFIRM cuts that sector
    stream, first, second = resync_mark_stream(22)
    prediction = predict_with(path_class, stream)
    sectors = prediction.sectors
    assert [sector.start for sector in sectors] == [first.start, second.start], \
        f"mark in a resync window: sectors at {[sector.start for sector in sectors]}"
    assert sectors[0].cut_short and len(sectors[0].blocks) == 20, "the unconfirmed sector is cut at the mark, after block 19"
    assert prediction.results[1].trailer == 0xE000, "the sector after it is read whole"


def coast_pair_stream(phase, drift, inverted=(), **settings):
    # a sector read normally, then one placed drift bits after the coasted sector's position
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + phase)
    first = writer.add(layout.SectorPlan(seed=900, number=0, drift=COAST_PHASE - phase + drift))
    second = writer.add(layout.SectorPlan(**dict(dict(seed=901, number=1, mark_damaged=True), **settings)))

    # invert the listed bits, counted from the second sector's first bit
    for position in inverted:
        writer.bits[second.start + position] ^= 1
    return writer.finish(), first, second


def address_mark_errors(copy):
    # two wrong bits, one more than an AM search accepts
    first = layout.COPY_START + layout.COPY_BITS * copy
    return (first + 13, first + 20)


def data_sync_window(position):
    # cycles of the one narrow DS window around a DS found at this position
    last = position + len(layout.DATA_SYNC) - 1
    return set(range((last - 12) // layout.CYCLE_BITS, last // layout.CYCLE_BITS + 2))


def same_data(image, result):
    return all(result.codeword(codeword) == image.codewords[codeword] for codeword in range(layout.CODEWORDS))


def check_coast_at_prediction(path_class):
    # a prediction inside the open sector starts nothing there, so a give-up leaves that sector whole
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 4)
    images = [writer.add(layout.SectorPlan(seed=910 + index, number=index)) for index in range(2)]
    config = ReadConfig(sector_period=5360, coast_limit=0)
    prediction = predict_with(path_class, writer.finish(), config)
    sectors = prediction.sectors
    assert [sector.start for sector in sectors] == [image.start for image in images], \
        f"give-up: sectors at {[sector.start for sector in sectors]}"
    assert not sectors[0].cut_short and not prediction.results[0].trailer & 0x1000, \
        f"give-up: first sector closed at cycle {sectors[0].close_cycle} as cut short"

    # a coasted sector 48 bits early at WINDOW 15 still finds AM1
    stream, _, second = coast_pair_stream(1, -48)
    prediction = predict_with(path_class, stream, ReadConfig(window=15, coast_limit=15))
    record, result = prediction.sectors[1], prediction.results[1]
    assert record.coasted and record.address_marks[0] == second.start + layout.COPY_START, \
        f"early coast: AMs at {record.address_marks}, sector at {second.start}"
    assert result.trailer == 0xE400 and same_data(second, result), f"early coast: trailer {result.trailer:04x}"


def check_copy_aliasing(path_class):
    # AM1 lost, so AM1's wide window takes AM2, and VFO2 after the AM taken as copy 2 moves the DS one copy earlier
    stream, _, second = coast_pair_stream(2, 0, address_mark_damaged=[0])
    prediction = predict_with(path_class, stream, ReadConfig(window=15, coast_limit=15))
    record, result = prediction.sectors[1], prediction.results[1]
    assert record.coasted and record.copies_good == [True, True, False], f"labels: {record.copies_good}"
    assert record.sync == second.start + layout.SYNC_START, f"data sync at {record.sync}, written at {second.start + layout.SYNC_START}"
    assert result.trailer == 0xC400 and same_data(second, result), f"trailer {result.trailer:04x}"


def check_shift_over_damaged_copy(path_class):
    # a coasted sector 96 bits late whose AM3 and ID copy 3 lie within 3 bits of DS, where shift 2 would put it
    for track, inverted in ((0x8862, (375, 377, 396)), (0x9918, (363, 376))):
        stream, _, second = coast_pair_stream(2, 96, address_mark_errors(1) + inverted, track=track, head=0, number=0)
        prediction = predict_with(path_class, stream, ReadConfig(window=15, coast_limit=15))
        record, result = prediction.sectors[1], prediction.results[1]
        sync = second.start + layout.SYNC_START
        assert record.coasted and record.sync == sync, \
            f"track {track:04x}: data sync at {record.sync}, written at {sync}"
        assert record.copies_good == [True, False, False] and record.id_word == track << 16, \
            f"track {track:04x}: copies {record.copies_good}, ID {record.id_word:08x}"
        assert result.trailer == 0xA400 and same_data(second, result), \
            f"track {track:04x}: trailer {result.trailer:04x}"
        assert record.borrowed == data_sync_window(sync), \
            f"track {track:04x}: correlator borrowed in {sorted(record.borrowed)}"


def check_shift_judged_on_vfo(path_class):
    # a coasted sector about 96 bits early with AM1 and AM2 lost, so AM1's wide window takes AM3
    for window, drift in ((15, -96), (15, -90), (15, -102), (14, -96)):
        where = f"WINDOW {window}, {-drift} bits early"
        stream, _, second = coast_pair_stream(2, drift, address_mark_errors(0) + address_mark_errors(1))
        prediction = predict_with(path_class, stream, ReadConfig(window=window, coast_limit=15))
        record, result = prediction.sectors[1], prediction.results[1]
        sync = second.start + layout.SYNC_START
        assert record.coasted and record.address_marks[0] == second.start + layout.COPY_START + 2 * layout.COPY_BITS, \
            f"{where}: AMs at {record.address_marks}, sector at {second.start}"
        assert record.sync == sync, f"{where}: data sync at {record.sync}, written at {sync}"
        assert result.trailer == 0xA400 and same_data(second, result), f"{where}: trailer {result.trailer:04x}"
        assert record.borrowed == data_sync_window(sync), f"{where}: correlator borrowed in {sorted(record.borrowed)}"


def vfo_damaged_prediction(path_class, inverted):
    # the early coasted sector of the check above, with VFO2 bits inverted
    damage = address_mark_errors(0) + address_mark_errors(1) + inverted
    stream, _, second = coast_pair_stream(2, -96, damage)
    prediction = predict_with(path_class, stream, ReadConfig(window=15, coast_limit=15))
    return prediction.sectors[1], prediction.results[1], second


def check_vfo_three_wrong(path_class):
    # three wrong bits in VFO2 still take shift 2
    record, result, second = vfo_damaged_prediction(path_class, (458, 490, 520))
    assert record.sync == second.start + layout.SYNC_START, f"data sync at {record.sync}"
    assert result.trailer == 0xA400 and same_data(second, result), f"trailer {result.trailer:04x}"


def check_vfo_four_wrong(path_class):
    # four wrong bits in VFO2 drop every shift, so the DS is searched unshifted and missed
    record, result, second = vfo_damaged_prediction(path_class, (458, 490, 520, 549))
    assert record.sync is None and record.sync_missing, f"data sync at {record.sync}"
    assert len(record.words) == 2 and result.trailer & 0xFC00 == 0xBC00, f"trailer {result.trailer:04x}"


def check_meeting_windows(path_class):
    # AM1 lost, AM2 ends one to three bits past AM1's wide window in the cycle where it closes
    for late in (1, 2, 3):
        stream, _, second = coast_pair_stream(5, 6 + late, address_mark_damaged=[0])
        prediction = predict_with(path_class, stream, ReadConfig(window=15, coast_limit=15))
        record, result = prediction.sectors[1], prediction.results[1]
        window_last = record.start + layout.COPY_START + len(layout.ADDRESS_MARK) - 1 + 6 * 15 + 12
        am2_last = second.start + layout.COPY_START + layout.COPY_BITS + len(layout.ADDRESS_MARK) - 1
        assert am2_last - window_last == late and am2_last // 6 == window_last // 6, "AM2 placed past the window"
        assert record.copies_good == [False, True, True], f"{late} bits past: copies {record.copies_good}"
        assert result.header == 0x2301 and result.trailer == 0xC400, \
            f"{late} bits past: header {result.header:04x}, trailer {result.trailer:04x}"


class SharedCorrelatorReadPath(ReadPath):
    # every sync search takes the mark correlator
    def takes_correlator(self, pattern):
        return True


class LateCoastReadPath(ReadPath):
    # the coasted sector starts when the window closes
    def coast_cycle(self, placed, latest):
        closing = self.start_cycle(placed) + self.config.window
        return closing, closing


class UnshiftedReadPath(ReadPath):
    # the found AMs are taken at their labels
    def copy_shift_limit(self, offset, reach, copy):
        return 0


class SyncCandidatesReadPath(ReadPath):
    # the rule before VFO2 judging, with a DS window for every possible shift, largest shift first
    def vfo_errors(self, address_mark):
        return layout.VFO2_BITS

    def search_sync(self, record, expected, reach):
        found = [copy for copy, position in enumerate(record.address_marks) if position is not None]
        shifts = 0
        if record.coasted and found:
            offset = record.address_marks[found[0]] - record.start - layout.COPY_START - layout.COPY_BITS * found[0]
            wide = layout.CYCLE_BITS * self.config.window + read_path.SYNC_REACH
            while offset + wide >= layout.COPY_BITS * (shifts + 1) and found[-1] + shifts + 2 <= layout.ID_COPIES:
                shifts += 1
        for shift in range(shifts, -1, -1):
            super().search_sync(record, expected - layout.COPY_BITS * shift, reach)
            if record.sync is not None:
                return


class StrictVfoReadPath(ReadPath):
    # a shift is taken with at most 2 wrong VFO2 bits
    def read_fields(self, record):
        with patched(read_path, "VFO_THRESHOLD", 2):
            super().read_fields(record)


class LooseVfoReadPath(ReadPath):
    # a shift is taken with at most 4 wrong VFO2 bits
    def read_fields(self, record):
        with patched(read_path, "VFO_THRESHOLD", 4):
            super().read_fields(record)


class NextCycleWindowReadPath(ReadPath):
    # the next AM window opens in the cycle after the closed one
    def next_window_floor(self, closed_last):
        return layout.CYCLE_BITS * (closed_last // layout.CYCLE_BITS + 1)


def check_trailer_copies(result_class):
    # sectors with 3, 2, 1 and 0 good ID copies
    writer = layout.ChannelWriter(layout.CYCLE_BITS * cases.IDLE_CYCLES + 4)
    for index, damaged in enumerate(([], [0], [0, 2], [0, 1, 2])):
        writer.add(layout.SectorPlan(seed=700 + index, number=index, crc_damaged=damaged))
    with patched(core, "SectorResult", result_class):
        prediction = scarba_model.predict(writer.finish())
    trailers = [result.trailer for result in prediction.results]
    assert [trailer >> 13 for trailer in trailers] == [0b111, 0b110, 0b101, 0b000], \
        f"id_valid and good copies: {[f'{trailer:04x}' for trailer in trailers]}"
    assert prediction.registers["LAST_TRAILER"] == trailers[-1] and trailers[-1] & 0x7FFF == 0, "LAST_TRAILER"
    assert prediction.registers["SECTORS_BAD"] == 0 and prediction.registers["IRQ_PENDING"] == 0b001, \
        "no uncorrectable sector counted"


class FlagTrailerResult(core.SectorResult):
    # the trailer before the good-copy count: uncorrectable flag in bit 14, erasure overflow in bit 13
    @property
    def trailer(self):
        value = super().trailer & ~0x6000
        value |= int(bool(self.uncorrectable)) << 14
        value |= int(self.erased_blocks > core.ERASURE_LIMIT) << 13
        return value


def check_receive_writer(writer_class):
    writer = writer_class()
    data = [(KIND_DATA, 0x11223344)] * 10 + [(KIND_ERASED, 0)] * 5
    writer.receive([(KIND_DATA, 1), (KIND_END, 1)])
    writer.receive([(KIND_START, 0x01020304)] + data + [(KIND_START, 0x05060708)] + data * 40 + [(KIND_END, 0b0111)])
    assert len(writer.results) == 2, "two sectors closed, words outside a sector discarded"
    first, second = writer.results
    assert first.filled_at_start and first.trailer & 0x1000, "a new start closes the open sector as cut short"
    assert first.trailer & 0xE000 == 0, "a sector without an end word has no ID and no good copies"
    assert first.erased_blocks == 118 and first.trailer & 0x1F == 31, "filled words are erased, f saturates"
    assert second.erased_blocks == 40 and second.header == 0x0608, "header: track low and sector number"
    assert second.words[0] == 0x11223344 and second.words[10] == 0, "lanes and erased words"


# Case files

def check_case_files(folder):
    for name in cases.CASES:
        stream, images, expectations, prediction = cases.build(name)
        cases.check(name, images, expectations, prediction)
    with tempfile.TemporaryDirectory(dir=os.path.join(ROOT, "build", "model")) as fresh:
        cases.write_all(fresh)
        for name in cases.CASES:
            for file in ("channel.hex", "expected.hex", "length.hex", "status.hex"):
                assert filecmp.cmp(os.path.join(fresh, name, file), os.path.join(folder, name, file), shallow=False), \
                    f"tests/cases/{name}/{file} differs from the generator's output"


def broken_case_folder():
    # copy the cases and change one expected word
    target = os.path.join(ROOT, "build", "model", "broken_cases")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), target)
    path = os.path.join(target, "coast", "expected.hex")
    lines = open(path).read().splitlines()
    lines[1500] = f"{int(lines[1500], 16) ^ 0x0100:04x}"
    open(path, "w").write("\n".join(lines) + "\n")
    return target


def check_case_expectations(table):
    for name in table:
        stream, images, _, prediction = cases.build(name)
        cases.check(name, images, [expected for _, expected in table[name][1]], prediction)


def wrong_expectations():
    table = dict(cases.CASES)
    phase, plans = table["limit"]
    plan, expected = plans[1]
    table["limit"] = (phase, [plans[0], (plan, dict(expected, erased=15)), plans[2]])
    return {"limit": table["limit"]}


class UnfilledCore(core.Core):
    def receive(self, words):
        for word in words:
            if word[0] == KIND_START and self.open is not None:
                continue
            super().receive([word])


CHECKS = [
    ("CRC-16 check value", check_crc, crc.crc16, functools.partial(crc.crc16, value=0)),
    ("RLL round trip", check_rll_round_trip, (rll.encode, rll.decode),
     (rll.encode, patched_call(rll, "DECODE_BASIC", {(1, 0, 1): 1, (1, 0, 0): 0, (0, 0, 1): 2, (0, 1, 0): 3},
                               rll.decode))),
    ("RLL d = 1, k = 7", check_rll_constraint, rll.encode, patched_call(rll, "SUBSTITUTION", {}, rll.encode)),
    ("RLL sliding-block rules", check_rll_sliding, rll.decode,
     lambda bits: rll.decode(bits[3:] + bits[:3])),
    ("GF(2^8) tables", check_field, (gf.EXP, gf.LOG), gf.build_tables(0x11B)),
    ("RS encoder", check_rs_encoder, rs.encode, lambda data: rs.encode(data)[:104] + rs.encode(data)[:103:-1]),
    ("RS within the limit", check_rs_within_limit, rs.decode, lambda received, erased: rs.decode(received, erased[1:])),
    ("RS beyond the limit", check_rs_beyond_limit, rs.decode,
     functools.partial(rs.decode, rules=("roots", "length"))),
    ("root count alone, f = 15 plus one error", check_root_count_statistic,
     functools.partial(rs.decode, rules=("roots",)), rs.decode),
    ("sector round trip, phases 0 to 5", check_sector_round_trip, one_sector_stream,
     functools.partial(one_sector_stream, reverse_bits=True)),
    ("impairments", check_impairments, False, True),
    ("flywheel window and coast limit", check_flywheel, ReadConfig(), ReadConfig(coast_limit=3)),
    ("flywheel CONFIRM, false mark before the real one", check_false_mark, ReadPath, TwoStateReadPath),
    ("flywheel CONFIRM, first AM lost, a later one found", check_later_address_mark, ReadPath,
     FirstAddressMarkReadPath),
    ("flywheel CONFIRM, all three AMs lost", check_no_address_mark, ReadPath, TwoStateReadPath),
    ("mark search during AM and resync windows", check_correlator_sharing, ReadPath, SharedCorrelatorReadPath),
    ("coasted sector started at the prediction when the read path is free", check_coast_at_prediction, ReadPath, LateCoastReadPath),
    ("later copy in a wide AM window", check_copy_aliasing, ReadPath, UnshiftedReadPath),
    ("copy shift 2 over an AM3 and ID copy 3 that look like DS", check_shift_over_damaged_copy, ReadPath,
     SyncCandidatesReadPath),
    ("copy shift 2 judged on VFO2 before AM3's window", check_shift_judged_on_vfo, ReadPath, SyncCandidatesReadPath),
    ("copy shift taken with 3 wrong VFO2 bits", check_vfo_three_wrong, ReadPath, StrictVfoReadPath),
    ("copy shift dropped with 4 wrong VFO2 bits", check_vfo_four_wrong, ReadPath, LooseVfoReadPath),
    ("AM windows that meet in one cycle", check_meeting_windows, ReadPath, NextCycleWindowReadPath),
    ("trailer good-copy count", check_trailer_copies, core.SectorResult, FlagTrailerResult),
    ("receive writer", check_receive_writer, core.Core, UnfilledCore),
    ("case expectations", check_case_expectations, cases.CASES, None),
    ("case files current", check_case_files, os.path.join(ROOT, "tests", "cases"), None),
]


def main():
    os.makedirs(os.path.join(ROOT, "build", "model"), exist_ok=True)
    failures = 0
    for name, function, good, broken in CHECKS:
        print(f"{name}: running", flush=True)
        if name == "case expectations":
            broken = wrong_expectations()
        if name == "case files current":
            broken = broken_case_folder()

        # run on the real subject, which must pass
        try:
            function(good)
            print(f"{name}: pass", flush=True)
        except Exception as error:
            failures += 1
            print(f"{name}: FAIL {type(error).__name__}: {error}", flush=True)
            continue

        # run on the broken subject, which must fail
        try:
            function(broken)
            failures += 1
            print(f"{name}: FAIL, the broken input passed too", flush=True)
        except AssertionError as error:
            print(f"{name}: broken input caught ({error})", flush=True)
        except Exception as error:
            failures += 1
            print(f"{name}: FAIL, the broken input raised {type(error).__name__}: {error}", flush=True)

    print(f"model tests: {len(CHECKS) - failures} of {len(CHECKS)} pass", flush=True)
    print("MODEL TESTS PASS" if failures == 0 else "MODEL TESTS FAIL", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
