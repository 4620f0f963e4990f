import itertools
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmt_model as m  # noqa: E402
from dmt_model import fixed  # noqa: E402
from dmt_model.transform import bit_reverse, lane_rotation  # noqa: E402

# Worst-case error of the fixed-point transform against x_true / 64, in output LSBs, for
# spectra within the pre-emphasis range (components up to 1920).
# Floors: a vector error at a lane's input reaches any output at most whole, since the lanes
# only average and rotate. The pairing's floors of T (under 1 per component, halved) and of Z
# (0.5) leave 1.42 per point, and step 1 sums four (5.66). Step 2's twiddle floor adds 1.42,
# each of the five lane stages 0.71 (3.54), and the general and octant lane twiddles 1.42 each.
# Rotations grow what they receive by at most 1.0006, so the floors give at most 13.5.
# Coefficients: the Q1.10 constants are off by up to 0.49 / 1024 per component. Their effect is
# a fixed linear map of the spectrum, whose worst case over the input range is COEFFICIENT_BOUND
# (test_coefficient_error_bound finds 5.23).
COEFFICIENT_BOUND = 5.3
FLOAT_TOLERANCE = 13.5 + COEFFICIENT_BOUND
INPUT_LIMIT = 1920

# Mean error: the halving floors lose 0.25 per component on average, and a constant error
# after lane stage s reaches the mean of the outputs halved by each later stage. The pairing's
# and the twiddles' floors add nothing to the mean over all outputs.
MEAN_ERROR = -0.25 * (1 + 1 / 2 + 1 / 4 + 1 / 8 + 1 / 16)

CORNERS = [(i, q) for i in (-15, 15) for q in (-15, 15)]
PE_CORNERS = [(r, i) for r in (-256, 255) for i in (-256, 255)]


# HELPERS

def random_table(rng, loading=None, extreme=False):
    table = []
    for _ in range(128):
        bits = rng.randint(0, 8) if loading is None else loading
        if extreme:
            table.append(m.Entry(bits, rng.choice((-256, 255)), rng.choice((-256, 255))))
        else:
            table.append(m.Entry(bits, rng.randint(-256, 255), rng.randint(-256, 255)))
    return table


def random_spectrum(rng):
    values = [(0, 0)]
    for _ in range(127):
        point = (rng.choice(range(-15, 16, 2)), rng.choice(range(-15, 16, 2)))
        values.append(m.pre_emphasis(point, rng.randint(-256, 255), rng.randint(-256, 255)))
    return values


def float_samples(spectrum):
    full = np.zeros(256, dtype=complex)
    for k in range(1, 128):
        full[k] = complex(*spectrum[k])
        full[256 - k] = np.conj(full[k])
    return np.real(np.fft.ifft(full)) * 256 / 64


def corner_bits(point):
    codes = []
    for level in point:
        index = (level + 15) // 2
        codes.append(index ^ (index >> 1))
    return [codes[0] >> i & 1 for i in range(4)] + [codes[1] >> i & 1 for i in range(4)]


def float_twiddle(index, size, quantized):
    if quantized:
        cosine, sine = m.twiddle_coefficients(index, size)
        return complex(cosine, sine) / 1024
    return np.exp(2j * np.pi * index / size)


