import re

from . import constants
from .constants import (COEF_BITS, COEF_ONE, DATA_BITS, FILTER_BITS, FRAME_SAMPLES,
                        PREFIX_SAMPLES, SYMBOL_SAMPLES)
from .fixed import check


def resolve_taps(taps=None):
    """Tap count to use: the argument, or the package constant TAPS."""
    taps = constants.TAPS if taps is None else taps
    low, high = constants.TAPS_RANGE
    if not low <= taps <= high:
        raise ValueError(f"taps {taps} outside {low}..{high}")
    return taps


def set_taps(taps):
    """Change the package-wide default tap count (2 to 6)."""
    constants.TAPS = resolve_taps(taps)


def package_taps(path):
    """TAPS as set by the localparam in an RTL package file."""
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", open(path).read())
    if match is None:
        raise ValueError(f"no TAPS localparam in {path}")
    return resolve_taps(int(match.group(1)))


def pass_through(taps=None):
    """Coefficients h = (1024, 0, ...) that the applied copy holds after reset."""
    return [COEF_ONE] + [0] * (resolve_taps(taps) - 1)


def check_coefficients(coefs, taps=None):
    """Return the coefficient list after checking its length and 12-bit range."""
    taps = resolve_taps(taps)
    if len(coefs) != taps:
        raise ValueError(f"{len(coefs)} coefficients given for {taps} taps")
    return [check(h, COEF_BITS, "h") for h in coefs]


def prefix(samples):
    """Frame samples s[0..287] = x[(i + 224) mod 256], cyclic prefix first."""
    start = SYMBOL_SAMPLES - PREFIX_SAMPLES
    return [samples[(i + start) % SYMBOL_SAMPLES] for i in range(FRAME_SAMPLES)]


def stitch(frame, coefs):
    """Full-width filter outputs y[0..287] of a frame, earlier symbols taken as zero."""
    outputs = []
    for i in range(FRAME_SAMPLES):
        total = 0
        for t, h in enumerate(coefs):
            if i - t >= 0:
                total += h * check(frame[i - t], DATA_BITS, "filter input")
        outputs.append(check(total, FILTER_BITS, "filter sum"))
    return outputs


def tail(frame, coefs):
    """Full-width filter outputs past the frame's end, tail[0..TAPS-2]."""
    taps = len(coefs)
    return [check(sum(coefs[t] * frame[FRAME_SAMPLES + j - t] for t in range(j + 1, taps)),
                  FILTER_BITS, "filter sum")
            for j in range(taps - 1)]
