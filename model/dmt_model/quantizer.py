from .constants import FILTER_BITS, QUANT_SHIFT, SAMPLE_BITS
from .fixed import check

SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1


def quantize_truncate(value):
    """Signed-off quantizer: y >> 13 saturated to [-512, 511]."""
    check(value, FILTER_BITS, "filter sum")
    return max(-SAMPLE_MAX - 1, min(SAMPLE_MAX, value >> QUANT_SHIFT))


def quantize_round(value):
    """Late-change quantizer: (y + 4096) >> 13 saturated to [-511, 511]."""
    check(value, FILTER_BITS, "filter sum")
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, (value + (1 << (QUANT_SHIFT - 1))) >> QUANT_SHIFT))


QUANTIZERS = {"truncate": quantize_truncate, "round": quantize_round}


def quantizer(name):
    """Quantizer function by name ('truncate' or 'round') or the function itself."""
    return name if callable(name) else QUANTIZERS[name]
