# Case files for the testbench

import os

import channel as layout
from channel import ChannelWriter, SectorPlan
from scarba_model import REGISTERS, predict

IDLE_CYCLES = 12


def every(count):
    return {codeword: count for codeword in range(layout.CODEWORDS)}


def sector(number, **settings):
    return SectorPlan(track=0x2A5C, head=1, number=number, seed=1000 + number, **settings)


# Each case is its first sector's phase, its sector plans and what each
# sector must come out as: phase (None when coasted), good ID copies, f,
# uncorrectable codewords and the trailer's bits 15:10 (id_valid, the good
# copy count, cut_short, data_sync_missing and coasted).
CASES = {
    "clean": (0, [
        (sector(1, drift=3), dict(phase=0, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
        (sector(2), dict(phase=3, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
    ]),
    "limit": (5, [
        (sector(3, errors=every(8), drift=1),
         dict(phase=5, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
        (sector(4, defect_runs=[(40, 55)], drift=-2),
         dict(phase=0, copies=3, erased=16, uncorrectable=0, flags=0b111000)),
        (sector(5, errors=every(4), defect_blocks=[3, 60], unlocked_blocks=[20, 90],
                broken_resyncs=[10, 111, 119]),
         dict(phase=4, copies=3, erased=7, uncorrectable=0, flags=0b111000)),
    ]),
    "beyond": (2, [
        (sector(6, defect_runs=[(0, 16)], errors=every(2)),
         dict(phase=2, copies=3, erased=17, uncorrectable=20, flags=0b111000)),
        (sector(7, defect_runs=[(100, 114)], errors={codeword: 1 for codeword in range(10)}),
         dict(phase=2, copies=3, erased=15, uncorrectable=10, flags=0b111000)),
    ]),
    "slip": (1, [
        (sector(8, slips=[(30, 100, 1), (50, 10, -3), (70, 50, -1), (100, 120, 2)]),
         dict(phase=1, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
        (sector(9, slips=[(110, 200, 4)]),
         dict(phase=0, copies=3, erased=9, uncorrectable=0, flags=0b111000)),
    ]),
    "coast": (4, [
        (sector(10, errors=every(3), drift=3),
         dict(phase=4, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
        (sector(11, mark_damaged=True, crc_damaged=[0], errors=every(2)),
         dict(phase=None, copies=2, erased=0, uncorrectable=0, flags=0b110001)),
        (sector(12, address_mark_damaged=[0], crc_damaged=[2], errors=every(1)),
         dict(phase=1, copies=1, erased=0, uncorrectable=0, flags=0b101000)),
    ]),
    "cut": (3, [
        (sector(13, cut_at=40),
         dict(phase=3, copies=3, erased=80, uncorrectable=20, flags=0b111100)),
        (sector(14, sync_damaged=True),
         dict(phase=3, copies=3, erased=120, uncorrectable=20, flags=0b111110)),
        (sector(15, errors=every(1)),
         dict(phase=3, copies=3, erased=0, uncorrectable=0, flags=0b111000)),
    ]),
}


def build(name):
    phase, plans = CASES[name]
    writer = ChannelWriter(layout.CYCLE_BITS * IDLE_CYCLES + phase)
    images = [writer.add(plan) for plan, _ in plans]
    stream = writer.finish()
    return stream, images, [expected for _, expected in plans], predict(stream)


def check(name, images, expectations, prediction):
    if len(prediction.sectors) != len(images):
        raise AssertionError(f"{name}: {len(prediction.sectors)} sectors read, {len(images)} written")
    for index, (image, expected, record, result) in enumerate(
            zip(images, expectations, prediction.sectors, prediction.results)):
        where = f"{name} sector {index}"
        found = dict(phase=record.phase, copies=sum(record.copies_good), erased=result.erased_blocks,
                     uncorrectable=len(result.uncorrectable), flags=result.trailer >> 10)
        if found != expected:
            raise AssertionError(f"{where}: expected {expected}, model gives {found}")

        # every codeword reported correctable must hold the written data
        for codeword in range(layout.CODEWORDS):
            if codeword in result.uncorrectable:
                continue
            if result.codeword(codeword) != image.codewords[codeword]:
                raise AssertionError(f"{where}: codeword {codeword} miscorrected")

        # a found mark must start the sector where it was written
        if record.phase is not None and record.start != image.start:
            raise AssertionError(f"{where}: mark found at bit {record.start}, written at {image.start}")


def write_lines(path, lines):
    with open(path, "w") as target:
        target.write("".join(line + "\n" for line in lines))


def write_all(out, names=()):
    for name in names or CASES:
        print(f"case {name}: building", flush=True)
        stream, images, expectations, prediction = build(name)
        check(name, images, expectations, prediction)

        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        channel_lines = [f"{value:02x}" for value in stream.lines()]
        expected_lines = [f"{word:04x}" for word in prediction.bus]
        write_lines(os.path.join(folder, "channel.hex"), channel_lines)
        write_lines(os.path.join(folder, "expected.hex"), expected_lines)
        write_lines(os.path.join(folder, "length.hex"), [f"{len(channel_lines):08x}", f"{len(expected_lines):08x}"])
        write_lines(os.path.join(folder, "status.hex"),
                    [f"{address:02x}{prediction.registers[register]:04x}" for address, register in REGISTERS])
        print(f"case {name}: {len(prediction.sectors)} sectors, {len(channel_lines)} channel lines, "
              f"{len(expected_lines)} bus words", flush=True)
