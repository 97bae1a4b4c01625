"""Bit order of codewords, beats, header and flit, and the alignment marker."""

import rs

SYMBOL_BITS = 10
BEAT_BITS = 80
CODEWORD_BITS = rs.N * SYMBOL_BITS
BEATS = CODEWORD_BITS // BEAT_BITS
FLIT_BEATS = 64
HEADER_BITS = 20
MESSAGE_BITS = rs.K * SYMBOL_BITS
BEAT_MASK = (1 << BEAT_BITS) - 1

ALIGNMENT_MARKER = 0xC16821E29B5D3A0F7C94
SLICE_BITS = 16
MARKER_TOLERANCE = 8


def to_bits(word):
    """Codeword (c_543 first) as one integer whose MSB is transmitted bit 0."""
    value = 0
    for symbol in word:
        value = (value << SYMBOL_BITS) | symbol
    return value


def from_bits(value, symbols=rs.N):
    mask = (1 << SYMBOL_BITS) - 1
    return [(value >> (SYMBOL_BITS * (symbols - 1 - m))) & mask for m in range(symbols)]


def field(value, first_bit, width, total=CODEWORD_BITS):
    """Bits first_bit .. first_bit+width-1 in transmission order, first bit as MSB."""
    return (value >> (total - first_bit - width)) & ((1 << width) - 1)


def beats(word):
    value = to_bits(word)
    return [field(value, BEAT_BITS * k, BEAT_BITS) for k in range(BEATS)]


def from_beats(beat_list):
    value = 0
    for beat in beat_list:
        value = (value << BEAT_BITS) | beat
    return from_bits(value)


def header(word):
    return field(to_bits(word), 0, HEADER_BITS)


def flit_beats(word):
    value = to_bits(word)
    return [field(value, HEADER_BITS + BEAT_BITS * j, BEAT_BITS) for j in range(FLIT_BEATS)]


def marker_codeword():
    message = from_bits(ALIGNMENT_MARKER, BEAT_BITS // SYMBOL_BITS) + [0] * (rs.K - BEAT_BITS // SYMBOL_BITS)
    return rs.encode(message)


def raw_beats(stream_bits, length_bits):
    """Cut a bit stream (MSB first, length_bits long) into whole 80-bit raw beats."""
    count = length_bits // BEAT_BITS
    return [field(stream_bits, BEAT_BITS * r, BEAT_BITS, length_bits) for r in range(count)]


def marker_checks(marker=ALIGNMENT_MARKER):
    """Distances of the marker to its own shifts; returns a dict of the worst cases."""
    width = BEAT_BITS
    mask = (1 << width) - 1
    slice_value = marker >> (width - SLICE_BITS)

    # exact slice at other offsets, zeros after the marker (the marker message continues with zeros)
    padded = marker << width
    slice_hits = [s for s in range(1, width)
                  if (padded >> (2 * width - SLICE_BITS - s)) & 0xFFFF == slice_value]

    cyclic = min(bin(marker ^ (((marker << s) | (marker >> (width - s))) & mask)).count("1")
                 for s in range(1, width))

    # later offset: the window sees the marker tail followed by zeros
    later = min(bin(marker ^ ((marker << s) & mask)).count("1") for s in range(1, width))

    # earlier offset: the window sees s unknown bits, then the marker head
    earlier_worst = min(bin((marker & (mask >> s)) ^ (marker >> s)).count("1") for s in range(1, width))
    earlier_shift = min(range(1, width),
                        key=lambda s: bin((marker & (mask >> s)) ^ (marker >> s)).count("1"))
    earlier_zero = min(bin(marker ^ (marker >> s)).count("1") for s in range(1, width))

    passed = not slice_hits and cyclic > MARKER_TOLERANCE and later > MARKER_TOLERANCE \
        and earlier_zero > MARKER_TOLERANCE
    return {"slice_hits": slice_hits, "cyclic_min": cyclic, "later_zero_fill_min": later,
            "earlier_zero_fill_min": earlier_zero, "earlier_overlap_min": earlier_worst,
            "earlier_overlap_shift": earlier_shift, "passed": passed}
