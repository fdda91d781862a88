"""Payload streams and monitors"""

BEAT_BITS = 128
COUNTER_MAX = (1 << 48) - 1


def pack(words, payload_bits):
    """Pack words densely into 128-bit beats, the last beat zero-filled"""
    stream = 0
    for n, word in enumerate(words):
        stream |= (word & ((1 << payload_bits) - 1)) << (n * payload_bits)
    total = len(words) * payload_bits
    count = (total + BEAT_BITS - 1) // BEAT_BITS
    return [(stream >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1) for b in range(count)]


def unpack(beats, payload_bits):
    """Cut beats into whole words, dropping an incomplete last word"""
    stream = 0
    for b, beat in enumerate(beats):
        stream |= beat << (BEAT_BITS * b)
    count = len(beats) * BEAT_BITS // payload_bits
    return [(stream >> (n * payload_bits)) & ((1 << payload_bits) - 1) for n in range(count)]


def saturate(value):
    return min(value, COUNTER_MAX)


def histogram(amplitude_words):
    counts = [0] * 4
    for word in amplitude_words:
        for a in range(64):
            counts[(word >> (2 * a)) & 3] += 1
    return [saturate(c) for c in counts]


def rx_counters(results):
    totals = [0] * 4
    for result in results:
        totals[0] += result.invalid_bottom
        totals[1] += result.invalid_middle
        totals[2] += result.invalid_top
        totals[3] += result.length_error
    return [saturate(c) for c in totals]
