import random
import sys

DATA_BITS = 48
CHECK_BITS = 6
WORD_BITS = DATA_BITS + CHECK_BITS + 1
PARITY_BIT = WORD_BITS - 1

NO_ERROR = "none"
CORRECTED = "single"
UNCORRECTABLE = "double"


def _positions():
    positions = []
    value = 3
    while len(positions) < DATA_BITS:
        if value & (value - 1):
            positions.append(value)
        value += 1
    return positions


POSITIONS = _positions()
DATA_AT_POSITION = {position: bit for bit, position in enumerate(POSITIONS)}
CHECK_MASKS = [
    sum(1 << bit for bit, position in enumerate(POSITIONS) if position >> j & 1)
    for j in range(CHECK_BITS)
]
DATA_MASK = (1 << DATA_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1


def check_bits(data):
    bits = 0
    for j, mask in enumerate(CHECK_MASKS):
        bits |= ((data & mask).bit_count() & 1) << j
    return bits


def encode(data):
    if data < 0 or data > DATA_MASK:
        raise ValueError("data must be a 48-bit unsigned value")
    word = data | check_bits(data) << DATA_BITS
    return word | (word.bit_count() & 1) << PARITY_BIT


def decode(word):
    """Return (data, outcome) for a stored 55-bit word.

    An uncorrectable word returns its data bits as stored.
    """
    word &= WORD_MASK
    data = word & DATA_MASK
    syndrome = (word >> DATA_BITS & (1 << CHECK_BITS) - 1) ^ check_bits(data)
    odd = word.bit_count() & 1

    if not odd:
        return data, NO_ERROR if syndrome == 0 else UNCORRECTABLE
    if syndrome in DATA_AT_POSITION:
        return data ^ 1 << DATA_AT_POSITION[syndrome], CORRECTED
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, CORRECTED
    return data, UNCORRECTABLE


def self_check(seed=1, words=8):
    generator = random.Random(seed)
    for _ in range(words):
        data = generator.getrandbits(DATA_BITS)
        word = encode(data)
        if decode(word) != (data, NO_ERROR):
            return False

        for i in range(WORD_BITS):
            if decode(word ^ 1 << i) != (data, CORRECTED):
                return False

        for i in range(WORD_BITS):
            for j in range(i + 1, WORD_BITS):
                if decode(word ^ 1 << i ^ 1 << j)[1] != UNCORRECTABLE:
                    return False
    return True


if __name__ == "__main__":
    passed = self_check()
    print("secded self-check", "passed" if passed else "FAILED")
    sys.exit(0 if passed else 1)
