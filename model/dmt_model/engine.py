from dataclasses import dataclass, field

from .constants import (BEATS_PER_WORD, FRAME_BEATS, FRAME_SAMPLES, LINK_BITS,
                        SAMPLE_BITS, SAMPLES_PER_BEAT, STREAM_BITS)
from .filter import check_coefficients, prefix, resolve_taps, stitch, tail
from .fixed import check, pack_fields, unpack_fields
from .mapper import expected_beats, loading_total, spectrum
from .quantizer import quantizer
from .tables import table_words, unpack_entry
from .transform import inverse_transform

KINDS = ("real", "skip", "empty")


@dataclass
class Frame:
    """Outputs of one engine frame: 288 quantized samples, the tail and the status flags."""
    kind: str
    samples: list
    tail: list
    mismatch: bool = False
    parity_error: bool = False
    points: list = field(default_factory=list)
    spectrum: list = field(default_factory=list)
    transformed: list = field(default_factory=list)
    filtered: list = field(default_factory=list)
    tail_filtered: list = field(default_factory=list)

    @property
    def sof(self):
        """True when the frame raises smp_sof (real and zero symbols)."""
        return self.kind != "empty"

    @property
    def beats(self):
        """36 lists of eight samples, beat b holding samples 8b..8b+7."""
        return [self.samples[SAMPLES_PER_BEAT * b:SAMPLES_PER_BEAT * (b + 1)]
                for b in range(FRAME_BEATS)]

    def smp_words(self):
        """smp_data of the 36 beats, sample 0 of a beat in bits 9:0."""
        return [pack_samples(beat) for beat in self.beats]

    def tail_word(self):
        """tail_data after this frame, tail sample j in bits 10j+9:10j."""
        return pack_samples(self.tail)


def pack_samples(samples, bits=SAMPLE_BITS):
    """Pack signed samples into one word, the first in the lowest bits."""
    return pack_fields(samples, bits)


def unpack_samples(word, count, bits=SAMPLE_BITS):
    """Signed samples of a packed word, the first from the lowest bits."""
    return unpack_fields(word, count, bits)


def zero_frame(kind="skip", taps=None):
    """Frame of zeros: a skipped symbol ('skip', with smp_sof) or an idle frame ('empty')."""
    taps = resolve_taps(taps)
    return Frame(kind, [0] * FRAME_SAMPLES, [0] * (taps - 1))


def engine_frame(bits, table, coefs, kind="real", taps=None, beat_count=None,
                 rounding="truncate"):
    """One engine frame of a symbol's bit list, table, coefficients and kind real/skip/empty."""
    if kind not in KINDS:
        raise ValueError(f"kind {kind!r} not one of {KINDS}")
    taps = resolve_taps(taps)
    coefs = check_coefficients(coefs, taps)
    if kind != "real":
        return zero_frame(kind, taps)

    if beat_count is None:
        beat_count = words_for(len(bits)) * BEATS_PER_WORD
    received = list(bits[:beat_count * LINK_BITS])
    words = table_words(table)
    values, parity_error, points, entries = spectrum(received, words)
    mismatch = expected_beats(loading_total([e.loading for e in entries])) != beat_count

    samples = inverse_transform(values)
    frame = prefix(samples)
    filtered = stitch(frame, coefs)
    tail_filtered = tail(frame, coefs)
    quantize = quantizer(rounding)
    return Frame(kind,
                 [check(quantize(y), SAMPLE_BITS, "sample") for y in filtered],
                 [check(quantize(y), SAMPLE_BITS, "sample") for y in tail_filtered],
                 mismatch, parity_error, points, values, samples, filtered, tail_filtered)


def engine_frame_from_beats(beats, table, coefs, kind="real", taps=None, rounding="truncate"):
    """engine_frame of a symbol given as the 32-bit link beats the engine received."""
    return engine_frame(beats_to_bits(beats, LINK_BITS), table, coefs, kind, taps,
                        beat_count=len(beats), rounding=rounding)


def words_for(bit_count):
    """Number of 256-bit stream words that carry bit_count bits."""
    return -(-bit_count // STREAM_BITS)


def bits_to_words(bits, width, count=None):
    """Integers of width bits each from a bit list, bit 0 first, zero padded to count words."""
    if count is None:
        count = -(-len(bits) // width)
    if len(bits) > count * width:
        raise ValueError(f"{len(bits)} bits do not fit {count} words of {width}")
    words = []
    for index in range(count):
        word = 0
        for offset, bit in enumerate(bits[index * width:(index + 1) * width]):
            word |= (bit & 1) << offset
        words.append(word)
    return words


def beats_to_bits(words, width=LINK_BITS):
    """Bit list of a sequence of words, bit 0 of the first word first."""
    return [word >> offset & 1 for word in words for offset in range(width)]


def stream_words(bits, word_count=None):
    """256-bit stream words of one symbol's bits, padded with zeros to whole words."""
    return bits_to_words(bits, STREAM_BITS, word_count)


def link_beats(bits, word_count=None):
    """32-bit link beats of one symbol's bits, padded to whole 256-bit words."""
    words = stream_words(bits, word_count)
    return [word >> (LINK_BITS * i) & 0xFFFFFFFF for word in words for i in range(BEATS_PER_WORD)]


def symbol_length(table):
    """Bits a symbol carries under a table (the sum of its loadings)."""
    return loading_total([unpack_entry(word)[0].loading for word in table_words(table)])


def random_bits(count, rng):
    """List of count random bits drawn from a random.Random."""
    value = rng.getrandbits(count) if count else 0
    return [value >> i & 1 for i in range(count)]

