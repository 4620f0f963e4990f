#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))

sys.dont_write_bytecode = True
import dmt_model as model  # noqa: E402

TAPS = model.package_taps(ROOT / "rtl" / "common" / "dmt_pkg.sv")
model.set_taps(TAPS)

HEADER = ("// Made by tests/cases/generate.py from the reference model;"
          " remake with python3 tests/cases/generate.py")
COEF_SLOTS = 8

# The numbers of the table, coefficient and payload sets are mirrored as localparams in
# tb/dmt_engine_tb.sv and tb/dmt_tx_tb.sv.

# TABLE SETS
T_TYP = 0
T_MAX = 1
T_DC = 2
T_EDIT = (3, 4, 5)
T_TOP_LO = 8
T_TOP_HI = 9
T_TOP_MAX_LO = 10
T_TOP_MAX_HI = 11
T_TOP_LO_4 = 12
T_TOP_HI_4 = 13
TABLE_SETS = 14

# COEFFICIENT SETS
C_PASS = 0
C_A = 1
C_B = 2
C_E = 3
C_HOT = 4
C_INVERSE = 5
COEFS = {
    C_PASS: [1024, 0, 0, 0, 0, 0],
    C_A: [1843, 205, -102, 61, -31, 12],
    C_B: [1843, -150, 240, -80, 20, -9],
    C_E: [1024, 300, -200, 100, -50, 25],
    C_HOT: [2047, 2047, -2048, -2048, 2047, 2047],
    # every bit the complement of the pass-through's
    C_INVERSE: [-1025, -1, -1, -1, -1, -1],
}

# PAYLOADS
P_TYP = range(0, 12)
P_LONG = 12
P_SHORT = 13
P_OVER = 14
P_MAX = range(16, 28)
P_DC = range(28, 30)
P_TOP_LO = range(32, 48)
P_TOP_HI = range(48, 64)
P_TOP_MAX_LO = range(64, 80)
P_TOP_MAX_HI = range(80, 96)
P_TOP_LO_4 = range(96, 104)
P_TOP_HI_4 = range(104, 112)
PAYLOADS = 112

# SUBCARRIERS THAT THE TABLES RUN EDITS WHILE RUNNING
EDITED = (37, 42, 91)


def signed_pe(rng, large=False):
    """A pre-emphasis value, mostly of large magnitude, sometimes at the limits."""
    roll = rng.random()
    if roll < 0.04:
        return rng.choice((-256, 255, -255, 0, 1, -1))
    low = 150 if large else 60
    return rng.choice((-1, 1)) * rng.randint(low, 255)


def loading_profile(rng, total, count):
    """count loadings in 0..8 summing to total, every value present at least twice."""
    values = [value for value in range(9) for _ in range(2)]
    values += [rng.randint(3, 8) for _ in range(count - len(values))]
    rng.shuffle(values)
    while sum(values) != total:
        k = rng.randrange(count)
        if sum(values) > total and values[k] > 0 and values.count(values[k]) > 2:
            values[k] -= 1
        elif sum(values) < total and values[k] < 8 and values.count(values[k]) > 2:
            values[k] += 1
    return values


def engine_tables(rng):
    tables = {}
    loads = [0] + loading_profile(rng, 750, 127)
    typical = [model.Entry(loads[k], signed_pe(rng), signed_pe(rng)) for k in range(128)]
    typical[0] = model.Entry(0, -77, 133)
    tables[T_TYP] = typical

    # A run of equal extreme entries lets the constant payloads build peaks that saturate.
    tables[T_MAX] = [model.Entry(0, 91, -58)] + [model.Entry(8, 255, -256)] * 48 + [
        model.Entry(8, signed_pe(rng, True), signed_pe(rng, True)) for _ in range(79)]

    # Subcarrier 0 consumes its loading but maps to 0.
    dc = list(typical)
    donor = next(k for k in range(1, 128) if typical[k].loading >= 4)
    dc[0] = model.Entry(3, dc[0].pe_re, dc[0].pe_im)
    dc[donor] = model.Entry(typical[donor].loading - 3, typical[donor].pe_re, typical[donor].pe_im)
    tables[T_DC] = dc

    # Pre-emphasis edits, one entry more in each set, loading unchanged.
    edited = list(typical)
    for number, k in zip(T_EDIT, EDITED):
        old = edited[k]
        pe_re = -old.pe_re if old.pe_re else 99
        edited[k] = model.Entry(old.loading, pe_re, (old.pe_im + 200) % 512 - 256)
        tables[number] = list(edited)
    return tables


def grouped_table(rng, group_loads, large):
    """A table whose entries come in runs of eight equal ones, as the top bench loads them."""
    entries = []
    for load in group_loads:
        pe = (signed_pe(rng, large), signed_pe(rng, large))
        entries += [model.Entry(load, *pe)] * 8
    entries[0] = model.Entry(0, entries[0].pe_re, entries[0].pe_im)
    return entries


