# RLL(1,7) code

BASIC = {
    0b00: (1, 0, 1),
    0b01: (1, 0, 0),
    0b10: (0, 0, 1),
    0b11: (0, 1, 0),
}

SUBSTITUTION = {
    (0b00, 0b00): (1, 0, 1, 0, 0, 0),
    (0b00, 0b01): (1, 0, 0, 0, 0, 0),
    (0b10, 0b00): (0, 0, 1, 0, 0, 0),
    (0b10, 0b01): (0, 1, 0, 0, 0, 0),
}

DECODE_BASIC = {word: pair for pair, word in BASIC.items()}


def pairs(data):
    for byte in data:
        for shift in (6, 4, 2, 0):
            yield (byte >> shift) & 3


def encode(data):
    source = list(pairs(data))
    bits = []
    index = 0
    while index < len(source):
        if index + 1 < len(source) and (source[index], source[index + 1]) in SUBSTITUTION:
            bits.extend(SUBSTITUTION[(source[index], source[index + 1])])
            index += 2
        else:
            bits.extend(BASIC[source[index]])
            index += 1
    return bits


def decode_word(previous, current, following):
    if current == (0, 0, 0):
        return 0b01 if previous in ((1, 0, 0), (0, 1, 0)) else 0b00
    if following == (0, 0, 0):
        return 0b00 if current in ((1, 0, 1), (1, 0, 0)) else 0b10
    return DECODE_BASIC.get(current, 0b00)


def decode(bits):
    if len(bits) % 12:
        raise ValueError("RLL input must hold whole bytes of 12 channel bits")
    words = [tuple(bits[i:i + 3]) for i in range(0, len(bits), 3)]

    # decode each word with its neighbours inside the field
    pair_values = []
    for index, word in enumerate(words):
        previous = words[index - 1] if index > 0 else None
        following = words[index + 1] if index + 1 < len(words) else None
        pair_values.append(decode_word(previous, word, following))

    data = []
    for index in range(0, len(pair_values), 4):
        byte = 0
        for pair in pair_values[index:index + 4]:
            byte = (byte << 2) | pair
        data.append(byte)
    return data


def constraint_violation(bits, shortest=1, longest=7):
    # return the index of the first bit that breaks (d, k), or None
    zeros = 0
    seen_one = False
    for index, bit in enumerate(bits):
        if bit:
            if seen_one and zeros < shortest:
                return index
            zeros = 0
            seen_one = True
        else:
            zeros += 1
            if zeros > longest:
                return index
    return None
