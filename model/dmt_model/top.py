from dataclasses import dataclass

from .constants import (DAC_BITS, FRAME_BEATS, OVERLAP_BITS, SAMPLE_BITS, SAMPLES_PER_BEAT,
                        SLOT_SPACING, SLOTS)
from .engine import stream_words, words_for
from .filter import resolve_taps
from .fixed import check, pack_fields

DAC_MAX = (1 << (DAC_BITS - 1)) - 1
DAC_MIN = -DAC_MAX - 1


@dataclass
class DacCycle:
    """One cycle at the DAC pins: both lanes as 256-bit words, dac_sof, dac_valid and clips."""
    dac_a: int
    dac_b: int
    dac_sof: int
    dac_valid: bool
    clipped: int


def overlap_add(beat, tail):
    """Samples of a first beat (smp_sof) with the previous slot's tail added to its first TAPS-1."""
    result = list(beat)
    for n, value in enumerate(tail):
        result[n] = check(check(result[n], SAMPLE_BITS, "sample")
                          + check(value, SAMPLE_BITS, "sample"), OVERLAP_BITS, "overlap sum")
    return result


def clip(value):
    """Saturate to the 8-bit DAC range [-128, 127]."""
    return max(DAC_MIN, min(DAC_MAX, value))


def combine(low, high):
    """Lane samples (clip(lo + hi), clip(lo - hi)) of one beat and the number clipped."""
    lane_a = []
    lane_b = []
    clipped = 0
    for lo, hi in zip(low, high):
        for total, lane in ((lo + hi, lane_a), (lo - hi, lane_b)):
            lane.append(clip(total))
            clipped += clip(total) != total
    return lane_a, lane_b, clipped


def pack_dac_word(slot_samples):
    """256-bit DAC word of four slots' beats, slot k sample i in bits 64k+8i+7:64k+8i."""
    return pack_fields([sample for samples in slot_samples for sample in samples], DAC_BITS)


def subband_beats(schedule, index, subband, taps):
    """36 beats of one entry's frame in one subband after overlap-add; zeros when idle."""
    frame = schedule[index][subband]
    if frame is None:
        return [[0] * SAMPLES_PER_BEAT] * FRAME_BEATS
    beats = frame.beats
    if frame.sof:
        previous = schedule[index - 1][subband] if index > 0 else None
        tail = previous.tail if previous is not None else [0] * (taps - 1)
        beats[0] = overlap_add(beats[0], tail)
    return beats


def dac_stream(schedule, taps=None):
    """DAC cycles of (lo, hi) frames in schedule order; entry i is slot i mod 4 from cycle 9i."""
    taps = resolve_taps(taps)
    beats = [[subband_beats(schedule, index, subband, taps) for subband in range(2)]
             for index in range(len(schedule))]
    carries = [any(frame is not None and frame.sof for frame in entry) for entry in schedule]
    length = SLOT_SPACING * (len(schedule) - 1) + FRAME_BEATS if schedule else 0
    idle = [0] * SAMPLES_PER_BEAT
    cycles = []
    for cycle in range(length):
        lanes_a = []
        lanes_b = []
        sof = 0
        valid = False
        clipped = 0
        for slot in range(SLOTS):
            low = high = idle
            index = slot + SLOTS * max(0, (cycle - SLOT_SPACING * slot) // FRAME_BEATS)
            beat = cycle - SLOT_SPACING * index
            if index < len(schedule) and 0 <= beat < FRAME_BEATS:
                low = beats[index][0][beat]
                high = beats[index][1][beat]
                valid |= carries[index]
                if carries[index] and beat == 0:
                    sof |= 1 << slot
            lane_a, lane_b, count = combine(low, high)
            lanes_a.append(lane_a)
            lanes_b.append(lane_b)
            clipped += count
        cycles.append(DacCycle(pack_dac_word(lanes_a), pack_dac_word(lanes_b), sof, valid,
                               clipped))
    return cycles


def pair_words(low_bits, high_bits, words_low, words_high):
    """Stream words (word, bs_sof) of one symbol pair, the lo symbol's words first."""
    for bits, count in ((low_bits, words_low), (high_bits, words_high)):
        if words_for(len(bits)) > count:
            raise ValueError(f"{len(bits)} bits need more than {count} words")
    words = stream_words(low_bits, words_low) + stream_words(high_bits, words_high)
    return [(word, index == 0) for index, word in enumerate(words)]
