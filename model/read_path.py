# Read path model

from dataclasses import dataclass, field

import channel as layout
import crc
import rll

KIND_DATA = 0b00
KIND_ERASED = 0b01
KIND_START = 0b10
KIND_END = 0b11

ADDRESS_MARK_THRESHOLD = 1
SYNC_THRESHOLD = 3
VFO_THRESHOLD = 3
RESYNC_THRESHOLD = 1
SYNC_REACH = 12
RESYNC_REACH = 3
CUT_LIMIT = 17
WORDS_PER_BLOCK = 5

# rd_clk cycles from the cycle that holds a mark's last bit to mark_found and to the start pulse
FOUND_DELAY = 2
START_DELAY = 3

# a coasted sector's first bit in its predicted cycle, so its mark ends at bit 2 of a cycle
COAST_PHASE = 3

# cycles from a block's DS or resync result to its last nibble at the packer
DECODE_CYCLES = 41


class StreamEnded(Exception):
    pass


@dataclass
class ReadConfig:
    mark_threshold: int = 4
    sector_period: int = 5400
    window: int = 4
    coast_limit: int = 2
    read_enable: bool = True


@dataclass
class SectorRecord:
    start: int
    coasted: bool
    mark_distance: int = None
    address_marks: list = field(default_factory=list)
    copies_good: list = field(default_factory=list)
    id_fields: list = field(default_factory=lambda: [0, 0, 0, 0])
    sync: int = None
    block_starts: list = field(default_factory=list)
    resync_offsets: list = field(default_factory=list)
    erased: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    cut_short: bool = False
    sync_missing: bool = False
    words: list = field(default_factory=list)

    # sync detection timing, in rd_clk cycles counted like the channel cycles
    pulse: int = None
    last_event: int = None
    borrowed: set = field(default_factory=set)
    address_mark_events: list = field(default_factory=list)
    begin_cycle: int = None
    close_cycle: int = None
    decode_cycles: list = field(default_factory=list)
    complete: bool = True

    @property
    def start_cycle(self):
        return self.start // layout.CYCLE_BITS

    @property
    def phase(self):
        return None if self.coasted else self.start % layout.CYCLE_BITS

    @property
    def id_word(self):
        value = 0
        for byte in self.id_fields:
            value = (value << 8) | byte
        return value

    @property
    def status(self):
        good = sum(self.copies_good)
        value = 1 if good else 0
        value |= min(good, 3) << 1
        value |= int(self.coasted) << 3
        value |= int(self.sync_missing) << 4
        value |= int(self.cut_short) << 5
        return value