def float_nodes(spectrum, quantized=False):
    """Float copy of the transform's structure, returning every stored node by name."""
    batch = spectrum.shape[0]
    k = np.arange(128)
    mirror = np.conj(spectrum[:, (128 - k) % 128])
    even = spectrum + mirror
    odd = spectrum - mirror
    even[:, 0] = 0
    odd[:, 0] = 0
    rotated = odd * np.array([float_twiddle(i, 256, quantized) for i in k])
    points = (even + 1j * rotated) / 2
    nodes = {"T": rotated, "Z": points}

    v = points.reshape(batch, 4, 32)
    u0 = v[:, 0] + v[:, 2]
    d0 = v[:, 0] - v[:, 2]
    u1 = v[:, 1] + v[:, 3]
    d1 = 1j * (v[:, 1] - v[:, 3])
    lanes = np.stack([u0 + u1, d0 + d1, u0 - u1, d0 - d1], axis=1)
    nodes["Y step 1"] = lanes.reshape(batch, 128).copy()
    lanes = lanes * np.array([[float_twiddle(b * k1, 128, quantized) for k1 in range(32)]
                              for b in range(4)])
    nodes["Y step 2"] = lanes.reshape(batch, 128).copy()

    for stage in range(5):
        half = 16 >> stage
        for base in range(0, 32, 2 * half):
            i = np.arange(half)
            a = lanes[:, :, base + i].copy()
            b = lanes[:, :, base + i + half].copy()
            lanes[:, :, base + i] = (a + b) / 2
            lanes[:, :, base + i + half] = (a - b) / 2
        nodes[f"step 3 stage {stage}"] = lanes.reshape(batch, 128).copy()
        if stage < 4:
            for position in range(32):
                rotation = lane_rotation(stage, position)
                if rotation == "j":
                    lanes[:, :, position] *= 1j
                elif rotation is not None:
                    lanes[:, :, position] *= float_twiddle(*rotation, quantized)
            nodes[f"step 3 rotation {stage}"] = lanes.reshape(batch, 128).copy()

    order = [bit_reverse(a, 5) for a in range(32)]
    z = lanes[:, :, order].transpose(0, 2, 1).reshape(batch, 128)
    samples = np.empty((batch, 256))
    samples[:, 0::2] = z.real
    samples[:, 1::2] = z.imag
    nodes["x"] = samples
    return nodes


def unit_spectra():
    """One row per input component: X[k] = 1 and X[k] = j for k = 1..127."""
    basis = np.zeros((254, 128), dtype=complex)
    for k in range(1, 128):
        basis[2 * k - 2, k] = 1
        basis[2 * k - 1, k] = 1j
    return basis


# MAPPER

def test_gray_decode_inverts_gray_code():
    for n in range(256):
        assert m.gray_decode(n ^ (n >> 1)) == n


@pytest.mark.parametrize("loading", range(9))
def test_constellation_shape(loading):
    bits_i = (loading + 1) // 2
    bits_q = loading // 2
    points = set()
    for value in range(1 << loading):
        bits = [value >> i & 1 for i in range(loading)]
        points.add(m.map_point(bits, 0, loading))
    levels_i = {2 * n - (1 << bits_i) + 1 for n in range(1 << bits_i)} if bits_i else {0}
    levels_q = {2 * n - (1 << bits_q) + 1 for n in range(1 << bits_q)} if bits_q else {0}
    assert points == set(itertools.product(levels_i, levels_q))
    assert len(points) == 1 << loading


@pytest.mark.parametrize("bits", range(1, 5))
def test_neighbouring_levels_differ_in_one_bit(bits):
    code_of = {m.axis_level(code, bits): code for code in range(1 << bits)}
    levels = sorted(code_of)
    for low, high in zip(levels, levels[1:]):
        assert high - low == 2
        assert bin(code_of[low] ^ code_of[high]).count("1") == 1


def test_mapper_bit_order():
    assert m.map_point([1], 0, 1) == (1, 0)
    assert m.map_point([0], 0, 1) == (-1, 0)
    assert m.map_point([1, 0], 0, 2) == (1, -1)
    assert m.map_point([0, 1], 0, 2) == (-1, 1)
    # 8-QAM: two I bits (LSB first), then one Q bit; I code 1 -> n 1 -> level -1
    assert m.map_point([1, 0, 1], 0, 3) == (-1, 1)
    # I code 0b0001 -> n 1 -> -13, Q code 0b1000 -> n 15 -> 15
    assert m.map_point([1, 0, 0, 0, 0, 0, 0, 1], 0, 8) == (-13, 15)
    assert m.map_point([], 0, 8) == (-15, -15)


def test_dc_forced_to_zero_and_consumes_its_bits():
    loadings = [8, 2] + [0] * 126
    bits = [1] * 8 + [1, 0]
    points = m.map_symbol(bits, loadings)
    assert points[0] == (0, 0)
    assert points[1] == (1, -1)
    table = [m.Entry(8, 255, -256)] + [m.Entry(2, 100, 0)] * 127
    frame = m.engine_frame(m.random_bits(8 + 254, random.Random(3)), table, m.pass_through())
    assert frame.points[0] == (0, 0)
    assert frame.spectrum[0] == (0, 0)
    # DC's 8 bits push 32 x 8 bits into a second stream word
    table = [m.Entry(8, 0, 0)] * 33 + [m.Entry(0, 0, 0)] * 95
    assert m.symbol_length(table) == 264
    assert not m.engine_frame([0] * 264, table, m.pass_through()).mismatch
    assert m.engine_frame([0] * 256, table, m.pass_through()).mismatch


