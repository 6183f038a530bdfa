#!/usr/bin/env python3
# Scarba-ODC reference model

import argparse
import os
import random
import sys
from dataclasses import dataclass

# keep compiled files out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel as layout
import rs
from core import Core
from read_path import ReadConfig, ReadPath

REGISTERS = (
    (0x11, "SECTORS_READ"),
    (0x12, "MARKS_MISSED"),
    (0x13, "LAST_TRACK"),
    (0x14, "LAST_SECTOR"),
    (0x15, "FIFO_DROPPED"),
    (0x20, "IRQ_PENDING"),
    (0x21, "SECTORS_STREAMED"),
    (0x22, "SECTORS_BAD"),
    (0x23, "CORRECTED_BYTES"),
    (0x24, "LAST_TRAILER"),
    (0x26, "OVERRUNS"),
)


@dataclass
class Prediction:
    sectors: list
    results: list
    fifo: list
    bus: list
    registers: dict


def predict(stream, config=None):
    path = ReadPath(stream, config)
    sectors = path.run()
    fifo = [word for sector in sectors for word in sector.words]
    core = Core()
    core.receive(fifo)
    bus = [word for result in core.results for word in result.burst()]

    # read-domain and core-domain status
    last = sectors[-1].id_fields if sectors else [0, 0, 0, 0]
    registers = {
        "SECTORS_READ": path.starts & 0xFFFF,
        "MARKS_MISSED": sum(sector.coasted for sector in sectors) & 0xFFFF,
        "LAST_TRACK": (last[0] << 8) | last[1],
        "LAST_SECTOR": (last[2] << 8) | last[3],
        "FIFO_DROPPED": 0,
        "IRQ_PENDING": core.status.irq_pending,
        "SECTORS_STREAMED": core.status.sectors_streamed,
        "SECTORS_BAD": core.status.sectors_bad,
        "CORRECTED_BYTES": core.status.corrected_bytes,
        "LAST_TRAILER": core.status.last_trailer,
        "OVERRUNS": core.status.overruns,
    }
    return Prediction(sectors, core.results, fifo, bus, registers)


def read_hex(path):
    with open(path) as source:
        return [int(line.split("//")[0], 16) for line in source if line.split("//")[0].strip()]


def describe(prediction):
    lines = []
    for index, (sector, result) in enumerate(zip(prediction.sectors, prediction.results)):
        phase = "coasted" if sector.coasted else f"phase {sector.phase}"
        lines.append(
            f"sector {index}: start cycle {sector.start_cycle} ({phase}), id {sector.id_word:08x}, "
            f"copies {sum(sector.copies_good)}, f {result.erased_blocks}, "
            f"uncorrectable {len(result.uncorrectable)}, corrected bytes {result.corrected_bytes}, "
            f"trailer {result.trailer:04x}")
    for name, value in prediction.registers.items():
        lines.append(f"{name} {value:04x}")
    return lines


def miscorrection_statistic(trials, seed):
    generator = random.Random(seed)
    caught = 0
    roots_only = 0
    roots_and_length = 0
    for trial in range(trials):
        data = [generator.randrange(256) for _ in range(rs.DATA_LENGTH)]
        codeword = rs.encode(data)
        positions = generator.sample(range(rs.LENGTH), 16)
        erasures, error = positions[:15], positions[15]

        # zero the erased bytes and add one error
        received = list(codeword)
        for block in erasures:
            received[block] = 0
        received[error] ^= generator.randrange(1, 256)

        if not rs.decode(received, erasures).correctable:
            caught += 1
        result = rs.decode(received, erasures, rules=("roots",))
        if result.correctable and result.codeword != codeword:
            roots_only += 1
        result = rs.decode(received, erasures, rules=("roots", "length"))
        if result.correctable and result.codeword != codeword:
            roots_and_length += 1
    return caught, roots_only, roots_and_length


def main():
    parser = argparse.ArgumentParser(description="Scarba-ODC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases_command = commands.add_parser("cases", help="write the case files")
    cases_command.add_argument("--out", default=os.path.join("tests", "cases"))
    cases_command.add_argument("names", nargs="*")
    predict_command = commands.add_parser("predict", help="predict the outputs of a channel.hex file")
    predict_command.add_argument("channel")
    predict_command.add_argument("--fifo", action="store_true", help="print the rd_fifo words")
    predict_command.add_argument("--bus", action="store_true", help="print the bus words")
    statistic_command = commands.add_parser("statistic", help="f = 15 plus one error against each rule set")
    statistic_command.add_argument("--trials", type=int, default=10000)
    statistic_command.add_argument("--seed", type=int, default=15)
    arguments = parser.parse_args()

    if arguments.command == "cases":
        import cases
        cases.write_all(arguments.out, arguments.names)

    elif arguments.command == "predict":
        prediction = predict(layout.Channel.from_lines(read_hex(arguments.channel)))
        for line in describe(prediction):
            print(line)
        if arguments.fifo:
            for kind, data in prediction.fifo:
                print(f"{kind:02b} {data:08x}")
        if arguments.bus:
            for word in prediction.bus:
                print(f"{word:04x}")

    elif arguments.command == "statistic":
        caught, roots_only, roots_and_length = miscorrection_statistic(arguments.trials, arguments.seed)
        trials = arguments.trials
        print(f"f = 15 plus one error, {trials} codewords, seed {arguments.seed}")
        print(f"all rules: uncorrectable {caught} of {trials}")
        print(f"root count alone: miscorrected {roots_only} ({100.0 * roots_only / trials:.1f}%)")
        print(f"root count and length: miscorrected {roots_and_length} "
              f"({100.0 * roots_and_length / trials:.1f}%)")
        if caught != trials:
            sys.exit(1)


if __name__ == "__main__":
    main()
