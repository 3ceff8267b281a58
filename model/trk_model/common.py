"""Shared integer helpers of the reference model."""

CELLS = 32
HALF = 17


def bitrev5(k):
    result = 0
    for bit in range(5):
        if k & (1 << bit):
            result |= 1 << (4 - bit)
    return result


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_round(value, shift):
    """Arithmetic shift right by `shift` with round half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def redundant_bits(value, bits):
    """Leading bits of a `bits`-wide two's complement value that only repeat its sign."""
    if value < 0:
        value = ~value
    count = 0
    for position in range(bits - 2, -1, -1):
        if value & (1 << position):
            break
        count += 1
    return count