def test_pre_emphasis_scaling():
    assert m.pre_emphasis((15, 15), -256, -256) == (0, -1920)
    assert m.pre_emphasis((1, 0), 7, -5) == (1, -2)
    assert m.pre_emphasis((-1, 0), 7, 0) == (-2, 0)


# TABLES

def test_entry_layout_and_parity():
    word = m.pack_entry(m.Entry(5, -1, 2))
    assert word == 0x5 | 0x1FF << 4 | 2 << 13
    word = m.pack_entry(m.Entry(1, 0, 0))
    assert word == 1 | 1 << 22
    rng = random.Random(5)
    for _ in range(200):
        entry = m.Entry(rng.randint(0, 8), rng.randint(-256, 255), rng.randint(-256, 255))
        word = m.pack_entry(entry)
        assert m.parity(word) == 0
        assert m.unpack_entry(word) == (entry, True)
        bit = rng.randrange(23)
        assert m.unpack_entry(word ^ 1 << bit)[1] is False


def test_ram_words_and_ring_registers():
    rng = random.Random(6)
    table = random_table(rng)
    ram0, ram1 = m.ram_words(table)
    words = m.table_words(table)
    assert ram0[3] == words[12] | words[13] << 23
    assert ram1[3] == words[14] | words[15] << 23
    assert all(word < 1 << 46 for word in ram0 + ram1)
    assert m.table_from_ram_words(ram0, ram1) == words
    data0, data1 = m.tab_data(m.pack_entry(m.Entry(3, -256, 255)))
    assert data0 == 3 | 0x100 << 4
    assert data1 == 0xFF | 1 << 15
    assert m.entry_from_tab_data(data0, data1) == m.pack_entry(m.Entry(3, -256, 255))
    assert m.entry_from_tab_data(0xF, 0) == m.pack_entry(m.Entry(8, 0, 0))


def test_parity_error_flagged_and_entry_used_as_read():
    rng = random.Random(7)
    table = random_table(rng, loading=4)
    bits = m.random_bits(m.symbol_length(table), rng)
    good = m.engine_frame(bits, table, m.pass_through())
    assert not good.parity_error and not good.mismatch
    words = m.table_words(table)
    words[9] ^= 1 << 11
    bad = m.engine_frame(bits, words, m.pass_through())
    assert bad.parity_error
    assert bad.spectrum[9] != good.spectrum[9]


# TRANSFORM

def test_twiddle_convention():
    assert m.twiddle_coefficients(0, 256) == (1024, 0)
    assert m.twiddle_coefficients(1, 256) == (1024, 25)
    assert m.twiddle_coefficients(64, 256) == (0, 1024)
    assert m.twiddle_coefficients(93, 128) == (-150, -1013)
    assert m.twiddle_coefficients(8, 32) == (0, 1024)
    assert m.twiddle_coefficients(1, 8) == (724, 724)
    assert m.twiddle((1000, 0), 1, 8) == (707, 707)
    assert m.twiddle((0, 1000), 1, 8) == (-708, 707)
    for value in ((12345, -321), (-32768, 32767)):
        assert m.twiddle(value, 0, 32) == value
        assert m.twiddle(value, 8, 32) == (-value[1], value[0])
        assert m.twiddle(value, 16, 32) == (-value[0], -value[1])
    for _, _, _, cosine, sine in m.twiddle_table():
        assert -2048 <= cosine < 2048 and -2048 <= sine < 2048


def test_lane_twiddles():
    octant = {row[2:] for row in m.twiddle_table() if row[:2] == ("step 3", 8)}
    assert octant == {(0, 1024, 0), (1, 724, 724), (2, 0, 1024), (3, -724, 724)}
    general = [lane_rotation(1, p) for p in range(32)]
    assert general[:8] == [(0, 32)] * 8
    assert general[8:16] == [(2 * r, 32) for r in range(8)]
    assert general[24:] == [(3 * r, 32) for r in range(8)]
    assert [p for p in range(32) if lane_rotation(0, p) == "j"] == list(range(24, 32))
    assert [p for p in range(32) if lane_rotation(2, p) == "j"] == [6, 7, 14, 15, 22, 23, 30, 31]
    assert all(lane_rotation(4, p) is None for p in range(32))


