peaks = {}


class WidthError(AssertionError):
    """Raised when a value leaves the signed width the specification gives it."""


def check(value, bits, name):
    """Return value after asserting that it fits a signed field of the given width."""
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise WidthError(f"{name} = {value} does not fit {bits} signed bits")
    magnitude = abs(value)
    if magnitude > peaks.get(name, (0, bits))[0]:
        peaks[name] = (magnitude, bits)
    return value


def check_complex(value, bits, name):
    """Assert both components of an (re, im) pair fit the given signed width."""
    check(value[0], bits, name)
    check(value[1], bits, name)
    return value


def reset_peaks():
    """Forget the largest magnitudes seen so far."""
    peaks.clear()


def to_field(value, bits):
    """Two's complement encoding of a signed value in an unsigned field."""
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise WidthError(f"{value} does not fit a {bits}-bit field")
    return value & ((1 << bits) - 1)


def from_field(field, bits):
    """Signed value of an unsigned two's complement field."""
    field &= (1 << bits) - 1
    return field - (1 << bits) if field >> (bits - 1) else field


def pack_fields(values, bits):
    """Pack signed values into one integer, the first value in the lowest bits."""
    word = 0
    for index, value in enumerate(values):
        word |= to_field(value, bits) << (index * bits)
    return word


def unpack_fields(word, count, bits):
    """Signed values of count fields of a packed integer, lowest field first."""
    return [from_field(word >> (index * bits), bits) for index in range(count)]