def top_tables(rng):
    tables = {}

    # 7 x 2 + 8 x 92 = 750 bits.
    profile = [2] + [8] * 3 + [7] * 4 + [6] * 3 + [5] * 2 + [4] * 3
    assert len(profile) == 16 and 7 * profile[0] + 8 * sum(profile[1:]) == 750
    tables[T_TOP_LO] = grouped_table(rng, profile, True)
    tables[T_TOP_HI] = grouped_table(rng, [profile[0]] + list(reversed(profile[1:])), True)
    tables[T_TOP_MAX_LO] = grouped_table(rng, [8] * 16, True)
    tables[T_TOP_MAX_HI] = grouped_table(rng, [8] * 16, True)

    # Three groups raised by one bit each give 774 bits, four words.
    for base, raised in ((T_TOP_LO, T_TOP_LO_4), (T_TOP_HI, T_TOP_HI_4)):
        table = list(tables[base])
        groups = [g for g in range(1, 16) if table[8 * g].loading < 8][:3]
        for g in groups:
            for k in range(8 * g, 8 * g + 8):
                table[k] = model.Entry(table[k].loading + 1, table[k].pe_re, table[k].pe_im)
        tables[raised] = table
    for number in (T_TOP_LO, T_TOP_HI):
        assert model.symbol_length(tables[number]) == 750
    for number in (T_TOP_LO_4, T_TOP_HI_4):
        assert model.words_for(model.symbol_length(tables[number])) == 4
    return tables


def frame_lines(frame):
    beats = [model.pack_samples(frame.samples[8 * b:8 * b + 8]) for b in range(36)]
    return beats + [model.pack_samples(frame.tail)]


def main():
    rng = random.Random(20261221)
    tables = engine_tables(rng)
    tables.update(top_tables(rng))
    for number, table in tables.items():
        length = model.symbol_length(table)
        assert length <= 1016, (number, length)

    # PAYLOADS AS LINK BEATS
    payloads = {}

    def symbol(number, table, extra_words=0, beat_count=None, pattern=None):
        bits = model.random_bits(model.symbol_length(tables[table]), rng)
        if pattern is not None:
            bits = [pattern(n) for n in range(len(bits))]
        words = model.words_for(len(bits)) + extra_words
        if extra_words > 0:
            bits += model.random_bits(256 * words - len(bits), rng)
        beats = model.link_beats(bits[:256 * words], words)
        payloads[number] = (beats, beat_count or len(beats))

    for number in P_TYP:
        symbol(number, T_TYP)
    symbol(P_LONG, T_TYP, extra_words=1)
    symbol(P_SHORT, T_TYP, extra_words=-1)
    symbol(P_OVER, T_TYP, extra_words=1, beat_count=40)
    # All ones, all zeros (every point at -15 - 15j), Gray index 8 on both axes (+15 + 15j).
    patterns = (lambda n: 1, lambda n: 0, lambda n: int(n % 4 == 3), lambda n: (n >> 3) & 1)
    for number in P_MAX:
        offset = number - P_MAX[0]
        symbol(number, T_MAX, pattern=patterns[offset] if offset < len(patterns) else None)
    for number in P_DC:
        symbol(number, T_DC)
    for numbers, table in ((P_TOP_LO, T_TOP_LO), (P_TOP_HI, T_TOP_HI), (P_TOP_MAX_LO, T_TOP_MAX_LO),
                           (P_TOP_MAX_HI, T_TOP_MAX_HI), (P_TOP_LO_4, T_TOP_LO_4),
                           (P_TOP_HI_4, T_TOP_HI_4)):
        for number in numbers:
            symbol(number, table)

    # CASES
    cases = []
    for number in P_TYP:
        cases += [(number, T_TYP, coef) for coef in (C_A, C_B, C_PASS, C_E)]
        cases += [(number, table, C_A) for table in T_EDIT]
    cases += [(number, T_TYP, C_A) for number in (P_LONG, P_SHORT, P_OVER)]
    cases += [(number, T_MAX, C_HOT) for number in P_MAX]
    cases += [(number, T_DC, C_A) for number in P_DC]
    for numbers, table in ((P_TOP_LO, T_TOP_LO), (P_TOP_HI, T_TOP_HI)):
        cases += [(number, table, coef) for number in numbers for coef in (C_A, C_B, C_PASS)]
    for numbers, table in ((P_TOP_MAX_LO, T_TOP_MAX_LO), (P_TOP_MAX_HI, T_TOP_MAX_HI),
                           (P_TOP_LO_4, T_TOP_LO_4), (P_TOP_HI_4, T_TOP_HI_4)):
        cases += [(number, table, C_A) for number in numbers]
    cases += [(number, T_TYP, C_INVERSE) for number in P_TYP]
    for numbers, table in ((P_TOP_LO, T_TOP_LO), (P_TOP_HI, T_TOP_HI)):
        cases += [(number, table, C_INVERSE) for number in numbers]

    frames = {}
    for payload, table, coef in cases:
        beats, count = payloads[payload]
        bits = model.beats_to_bits(beats[:32])
        frames[payload, table, coef] = model.engine_frame(bits, tables[table], COEFS[coef][:TAPS],
                                                          beat_count=count)

    check_vectors(tables, payloads, frames)

    # FILES
    def write(name, lines):
        (HERE / name).write_text("\n".join([HEADER] + lines) + "\n")

    table_lines = []
    for number in range(TABLE_SETS):
        words = model.table_words(tables[number]) if number in tables else [0] * 128
        table_lines += [f"{word:06x}" for word in words]
    write("tables.hex", table_lines)

    coef_lines = []
    for number in range(max(COEFS) + 1):
        values = COEFS[number] + [0] * (COEF_SLOTS - len(COEFS[number]))
        coef_lines += [f"{value & 0xfff:03x}" for value in values]
    write("coefs.hex", coef_lines)

    payload_lines = []
    for number in range(PAYLOADS):
        beats, count = payloads.get(number, ([], 0))
        stored = (beats[:32] + [0] * 32)[:32]
        payload_lines += [f"{count:08x}"] + [f"{beat:08x}" for beat in stored]
    write("payloads.hex", payload_lines)

    case_lines = []
    expect_lines = []
    for payload, table, coef in cases:
        frame = frames[payload, table, coef]
        case_lines.append(f"1{int(frame.mismatch):01x}{coef:02x}{table:02x}{payload:04x}")
        expect_lines += [f"{word:020x}" for word in frame_lines(frame)]
    write("cases.hex", case_lines)
    write("expect.hex", expect_lines)
    print(f"{len(tables)} tables, {len(payloads)} payloads, {len(cases)} cases, TAPS {TAPS}")