def test_single_subcarrier_is_a_cosine():
    spectrum = [(0, 0)] * 128
    spectrum[5] = (1024, 0)
    samples = m.inverse_transform(spectrum)
    expected = [2 * 1024 * np.cos(2 * np.pi * 5 * n / 256) / 64 for n in range(256)]
    assert max(abs(a - b) for a, b in zip(samples, expected)) <= FLOAT_TOLERANCE


def test_float_mirror_matches_inverse_dft():
    rng = random.Random(8)
    spectra = [random_spectrum(rng) for _ in range(4)]
    array = np.array([[complex(*v) for v in s] for s in spectra])
    nodes = float_nodes(array)
    for row, spectrum in zip(nodes["x"], spectra):
        assert np.max(np.abs(row - float_samples(spectrum))) < 1e-9


def test_transform_against_float():
    rng = random.Random(9)
    errors = []
    for _ in range(200):
        spectrum = random_spectrum(rng)
        errors.append(np.array(m.inverse_transform(spectrum)) - float_samples(spectrum))
    errors = np.concatenate(errors)
    worst = float(np.max(np.abs(errors)))
    print(f"transform error: max {worst:.3f} LSB (bound {FLOAT_TOLERANCE:.3f}),"
          f" mean {errors.mean():.4f} (expected {MEAN_ERROR:.4f}),"
          f" rms {np.sqrt((errors ** 2).mean()):.3f}")
    assert worst <= FLOAT_TOLERANCE
    assert abs(errors.mean() - MEAN_ERROR) < 0.05


def test_coefficient_error_bound():
    basis = unit_spectra()
    difference = float_nodes(basis, quantized=True)["x"] - float_nodes(basis)["x"]
    worst = INPUT_LIMIT * float(np.abs(difference).sum(axis=0).max())
    print(f"coefficient error bound: {worst:.3f} LSB")
    assert 4 < worst <= COEFFICIENT_BOUND


def test_bank_words_layout():
    samples = list(range(-128, 128))
    bank0, bank1 = m.bank_words(samples)
    assert m.unpack_samples(bank0[5], 4, 16) == samples[40:44]
    assert m.unpack_samples(bank1[5], 4, 16) == samples[44:48]


# FILTER AND QUANTIZER

@pytest.mark.parametrize("taps", range(2, 7))
def test_filter_and_tail_are_one_convolution(taps):
    rng = random.Random(10 + taps)
    frame = [rng.randint(-32768, 32767) for _ in range(288)]
    coefs = [rng.choice((-2048, 2047, rng.randint(-2048, 2047))) for _ in range(taps)]
    full = np.convolve(np.array(frame, dtype=np.int64), np.array(coefs, dtype=np.int64))
    assert m.stitch(frame, coefs) == list(full[:288])
    assert m.tail(frame, coefs) == list(full[288:])


def test_prefix():
    samples = list(range(256))
    frame = m.prefix(samples)
    assert frame[:32] == list(range(224, 256))
    assert frame[32:] == samples


def test_truncating_quantizer_edges():
    q = m.quantize_truncate
    cases = {0: 0, -1: -1, 8191: 0, 8192: 1, -8192: -1, -8193: -2,
             511 * 8192 + 8191: 511, 512 * 8192: 511, -512 * 8192: -512,
             -512 * 8192 - 1: -512, (1 << 30) - 1: 511, -(1 << 30): -512}
    for value, expected in cases.items():
        assert q(value) == expected, value


def test_rounding_quantizer_edges():
    q = m.quantize_round
    cases = {0: 0, 4095: 0, 4096: 1, -4096: 0, -4097: -1, 12287: 1, 12288: 2,
             511 * 8192 + 4095: 511, 511 * 8192 + 4096: 511, -511 * 8192 - 4096: -511,
             -511 * 8192 - 4097: -511, -512 * 8192: -511, (1 << 30) - 1: 511, -(1 << 30): -511}
    for value, expected in cases.items():
        assert q(value) == expected, value


def test_rounding_removes_truncation_offset():
    values = range(-1 << 20, 1 << 20, 7)
    offset_truncate = sum(m.quantize_truncate(y) * 8192 - y for y in values) / len(values) / 8192
    offset_round = sum(m.quantize_round(y) * 8192 - y for y in values) / len(values) / 8192
    assert abs(offset_truncate + 0.5) < 0.01
    assert abs(offset_round) < 0.01


