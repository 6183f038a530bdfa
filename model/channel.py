# Sector format and channel writer

import random
from dataclasses import dataclass, field

import crc
import rll
import rs

CYCLE_BITS = 6
SECTOR_BITS = 32400
SECTOR_CYCLES = 5400
BLOCKS = 120
DATA_BLOCKS = 104
BLOCK_BYTES = 20
BLOCK_BITS = 240
RESYNC_BITS = 24
CODEWORDS = 20
ID_COPIES = 3
ID_BITS = 72
COPY_BITS = 96


def pattern(text):
    return [int(character) for character in text]


SECTOR_MARK = pattern("010000000001000001000000000010100000010000000000")
ADDRESS_MARK = pattern("010100000000100000000000")
DATA_SYNC = pattern("010010100000000100000100000000100000100000000000")
RESYNC = pattern("010100000000010000000010")

# nominal field starts, in channel bits from the first bit of the mark
VFO1_START = 48
COPY_START = 168
VFO2_START = 456
SYNC_START = 552
DATA_START = 600
GAP_START = 32256
VFO1_BITS = 120
VFO2_BITS = 96
GAP_BITS = 144


def block_start(block):
    return DATA_START + (BLOCK_BITS + RESYNC_BITS) * block


def vfo(length):
    return [1 if index % 3 == 0 else 0 for index in range(length)]


def vfo_tail(length):
    # end on a whole 100 group, so the mark follows the pattern cleanly
    return [1 if (length - index) % 3 == 0 else 0 for index in range(length)]


def id_bytes(track, head, number):
    fields = [(track >> 8) & 0xFF, track & 0xFF, head & 0xFF, number & 0xFF]
    check = crc.crc16(fields)
    return fields + [check >> 8, check & 0xFF]


def clear_ones(bits, count):
    # damage a pattern by removing its first ones
    damaged = list(bits)
    ones = [index for index, bit in enumerate(damaged) if bit]
    for index in ones[:count]:
        damaged[index] = 0
    return damaged


