from .constants import MAX_LOADING, POINT_BITS, PRODUCT_BITS, SUBCARRIERS, X_BITS
from .fixed import check, check_complex
from .tables import unpack_entry


def gray_decode(code):
    """Binary index of a Gray code (prefix XOR of its bits)."""
    index = 0
    while code:
        index ^= code
        code >>= 1
    return index


def axis_level(code, bits):
    """Level 2n - (2^bits - 1) of a Gray-coded axis index; 0 for an axis without bits."""
    if bits == 0:
        return 0
    return 2 * gray_decode(code) - ((1 << bits) - 1)


def take_bits(bits, position, count):
    """Integer of count bits from position on, first bit as bit 0; bits past the end read 0."""
    value = 0
    for offset in range(count):
        if position + offset < len(bits) and bits[position + offset]:
            value |= 1 << offset
    return value


def map_point(bits, position, loading):
    """Point (aI, aQ) of one subcarrier whose bits start at position."""
    if not 0 <= loading <= MAX_LOADING:
        raise ValueError(f"loading {loading} outside 0..{MAX_LOADING}")
    bits_i = (loading + 1) // 2
    bits_q = loading // 2
    code_i = take_bits(bits, position, bits_i)
    code_q = take_bits(bits, position + bits_i, bits_q)
    return check_complex((axis_level(code_i, bits_i), axis_level(code_q, bits_q)),
                         POINT_BITS, "point")


def map_symbol(bits, loadings):
    """Points of subcarriers 0..127; every subcarrier consumes its loading, DC maps to 0."""
    points = []
    position = 0
    for k in range(SUBCARRIERS):
        point = map_point(bits, position, loadings[k])
        position += loadings[k]
        points.append((0, 0) if k == 0 else point)
    return points


def pre_emphasis(point, pe_re, pe_im):
    """Spectrum value X = (a * pe) >> 2 of a point and its table entry."""
    a_i, a_q = point
    product_i = check(a_i * pe_re - a_q * pe_im, PRODUCT_BITS, "pe product")
    product_q = check(a_i * pe_im + a_q * pe_re, PRODUCT_BITS, "pe product")
    return check_complex((product_i >> 2, product_q >> 2), X_BITS, "X")


def loading_total(loadings):
    """Bits a symbol carries under the given loadings (subcarrier 0 included)."""
    return sum(loadings)


def expected_beats(total):
    """Link beats of a symbol of total bits, padded to whole 256-bit words."""
    return 8 * -(-total // 256)


def spectrum(bits, table_words):
    """Spectrum X[0..127], parity error flag and points of one real frame."""
    entries = []
    parity_error = False
    for word in table_words:
        entry, parity_ok = unpack_entry(word)
        parity_error |= not parity_ok
        entries.append(entry)
    points = map_symbol(bits, [entry.loading for entry in entries])
    values = [pre_emphasis(point, entry.pe_re, entry.pe_im)
              for point, entry in zip(points, entries)]
    return values, parity_error, points, entries