def test_quantizer_rejects_wide_input():
    with pytest.raises(m.WidthError):
        m.quantize_truncate(1 << 30)


# ENGINE

def test_link_beats_and_stream_words():
    bits = [1, 0, 1] + [0] * 29 + [1] + [0] * 250 + [1]
    beats = m.link_beats(bits)
    words = m.stream_words(bits)
    assert len(words) == 2 and len(beats) == 16
    assert beats[0] == 0b101 and beats[1] == 1 and beats[8] == 1 << 27
    assert words[0] == sum(beat << 32 * i for i, beat in enumerate(beats[:8]))
    assert m.beats_to_bits(beats)[:len(bits)] == bits


def test_sample_packing():
    word = m.pack_samples([-1, 0, 1, -512, 511, 0, 0, 2])
    assert word & 0x3FF == 0x3FF
    assert word >> 10 & 0x3FF == 0
    assert word >> 30 & 0x3FF == 0x200
    assert word >> 70 & 0x3FF == 2
    assert m.unpack_samples(word, 8) == [-1, 0, 1, -512, 511, 0, 0, 2]


def test_taps_override():
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "dmt_pkg.sv"
    if package.exists():
        assert m.package_taps(package) == m.TAPS
    try:
        m.set_taps(3)
        assert m.TAPS == 3 and m.pass_through() == [1024, 0, 0]
        frame = m.engine_frame([], [m.Entry(0, 0, 0)] * 128, [1, 2, 3])
        assert len(frame.tail) == 2
        with pytest.raises(ValueError):
            m.engine_frame([], [m.Entry(0, 0, 0)] * 128, [1, 2, 3, 4, 5])
    finally:
        m.set_taps(5)
    with pytest.raises(ValueError):
        m.set_taps(7)


def test_zero_frames():
    rng = random.Random(11)
    table = random_table(rng)
    bits = m.random_bits(m.symbol_length(table), rng)
    skip = m.engine_frame(bits, table, [1000, 20, -30], kind="skip", taps=3)
    empty = m.engine_frame(bits, table, [1000, 20, -30], kind="empty", taps=3)
    assert skip.sof and not empty.sof
    for frame in (skip, empty):
        assert frame.samples == [0] * 288 and frame.tail == [0, 0]


def test_mismatch_and_missing_bits():
    table = [m.Entry(8, 255, 0)] * 128
    bits = [1] * 1016
    frame = m.engine_frame(bits, table, m.pass_through())
    assert not frame.mismatch
    assert m.link_beats(bits) == m.link_beats(bits, 4)
    short = m.engine_frame(bits, table, m.pass_through(), beat_count=24)
    assert short.mismatch
    assert short.points[100] == (-15, -15)
    assert short.points[95] == frame.points[95]
    from_beats = m.engine_frame_from_beats(m.link_beats(bits), table, m.pass_through())
    assert from_beats.samples == frame.samples


def test_pass_through_scaling():
    rng = random.Random(12)
    table = random_table(rng, loading=4)
    bits = m.random_bits(m.symbol_length(table), rng)
    frame = m.engine_frame(bits, table, m.pass_through())
    for n in range(288):
        expected = max(-512, min(511, frame.transformed[(n + 224) % 256] >> 3))
        assert frame.samples[n] == expected


# TOP

def made_frame(samples, tail, kind="real"):
    return m.Frame(kind, list(samples), list(tail))


def test_overlap_add_and_dac_words():
    taps = 3
    frames = []
    for index in range(6):
        samples = [((index + 1) * 10 + n) % 100 - 50 for n in range(288)]
        frames.append((made_frame(samples, [index + 1, -(index + 1)]),
                       made_frame([3] * 288, [1, 1])))
    frames[5] = (m.zero_frame("empty", taps), frames[5][1])
    cycles = m.dac_stream(frames, taps=taps)
    assert len(cycles) == 9 * 5 + 36

    def lane(word, slot, sample):
        return m.unpack_samples(word >> 64 * slot, 8, 8)[sample]

    first = cycles[0]
    assert first.dac_sof == 1 and first.dac_valid
    assert lane(first.dac_a, 0, 0) == frames[0][0].samples[0] + 3
    assert lane(first.dac_b, 0, 2) == frames[0][0].samples[2] - 3
    assert lane(first.dac_a, 1, 0) == 0
    # entry 4 (slot 0, round 1) takes the tail of entry 3 (slot 3)
    start = cycles[36]
    assert start.dac_sof == 1
    lo, hi = frames[4]
    assert lane(start.dac_a, 0, 0) == lo.samples[0] + 4 + hi.samples[0] + 1
    assert lane(start.dac_a, 0, 1) == lo.samples[1] - 4 + hi.samples[1] + 1
    assert lane(start.dac_b, 0, 2) == lo.samples[2] - hi.samples[2]
    # slot 3's beat 9 rides in the same word
    assert lane(start.dac_a, 3, 5) == frames[3][0].samples[9 * 8 + 5] + 3
    # an empty lo frame gets no tail, but the hi frame keeps its own
    end = cycles[45]
    assert end.dac_sof == 2
    assert lane(end.dac_a, 1, 0) == 0 + 3 + 1