def interleave(codewords):
    # byte i of the data field is codeword i mod 20 at block i div 20
    return [codewords[index % CODEWORDS][index // CODEWORDS] for index in range(BLOCKS * BLOCK_BYTES)]


@dataclass
class SectorPlan:
    track: int = 0x0123
    head: int = 0
    number: int = 0
    seed: int = 1
    errors: dict = field(default_factory=dict)
    defect_blocks: list = field(default_factory=list)
    defect_runs: list = field(default_factory=list)
    unlocked_blocks: list = field(default_factory=list)
    broken_resyncs: list = field(default_factory=list)
    slips: list = field(default_factory=list)
    mark_damaged: bool = False
    sync_damaged: bool = False
    crc_damaged: list = field(default_factory=list)
    address_mark_damaged: list = field(default_factory=list)
    cut_at: int = None
    drift: int = 0


@dataclass
class SectorImage:
    plan: SectorPlan
    start: int
    data: list
    codewords: list
    received: list
    block_starts: list
    error_blocks: dict


@dataclass
class Channel:
    bits: list
    lock: list
    defect: list

    @property
    def cycles(self):
        return len(self.bits) // CYCLE_BITS

    def lines(self):
        result = []
        for cycle in range(self.cycles):
            value = (self.defect[cycle] << 7) | (self.lock[cycle] << 6)
            for position in range(CYCLE_BITS):
                value |= self.bits[CYCLE_BITS * cycle + position] << (CYCLE_BITS - 1 - position)
            result.append(value)
        return result

    @classmethod
    def from_lines(cls, values):
        bits, lock, defect = [], [], []
        for value in values:
            defect.append((value >> 7) & 1)
            lock.append((value >> 6) & 1)
            bits.extend((value >> (CYCLE_BITS - 1 - position)) & 1 for position in range(CYCLE_BITS))
        return cls(bits, lock, defect)


class ChannelWriter:
    def __init__(self, idle_bits):
        self.bits = vfo_tail(idle_bits)
        self.sectors = []
        self.unlocked = []
        self.defective = []

    def inner_cycles(self, start, end):
        first = -(-start // CYCLE_BITS)
        last = end // CYCLE_BITS
        return range(first, last)

    def middle_cycles(self, start, end, count=3):
        cycles = list(self.inner_cycles(start + CYCLE_BITS, end - CYCLE_BITS))
        middle = len(cycles) // 2
        return cycles[middle - count // 2: middle - count // 2 + count]

    def add(self, plan):
        generator = random.Random(plan.seed)
        start = len(self.bits)

        # draw the data and encode the 20 codewords
        data = [generator.randrange(256) for _ in range(DATA_BLOCKS * BLOCK_BYTES)]
        codewords = []
        for codeword in range(CODEWORDS):
            message = [data[block * BLOCK_BYTES + codeword] for block in range(DATA_BLOCKS)]
            codewords.append(rs.encode(message))

        # add byte errors away from every damaged block
        damaged = set(plan.defect_blocks) | set(plan.unlocked_blocks) | set(plan.broken_resyncs)
        damaged |= {block for block, _, _ in plan.slips}
        for first, last in plan.defect_runs:
            damaged |= set(range(first, last + 1))
        if plan.cut_at is not None:
            damaged |= set(range(plan.cut_at, BLOCKS))
        clean_blocks = [block for block in range(BLOCKS) if block not in damaged]
        received_words = [list(codeword) for codeword in codewords]
        error_blocks = {}
        for codeword, count in sorted(plan.errors.items()):
            blocks = generator.sample(clean_blocks, count)
            error_blocks[codeword] = sorted(blocks)
            for block in blocks:
                received_words[codeword][block] ^= generator.randrange(1, 256)
        received = interleave(received_words)

        # mark, VFO1 and the three ID copies
        bits = clear_ones(SECTOR_MARK, 7) if plan.mark_damaged else list(SECTOR_MARK)
        bits += vfo(VFO1_BITS)
        for copy in range(ID_COPIES):
            bits += clear_ones(ADDRESS_MARK, 3) if copy in plan.address_mark_damaged else list(ADDRESS_MARK)
            fields = id_bytes(plan.track, plan.head, plan.number)
            if copy in plan.crc_damaged:
                fields[3] ^= 0x01
            bits += rll.encode(fields)

        # VFO2 and data sync
        bits += vfo(VFO2_BITS)
        bits += clear_ones(DATA_SYNC, 8) if plan.sync_damaged else list(DATA_SYNC)

        # blocks with their resyncs
        block_starts = []
        for block in range(BLOCKS):
            cut = plan.cut_at is not None and block >= plan.cut_at
            if block > 0:
                if cut:
                    bits += vfo(RESYNC_BITS)
                elif block in plan.broken_resyncs:
                    bits += clear_ones(RESYNC, 3)
                else:
                    bits += list(RESYNC)
            block_starts.append(start + len(bits))
            if cut:
                bits += vfo(BLOCK_BITS)
                continue
            encoded = rll.encode(received[block * BLOCK_BYTES:(block + 1) * BLOCK_BYTES])
            for slip_block, offset, count in plan.slips:
                if slip_block != block:
                    continue
                if count > 0:
                    encoded[offset:offset] = [0] * count
                else:
                    del encoded[offset:offset - count]
            bits += encoded

        # postamble, gap and drift
        bits += vfo(GAP_BITS + plan.drift)
        self.bits += bits

        # flags on cycles inside the chosen blocks
        for block in plan.defect_blocks:
            self.defective += self.middle_cycles(block_starts[block], block_starts[block] + BLOCK_BITS)
        for block in plan.unlocked_blocks:
            self.unlocked += self.middle_cycles(block_starts[block], block_starts[block] + BLOCK_BITS)
        for first, last in plan.defect_runs:
            self.defective += list(self.inner_cycles(block_starts[first], block_starts[last] + BLOCK_BITS))

        image = SectorImage(plan, start, data, codewords, received, block_starts, error_blocks)
        self.sectors.append(image)
        return image

    def finish(self):
        bits = list(self.bits)
        while len(bits) % CYCLE_BITS:
            bits.append(1 if bits[-3] else 0)
        cycles = len(bits) // CYCLE_BITS
        lock = [1] * cycles
        defect = [0] * cycles
        for cycle in self.unlocked:
            lock[cycle] = 0
        for cycle in self.defective:
            defect[cycle] = 1
        return Channel(bits, lock, defect)
