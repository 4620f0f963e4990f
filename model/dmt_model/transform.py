import math

from .constants import (DATA_BITS, PAIR_BITS, ROTATED_BITS, SUBCARRIERS,
                        TWIDDLE_ONE, TWIDDLE_SHIFT, X_BITS, Z_BITS)
from .fixed import check, check_complex, pack_fields

LANES = 4
LANE_POINTS = 32
LANE_STAGES = 5


def twiddle_coefficients(index, size):
    """Integer pair (C, S) = round(1024 cos, 1024 sin) of angle 2 pi index / size."""
    angle = 2 * math.pi * (index % size) / size
    return round(TWIDDLE_ONE * math.cos(angle)), round(TWIDDLE_ONE * math.sin(angle))


def twiddle(value, index, size):
    """value * e^{+j 2 pi index / size} with Q1.10 coefficients, each component floored."""
    cosine, sine = twiddle_coefficients(index, size)
    real, imag = value
    return ((real * cosine - imag * sine) >> TWIDDLE_SHIFT,
            (real * sine + imag * cosine) >> TWIDDLE_SHIFT)


def pair(spectrum):
    """Points Z[0..127] = (E + jT) / 2 of the half spectrum X[0..127]."""
    result = [(0, 0)]
    for k in range(1, SUBCARRIERS):
        upper = check_complex(spectrum[k], X_BITS, "X")
        mirror = spectrum[SUBCARRIERS - k]
        mirror = (mirror[0], -mirror[1])
        even = check_complex((upper[0] + mirror[0], upper[1] + mirror[1]), PAIR_BITS, "E")
        odd = check_complex((upper[0] - mirror[0], upper[1] - mirror[1]), PAIR_BITS, "D")
        rotated = check_complex(twiddle(odd, k, 2 * SUBCARRIERS), ROTATED_BITS, "T")
        result.append(check_complex(((even[0] - rotated[1]) >> 1,
                                     (even[1] + rotated[0]) >> 1), Z_BITS, "Z"))
    return result


def four_point(values):
    """Exact four-point inverse DFT (Y0, Y1, Y2, Y3) of V0..V3."""
    v0, v1, v2, v3 = values
    u0 = (v0[0] + v2[0], v0[1] + v2[1])
    d0 = (v0[0] - v2[0], v0[1] - v2[1])
    u1 = (v1[0] + v3[0], v1[1] + v3[1])
    d1 = (-(v1[1] - v3[1]), v1[0] - v3[0])
    return [check_complex(y, DATA_BITS, "Y step 1") for y in (
        (u0[0] + u1[0], u0[1] + u1[1]),
        (d0[0] + d1[0], d0[1] + d1[1]),
        (u0[0] - u1[0], u0[1] - u1[1]),
        (d0[0] - d1[0], d0[1] - d1[1]))]


def bit_reverse(value, bits):
    """value with its low bits in reverse order."""
    return int(format(value, f"0{bits}b")[::-1], 2)


def lane_rotation(stage, position):
    """What follows a lane stage at a position: 'j', a twiddle (index, size), or None."""
    a0, a1, a2, a3, a4 = (position >> (4 - n) & 1 for n in range(LANE_STAGES))
    if stage == 0:
        return "j" if a0 and a1 else None
    if stage == 1:
        return ((4 * a2 + 2 * a3 + a4) * (a0 + 2 * a1), LANE_POINTS)
    if stage == 2:
        return "j" if a2 and a3 else None
    if stage == 3:
        return (a4 * (a2 + 2 * a3), 8)
    return None


def lane_transform(sequence):
    """32-point radix-2^2 DIF inverse DFT of one lane, halved each stage, in natural order."""
    values = list(sequence)
    for stage in range(LANE_STAGES):
        half = 16 >> stage
        for base in range(0, LANE_POINTS, 2 * half):
            for i in range(half):
                a = values[base + i]
                b = values[base + i + half]
                total = (check(a[0] + b[0], DATA_BITS + 1, "step 3 sum"),
                         check(a[1] + b[1], DATA_BITS + 1, "step 3 sum"))
                difference = (check(a[0] - b[0], DATA_BITS + 1, "step 3 sum"),
                              check(a[1] - b[1], DATA_BITS + 1, "step 3 sum"))
                values[base + i] = check_complex(
                    (total[0] >> 1, total[1] >> 1), DATA_BITS, f"step 3 stage {stage}")
                values[base + i + half] = check_complex(
                    (difference[0] >> 1, difference[1] >> 1), DATA_BITS, f"step 3 stage {stage}")
        if stage == LANE_STAGES - 1:
            break
        for position in range(LANE_POINTS):
            rotation = lane_rotation(stage, position)
            value = values[position]
            if rotation == "j":
                value = (-value[1], value[0])
            elif rotation is not None:
                value = twiddle(value, *rotation)
            values[position] = check_complex(value, DATA_BITS, f"step 3 rotation {stage}")
    return [values[bit_reverse(a, 5)] for a in range(LANE_POINTS)]


def inverse_transform(spectrum):
    """Samples x[0..255] (16-bit) of the half spectrum X[0..127], scaled by 1/64."""
    points = pair(spectrum)
    lanes = [[None] * LANE_POINTS for _ in range(LANES)]
    for k1 in range(LANE_POINTS):
        outputs = four_point([points[k1 + LANE_POINTS * k2] for k2 in range(LANES)])
        for b in range(LANES):
            rotated = outputs[b] if b == 0 else twiddle(outputs[b], b * k1, SUBCARRIERS)
            lanes[b][k1] = check_complex(rotated, DATA_BITS, "Y step 2")
    lane_outputs = [lane_transform(lane) for lane in lanes]
    samples = []
    for a in range(LANE_POINTS):
        for b in range(LANES):
            samples += lane_outputs[b][a]
    return [check(sample, DATA_BITS, "x") for sample in samples]


def bank_words(samples):
    """Reorder bank words (bank0, bank1): word a holds x[8a..8a+3] and x[8a+4..8a+7]."""
    bank0 = [pack_fields(samples[8 * a:8 * a + 4], DATA_BITS) for a in range(LANE_POINTS)]
    bank1 = [pack_fields(samples[8 * a + 4:8 * a + 8], DATA_BITS) for a in range(LANE_POINTS)]
    return bank0, bank1


def twiddle_table():
    """Rows (use, size, index, C, S) of every twiddle the transform uses."""
    rows = [("pairing", 2 * SUBCARRIERS, k) for k in range(1, SUBCARRIERS)]
    rows += [("step 2", SUBCARRIERS, index) for index in sorted({b * k1 for b in (1, 2, 3)
                                                                for k1 in range(LANE_POINTS)})]
    for stage in (1, 3):
        used = {lane_rotation(stage, position) for position in range(LANE_POINTS)}
        rows += [("step 3",) + (size, index) for index, size in sorted(used)]
    return [(use, size, index) + twiddle_coefficients(index, size) for use, size, index in rows]