def bench_dac(schedule):
    """DAC words from (lo, hi) frames in slot order, by the rule that the top bench applies."""
    cycles = []
    for index, (low, high) in enumerate(schedule):
        for beat in range(36):
            values = []
            for frame, previous in ((low, schedule[index - 1][0] if index else None),
                                    (high, schedule[index - 1][1] if index else None)):
                samples = list(frame.samples[8 * beat:8 * beat + 8])
                if beat == 0 and previous is not None:
                    for n in range(TAPS - 1):
                        samples[n] += previous.tail[n]
                values.append(samples)
            sums = [lo + hi for lo, hi in zip(*values)] + [lo - hi for lo, hi in zip(*values)]
            clipped = sum(model.clip(value) != value for value in sums)
            lanes = [model.clip(value) for value in sums]
            cycles.append((9 * index + beat, index % 4, lanes[:8], lanes[8:], clipped))
    return cycles


def check_vectors(tables, payloads, frames):
    """Hold the vectors to what the runs rely on, and the bench's DAC rule to the model's."""
    for number, table in tables.items():
        for entry in table:
            word = model.pack_entry(entry)
            assert model.unpack_entry(word)[1]
    assert frames[P_LONG, T_TYP, C_A].mismatch and frames[P_SHORT, T_TYP, C_A].mismatch
    assert frames[P_OVER, T_TYP, C_A].mismatch
    assert not frames[P_TYP[0], T_TYP, C_A].mismatch
    assert frames[P_LONG, T_TYP, C_A].samples != frames[P_SHORT, T_TYP, C_A].samples
    for tap in range(6):
        assert (COEFS[C_INVERSE][tap] ^ COEFS[C_PASS][tap]) & 0xfff == 0xfff
    peaks = [s for p in P_MAX for s in frames[p, T_MAX, C_HOT].samples]
    assert min(peaks) == -512 and max(peaks) == 511, "hot set must saturate both ways"
    for p in P_TYP:
        variants = [frames[p, table, C_A].samples for table in (T_TYP,) + T_EDIT]
        assert all(a != b for a, b in zip(variants, variants[1:])), "edits must show"

    # The top bench adds tails and clips itself: check that rule against the model's lanes.
    schedule = []
    for j in range(12):
        low = frames[P_TOP_LO[j], T_TOP_LO, C_A]
        high = frames[P_TOP_HI[j], T_TOP_HI, C_A]
        schedule.append((low, high))
    schedule[5] = (model.zero_frame(), model.zero_frame())
    reference = model.dac_stream(schedule, TAPS)
    clipped = 0
    for cycle, slot, dac_a, dac_b, clips in bench_dac(schedule):
        word_a = model.unpack_samples(reference[cycle].dac_a >> (64 * slot), 8, 8)
        word_b = model.unpack_samples(reference[cycle].dac_b >> (64 * slot), 8, 8)
        assert word_a == dac_a and word_b == dac_b, f"DAC rule differs at cycle {cycle}"
        clipped += clips
    assert clipped == sum(cycle.clipped for cycle in reference), "clip counts differ"
    assert clipped > 0, "typical loading should clip now and then"

if __name__ == "__main__":
    main()