def test_clip_and_valid():
    low = made_frame([127] * 288, [0])
    high = made_frame([5] * 288, [0])
    cycles = m.dac_stream([(low, high)], taps=2)
    assert all(cycle.dac_valid for cycle in cycles)
    assert all(cycle.clipped == 8 for cycle in cycles)
    assert m.unpack_samples(cycles[0].dac_a, 8, 8) == [127] * 8
    assert m.unpack_samples(cycles[0].dac_b, 8, 8) == [122] * 8
    assert m.combine([-100], [100]) == ([0], [-128], 1)
    assert m.pack_dac_word([[0] * 8, [0] * 7 + [-1], [0] * 8, [0] * 8]) == 0xFF << 120
    idle = m.dac_stream([(None, None), (low, None)], taps=2)
    assert not idle[0].dac_valid and idle[9].dac_valid and idle[9].dac_sof == 2


def test_pair_words():
    words = m.pair_words([1] * 300, [1], 2, 1)
    assert [sof for _, sof in words] == [True, False, False]
    assert words[1][0] == (1 << 44) - 1 and words[2][0] == 1
    with pytest.raises(ValueError):
        m.pair_words([1] * 600, [], 2, 0)


# WIDTHS

def test_width_assertion_fires():
    with pytest.raises(m.WidthError):
        m.inverse_transform([(0, 0), (2048, 0)] + [(0, 0)] * 126)
    with pytest.raises(m.WidthError):
        m.engine_frame([], [m.Entry(0, 0, 0)] * 128, [2048, 0, 0, 0, 0])


@pytest.mark.parametrize("taps", range(2, 7))
def test_full_scale_random_stress(taps):
    rng = random.Random(100 + taps)
    for _ in range(20):
        table = random_table(rng, loading=8, extreme=True)
        bits = m.random_bits(m.symbol_length(table), rng)
        coefs = [rng.choice((-2048, 2047)) for _ in range(taps)]
        for rounding in ("truncate", "round"):
            m.engine_frame(bits, table, coefs, taps=taps, rounding=rounding)


def test_worst_case_per_node():
    """Drive each stored node to its largest magnitude through the engine and check its width."""
    fixed.reset_peaks()
    nodes = float_nodes(unit_spectra())

    choices = [(a, pe) for a in CORNERS for pe in PE_CORNERS]
    values = np.array([complex(*a) * complex(*pe) / 4 for a, pe in choices])
    reached = {}
    for name, response in nodes.items():
        for part in ("real",) if name == "x" else ("real", "imag"):
            weights = getattr(response, part).reshape(127, 2, -1)
            # gain of every choice at every subcarrier for every node
            gains = (values.real[None, :, None] * weights[:, 0, None, :]
                     + values.imag[None, :, None] * weights[:, 1, None, :])
            bound = gains.max(axis=1).sum(axis=0)
            node = int(np.argmax(bound))
            best = gains[:, :, node].argmax(axis=1)
            table = [m.Entry(0, 0, 0)]
            bits = []
            for k in range(127):
                a, pe = choices[best[k]]
                table.append(m.Entry(8, *pe))
                bits += corner_bits(a)
            frame = m.engine_frame(bits, table, [2047, -2048, 2047, -2048, 2047], taps=5)
            assert not frame.mismatch
            reached[(name, part)] = float(bound[node])
    for (name, part), bound in reached.items():
        print(f"{name:16} {part}  float bound {bound:9.1f}  fixed peak {fixed.peaks[name][0]}")
    assert fixed.peaks["x"][0] >= 7500
