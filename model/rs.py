# RS(120,104) encoder and decoder

from dataclasses import dataclass, field

import gf

LENGTH = 120
DATA_LENGTH = 104
PARITY_LENGTH = 16
RULES = ("roots", "degree", "length")


def build_generator():
    generator = [1]
    for power in range(PARITY_LENGTH):
        generator = gf.poly_mul(generator, [gf.alpha(power), 1])
    return generator


GENERATOR = build_generator()


def locator(block):
    return gf.alpha(LENGTH - 1 - block)


def encode(data):
    if len(data) != DATA_LENGTH:
        raise ValueError(f"a codeword takes {DATA_LENGTH} data bytes, not {len(data)}")

    # divide m(x) x^16 by g(x), highest power first
    remainder = [0] * PARITY_LENGTH
    for byte in data:
        feedback = byte ^ remainder[PARITY_LENGTH - 1]
        for power in range(PARITY_LENGTH - 1, 0, -1):
            remainder[power] = remainder[power - 1] ^ gf.mul(feedback, GENERATOR[power])
        remainder[0] = gf.mul(feedback, GENERATOR[0])

    return list(data) + remainder[::-1]


def syndromes(codeword):
    result = []
    for power in range(PARITY_LENGTH):
        root = gf.alpha(power)
        value = 0
        for byte in codeword:
            value = gf.mul(value, root) ^ byte
        result.append(value)
    return result


@dataclass
class Decoded:
    correctable: bool
    codeword: list
    corrections: list = field(default_factory=list)
    locator_degree: int = 0
    length: int = 0
    roots: int = 0
    reason: str = ""


def solve(syndrome, erasures):
    erased = len(erasures)

    # start from the erasure locator
    erasure_locator = [1]
    for block in erasures:
        erasure_locator = gf.poly_mul(erasure_locator, [1, locator(block)])
    errata = list(erasure_locator)
    previous = list(erasure_locator)
    length = erased

    # Berlekamp-Massey over the remaining syndromes
    for step in range(erased + 1, PARITY_LENGTH + 1):
        discrepancy = 0
        for power, coefficient in enumerate(errata):
            if step - 1 - power >= 0:
                discrepancy ^= gf.mul(coefficient, syndrome[step - 1 - power])

        shifted = [0] + previous
        if discrepancy == 0:
            previous = shifted
            continue

        update = gf.poly_add(errata, gf.poly_scale(shifted, discrepancy))
        if 2 * length <= step - 1 + erased:
            previous = gf.poly_scale(errata, gf.inverse(discrepancy))
            length = step + erased - length
        else:
            previous = shifted
        errata = update

    return errata[: gf.degree(errata) + 1], length


def decode(received, erasures=(), rules=RULES):
    erasures = sorted(set(erasures))
    erased = len(erasures)
    if erased > PARITY_LENGTH:
        return Decoded(False, list(received), reason="erasures")

    syndrome = syndromes(received)
    errata, length = solve(syndrome, erasures)
    locator_degree = gf.degree(errata)

    # evaluator: S(x) Lambda(x) mod x^16
    evaluator = gf.poly_mul(syndrome, errata)[:PARITY_LENGTH]
    slope = gf.derivative(errata)

    # search the 120 positions and take Forney values
    corrections = []
    roots = 0
    failed = False
    for block in range(LENGTH):
        position = locator(block)
        point = gf.inverse(position)
        if gf.evaluate(errata, point) != 0:
            continue
        roots += 1
        denominator = gf.evaluate(slope, point)
        if denominator == 0:
            failed = True
            continue
        value = gf.div(gf.mul(position, gf.evaluate(evaluator, point)), denominator)
        corrections.append((block, value))

    result = Decoded(False, list(received), corrections, locator_degree, length, roots)

    # apply the uncorrectable rules
    if failed:
        result.reason = "repeated root"
    elif "roots" in rules and roots != locator_degree:
        result.reason = "roots"
    elif "degree" in rules and 2 * locator_degree - erased > PARITY_LENGTH:
        result.reason = "degree"
    elif "length" in rules and length != locator_degree:
        result.reason = "length"
    else:
        result.correctable = True
        for block, value in corrections:
            result.codeword[block] ^= value
    return result
