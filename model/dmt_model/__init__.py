from . import constants
from .engine import (Frame, beats_to_bits, bits_to_words, engine_frame,
                     engine_frame_from_beats, link_beats, pack_samples, random_bits,
                     stream_words, symbol_length, unpack_samples, words_for, zero_frame)
from .filter import package_taps, pass_through, prefix, set_taps, stitch, tail
from .fixed import WidthError, peaks, reset_peaks
from .mapper import (axis_level, expected_beats, gray_decode, loading_total, map_point,
                     map_symbol, pre_emphasis)
from .quantizer import quantize_round, quantize_truncate
from .tables import (Entry, entry_from_tab_data, pack_entry, parity, ram_words,
                     tab_data, table_from_ram_words, table_words, unpack_entry)
from .top import (DacCycle, clip, combine, dac_stream, overlap_add, pack_dac_word,
                  pair_words)
from .transform import (bank_words, inverse_transform, pair, twiddle, twiddle_coefficients,
                        twiddle_table)

__all__ = [
    "constants", "Frame", "beats_to_bits", "bits_to_words", "engine_frame",
    "engine_frame_from_beats", "link_beats", "pack_samples", "random_bits", "stream_words",
    "symbol_length", "unpack_samples", "words_for", "zero_frame", "package_taps",
    "pass_through", "set_taps", "prefix", "stitch", "tail", "WidthError", "peaks",
    "reset_peaks", "axis_level", "expected_beats", "gray_decode", "loading_total", "map_point",
    "map_symbol", "pre_emphasis", "quantize_round", "quantize_truncate", "Entry",
    "entry_from_tab_data", "pack_entry", "parity", "ram_words", "tab_data",
    "table_from_ram_words", "table_words", "unpack_entry", "DacCycle", "clip", "combine",
    "dac_stream", "overlap_add", "pack_dac_word", "pair_words", "bank_words", "pair",
    "inverse_transform", "twiddle", "twiddle_coefficients", "twiddle_table",
]


def __getattr__(name):
    """TAPS reads the package-wide tap count as set_taps last left it."""
    if name == "TAPS":
        return constants.TAPS
    raise AttributeError(f"module {__name__!r} has no attribute {name!r}")
