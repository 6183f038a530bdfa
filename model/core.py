# Core model: receive writer, decoder and output bus

from dataclasses import dataclass, field

import channel as layout
import rs
from read_path import KIND_DATA, KIND_END, KIND_ERASED, KIND_START

SECTOR_WORDS = 600
BURST_DATA_WORDS = 1040
BURST_WORDS = 1042
ERASURE_LIMIT = 16


@dataclass
class SectorResult:
    id_word: int
    status: int = 0
    filled_at_start: bool = False
    received: list = field(default_factory=list)
    erased_words: list = field(default_factory=list)
    words: list = field(default_factory=list)
    erasure_map: list = field(default_factory=list)
    decoded: list = field(default_factory=list)
    uncorrectable: list = field(default_factory=list)
    corrected_bytes: int = 0

    @property
    def erased_blocks(self):
        return sum(self.erasure_map)

    def byte(self, index, words=None):
        words = self.words if words is None else words
        return (words[index // 4] >> (8 * (index % 4))) & 0xFF

    def codeword(self, codeword, words=None):
        return [self.byte(block * layout.BLOCK_BYTES + codeword, words) for block in range(layout.BLOCKS)]

    @property
    def header(self):
        track_low = (self.id_word >> 16) & 0xFF
        number = self.id_word & 0xFF
        return (track_low << 8) | number

    @property
    def trailer(self):
        id_valid = self.status & 1
        good_copies = (self.status >> 1) & 3
        coasted = (self.status >> 3) & 1
        sync_missing = (self.status >> 4) & 1
        cut_short = (self.status >> 5) & 1
        value = id_valid << 15
        value |= good_copies << 13
        value |= int(bool(cut_short or sync_missing or self.filled_at_start)) << 12
        value |= sync_missing << 11
        value |= coasted << 10
        value |= len(self.uncorrectable) << 5
        value |= min(self.erased_blocks, 31)
        return value

    def burst(self):
        data = []
        for word in range(BURST_DATA_WORDS):
            data.append((self.byte(2 * word) << 8) | self.byte(2 * word + 1))
        return [self.header] + data + [self.trailer]


@dataclass
class CoreStatus:
    sectors_streamed: int = 0
    sectors_bad: int = 0
    corrected_bytes: int = 0
    last_trailer: int = 0
    overruns: int = 0
    irq_pending: int = 0


class Core:
    def __init__(self):
        self.results = []
        self.status = CoreStatus()
        self.open = None

    def receive(self, words):
        for kind, data in words:
            if kind == KIND_START:
                if self.open is not None:
                    self.open.filled_at_start = True
                    self.close()
                self.open = SectorResult(data)
            elif self.open is None:
                continue
            elif kind in (KIND_DATA, KIND_ERASED):
                if len(self.open.received) < SECTOR_WORDS:
                    self.open.received.append(data if kind == KIND_DATA else 0)
                    self.open.erased_words.append(kind == KIND_ERASED)
            elif kind == KIND_END:
                self.open.status = data
                self.close()

    def close(self):
        sector = self.open
        self.open = None

        # fill the rest of the buffer with erased words
        while len(sector.received) < SECTOR_WORDS:
            sector.received.append(0)
            sector.erased_words.append(True)
        sector.erasure_map = [any(sector.erased_words[5 * block:5 * block + 5]) for block in range(layout.BLOCKS)]
        sector.words = list(sector.received)

        self.decode(sector)
        self.stream(sector)
        self.results.append(sector)

    def decode(self, sector):
        erasures = [block for block, erased in enumerate(sector.erasure_map) if erased]
        if len(erasures) > ERASURE_LIMIT:
            sector.uncorrectable = list(range(layout.CODEWORDS))
            return

        # correct each codeword in place, one byte lane at a time
        for codeword in range(layout.CODEWORDS):
            result = rs.decode(sector.codeword(codeword), erasures)
            sector.decoded.append(result)
            if not result.correctable:
                sector.uncorrectable.append(codeword)
                continue
            sector.corrected_bytes += result.locator_degree
            for block, value in result.corrections:
                index = block * layout.BLOCK_BYTES + codeword
                sector.words[index // 4] ^= value << (8 * (index % 4))

    def stream(self, sector):
        status = self.status
        trailer = sector.trailer
        status.sectors_streamed = (status.sectors_streamed + 1) & 0xFFFF
        if (trailer >> 5) & 0x1F:
            status.sectors_bad = (status.sectors_bad + 1) & 0xFFFF
            status.irq_pending |= 0b010
        status.corrected_bytes = min(status.corrected_bytes + sector.corrected_bytes, 0xFFFF)
        status.last_trailer = trailer
        status.irq_pending |= 0b001