class ReadPath:
    def __init__(self, stream, config=None):
        self.bits = stream.bits
        self.lock = stream.lock
        self.defect = stream.defect
        self.config = config or ReadConfig()
        self.cycles = len(self.bits) // layout.CYCLE_BITS
        self.mark_distances = self.correlate(layout.SECTOR_MARK)

    def correlate(self, pattern):
        # Hamming distance of the pattern to the window ending at each bit
        size = len(pattern)
        mask = (1 << size) - 1
        target = 0
        for bit in pattern:
            target = (target << 1) | bit
        window = 0
        distances = [None] * len(self.bits)
        for index, bit in enumerate(self.bits):
            window = ((window << 1) | bit) & mask
            if index >= size - 1:
                distances[index] = (window ^ target).bit_count()
        return distances

    def distance(self, position, pattern):
        if position < 0 or position + len(pattern) > len(self.bits):
            raise StreamEnded(position)
        return sum(1 for index, bit in enumerate(pattern) if self.bits[position + index] != bit)

    def cycle_span(self, first_bit, end_bit):
        return range(first_bit // layout.CYCLE_BITS, (end_bit - 1) // layout.CYCLE_BITS + 1)

    def locked(self, first_bit, end_bit):
        return all(self.lock[cycle] for cycle in self.cycle_span(first_bit, end_bit))

    def clean(self, first_bit, end_bit):
        return all(self.lock[cycle] and not self.defect[cycle] for cycle in self.cycle_span(first_bit, end_bit))

    def mark_in_cycle(self, cycle, first_end=None, last_end=None):
        # take the smallest distance of the cycle, the earliest of equals
        best = None
        for position in range(layout.CYCLE_BITS):
            end = layout.CYCLE_BITS * cycle + position
            if end >= len(self.bits):
                raise StreamEnded(end)
            if first_end is not None and not first_end <= end <= last_end:
                continue
            distance = self.mark_distances[end]
            if distance is None or distance > self.config.mark_threshold:
                continue
            if best is None or distance < best[1]:
                best = (end - len(layout.SECTOR_MARK) + 1, distance)
        return best

    def search_window(self, predicted):
        window = self.config.window
        size = len(layout.SECTOR_MARK)
        first_end = layout.CYCLE_BITS * (predicted - window) + size - 1
        last_end = layout.CYCLE_BITS * (predicted + window + 1) - 1 + size - 1
        for cycle in range(first_end // layout.CYCLE_BITS, last_end // layout.CYCLE_BITS + 1):
            found = self.mark_in_cycle(cycle, first_end, last_end)
            if found:
                return found, cycle
        return None, last_end // layout.CYCLE_BITS

    def tracks(self, record, cycle):
        # CONFIRM ends in TRACK once any AM was found before this cycle's mark_found
        for position, event in zip(record.address_marks, record.address_mark_events):
            if position is not None:
                return cycle + FOUND_DELAY > event
        return False

    def free_search(self, cycle, latest, sectors):
        # SEARCH and CONFIRM: every mark starts a sector while the correlator compares SM
        previous = None
        current = None
        while True:
            if current is not None and self.tracks(current, cycle):
                return current
            holder = previous if latest is not None and latest.pulse is not None and cycle <= latest.pulse else latest
            try:
                found = None if holder is not None and cycle in holder.borrowed else self.mark_in_cycle(cycle)
            except StreamEnded:
                if latest is not None and not latest.complete:
                    raise ValueError(f"the channel ends inside the sector that starts at bit {latest.start}")
                return None
            if found:
                start, distance = found
                pulse = cycle + START_DELAY
                self.interrupt(latest, pulse, sectors)
                record = self.read_sector(start, False, pulse)
                record.mark_distance = distance
                self.starts += 1
                sectors.append(record)
                previous, latest, current = latest, record, record
            cycle += 1

    def interrupt(self, record, pulse, sectors):
        # a new start drops a sector before its start word, and cuts one after it
        if record is None or pulse is None or (record.complete and pulse > record.close_cycle):
            return
        if not record.complete and pulse > record.last_event:
            raise ValueError(f"the channel ends inside the sector that starts at bit {record.start}")
        if record.begin_cycle is None or pulse <= record.begin_cycle:
            sectors.remove(record)
            return
        kept = sum(1 for cycle in record.decode_cycles if cycle + DECODE_CYCLES <= pulse)
        record.block_starts = record.block_starts[:kept]
        record.erased = record.erased[:kept]
        record.blocks = record.blocks[:kept]
        record.resync_offsets = record.resync_offsets[:kept]
        record.decode_cycles = record.decode_cycles[:kept]
        record.cut_short = kept < layout.BLOCKS
        record.words = record.words[:1 + WORDS_PER_BLOCK * kept] + [(KIND_END, record.status)]
        record.close_cycle = pulse
        record.complete = True

    def start_cycle(self, start):
        return (start + len(layout.SECTOR_MARK) - 1) // layout.CYCLE_BITS + START_DELAY

    def coast_cycle(self, placed, latest):
        # start the coasted sector where a mark at the prediction would have started it, or once the sector
        # before has closed; one still open when the window closes is cut there
        provisional = self.start_cycle(placed)
        closing = provisional + self.config.window
        if latest is not None and latest.close_cycle is not None and latest.close_cycle >= provisional:
            provisional = min(latest.close_cycle + 1, closing)
        return provisional, closing

    def run(self):
        self.starts = 0
        sectors = []
        if not self.config.read_enable:
            return sectors
        tracking = False
        misses = 0
        search_from = 0
        previous_cycle = None
        latest = None
        while True:
            if not tracking:
                record = self.free_search(search_from, latest, sectors)
                if record is None:
                    break
                tracking = True
                misses = 0
                previous_cycle = record.start_cycle
                latest = record
                continue

            # find the predicted mark in its window, or coast over it
            try:
                predicted = previous_cycle + self.config.sector_period
                placed = layout.CYCLE_BITS * predicted + COAST_PHASE
                found, closing_cycle = self.search_window(predicted)
                if found:
                    start, distance = found
                    coasted = False
                    misses = 0
                    pulse = cut = self.start_cycle(start)
                elif misses + 1 > self.config.coast_limit:
                    tracking = False
                    misses = 0
                    search_from = closing_cycle + 1
                    continue
                else:
                    misses += 1
                    start, distance = placed, None
                    pulse, cut = self.coast_cycle(placed, latest)
                    coasted = True
            except StreamEnded:
                break

            # read the sector, which must lie whole in the stream
            self.interrupt(latest, cut, sectors)
            record = self.read_sector(start, coasted, pulse)
            if not record.complete:
                raise ValueError(f"the channel ends inside the sector that starts at bit {start}")
            record.mark_distance = distance
            self.starts += 1
            sectors.append(record)
            previous_cycle = record.start_cycle
            latest = record
        return sectors

    def find(self, pattern, expected, reach, threshold, earliest=None):
        first = expected - reach if earliest is None else max(expected - reach, earliest)
        for position in range(first, expected + reach + 1):
            if self.distance(position, pattern) > threshold:
                continue
            if self.locked(position, position + len(pattern)):
                return position
        return None

    def takes_correlator(self, pattern):
        # only the data sync is compared on the mark correlator
        return pattern is layout.DATA_SYNC

    def next_window_floor(self, closed_last):
        # the next AM window compares the positions past a closed one in the same cycle
        return closed_last + 1

    def copy_shift_limit(self, offset, reach, copy):
        # a wide window can hold a later copy, so the first found AM may be shifted by whole copies
        shift = 0
        while shift < layout.ID_COPIES - copy and offset + reach >= layout.COPY_BITS * (shift + 1):
            shift += 1
        return shift

    def vfo_errors(self, address_mark):
        # compare the 96 bits after the ID bytes that follow this AM with VFO2
        first = address_mark + len(layout.ADDRESS_MARK) + layout.ID_BITS
        return self.distance(first, layout.vfo(layout.VFO2_BITS))

    def note_search(self, record, pattern, expected_last, reach, found_last, earliest_last=None):
        # sync detection owns the window from the cycle of its first position to the result
        low = expected_last - reach if earliest_last is None else max(expected_last - reach, earliest_last)
        first = low // layout.CYCLE_BITS
        if record.last_event is not None:
            first = max(first, record.last_event + 1)
        last_bit = expected_last + reach if found_last is None else found_last
        event = last_bit // layout.CYCLE_BITS + 1
        if self.takes_correlator(pattern):
            record.borrowed.update(range(first, event + 1))
        record.last_event = event
        return event

    def read_sector(self, start, coasted, pulse=None):
        record = SectorRecord(start, coasted, pulse=pulse, last_event=pulse)
        try:
            self.read_fields(record)
        except StreamEnded:
            record.complete = False
        return record

    def search_sync(self, record, expected, reach):
        size = len(layout.DATA_SYNC)
        record.sync = self.find(layout.DATA_SYNC, expected, reach, SYNC_THRESHOLD)
        record.begin_cycle = self.note_search(record, layout.DATA_SYNC, expected + size - 1, reach,
                                              None if record.sync is None else record.sync + size - 1)

    def read_fields(self, record):
        anchor, anchor_offset = record.start, 0
        reach = layout.CYCLE_BITS * self.config.window + SYNC_REACH if record.coasted else SYNC_REACH
        size = len(layout.ADDRESS_MARK)
        last_nominal = layout.COPY_START + layout.COPY_BITS * (layout.ID_COPIES - 1)

        # sync detection compares from its start pulse on, in last-bit positions
        floor = None if record.pulse is None else layout.CYCLE_BITS * record.pulse
        shifts = None
        judged = None
        taken = False

        # find the three ID copies
        for copy in range(layout.ID_COPIES):
            # search no window after a taken shift
            if taken:
                record.address_mark_events.append(None)
                record.address_marks.append(None)
                record.copies_good.append(False)
                continue
            nominal = layout.COPY_START + layout.COPY_BITS * copy
            expected = anchor + nominal - anchor_offset
            earliest = None if floor is None else floor - size + 1
            position = self.find(layout.ADDRESS_MARK, expected, reach, ADDRESS_MARK_THRESHOLD, earliest)
            event = self.note_search(record, layout.ADDRESS_MARK, expected + size - 1, reach,
                                     None if position is None else position + size - 1, floor)
            record.address_mark_events.append(event)
            record.address_marks.append(position)

            # judge the shift that makes the last slot AM3, which an AM in this window drops at once
            if judged is not None and position is None and self.vfo_errors(judged) <= VFO_THRESHOLD:
                anchor, anchor_offset = judged, last_nominal
                taken = True
            judged = None

            # read the ID copy behind a found AM
            if position is None:
                record.copies_good.append(False)
                floor = self.next_window_floor(expected + size - 1 + reach)
            else:
                if shifts is None:
                    shifts = self.copy_shift_limit(position - expected, reach, copy + 1)
                floor = position + size
                anchor, anchor_offset = position, nominal
                reach = SYNC_REACH
                first = position + size
                fields = rll.decode(self.bits[first:first + layout.ID_BITS])
                good = crc.crc16(fields[:4]) == (fields[4] << 8 | fields[5])
                record.copies_good.append(good)
                if good and sum(record.copies_good) == 1:
                    record.id_fields = fields[:4]

            # keep this slot for the shift that makes it AM3
            if not taken and shifts is not None and 1 <= layout.ID_COPIES - 1 - copy <= shifts:
                judged = expected if position is None else position
        record.words.append((KIND_START, record.id_word))

        # find the data sync where the taken shift or the last found AM puts it
        self.search_sync(record, anchor + layout.SYNC_START - anchor_offset, reach)
        if record.sync is None:
            record.sync_missing = True
            record.words.append((KIND_END, record.status))
            record.close_cycle = record.begin_cycle
            return

        # read the blocks, realigning at each resync
        failures = 0
        size = layout.RESYNC_BITS
        block_start = record.sync + len(layout.DATA_SYNC)
        decode_cycle = record.begin_cycle
        for block in range(layout.BLOCKS):
            resync_found = True
            resync_start = block_start
            if block > 0:
                expected = block_start + layout.BLOCK_BITS
                offset = None
                for trial in range(-RESYNC_REACH, RESYNC_REACH + 1):
                    position = expected + trial
                    if self.distance(position, layout.RESYNC) > RESYNC_THRESHOLD:
                        continue
                    if self.locked(position, position + layout.RESYNC_BITS):
                        offset = trial
                        break
                decode_cycle = self.note_search(record, layout.RESYNC, expected + size - 1, RESYNC_REACH,
                                                None if offset is None else expected + offset + size - 1)
                record.resync_offsets.append(offset)
                if offset is None:
                    resync_found = False
                    failures += 1
                    block_start = expected + layout.RESYNC_BITS
                    resync_start = expected
                else:
                    failures = 0
                    resync_start = expected + offset
                    block_start = resync_start + layout.RESYNC_BITS
                if failures == CUT_LIMIT:
                    record.cut_short = True
                    record.close_cycle = decode_cycle
                    break
            else:
                record.resync_offsets.append(0)

            block_end = block_start + layout.BLOCK_BITS
            if block_end > len(self.bits):
                raise StreamEnded(block_end)
            erased = not resync_found or not self.clean(resync_start, block_end)
            data = rll.decode(self.bits[block_start:block_end])
            record.block_starts.append(block_start)
            record.erased.append(erased)
            record.blocks.append(data)
            record.decode_cycles.append(decode_cycle)

            # pack four bytes a word, lane j in bits 8j+7:8j
            for word in range(WORDS_PER_BLOCK):
                if erased:
                    record.words.append((KIND_ERASED, 0))
                    continue
                value = 0
                for lane in range(4):
                    value |= data[4 * word + lane] << (8 * lane)
                record.words.append((KIND_DATA, value))

        if record.close_cycle is None:
            record.close_cycle = decode_cycle + DECODE_CYCLES
        record.words.append((KIND_END, record.status))
