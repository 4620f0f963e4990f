from collections import namedtuple

from .constants import (ENTRY_BITS, LOADING_BITS, MAX_LOADING, PE_BITS,
                        SUBCARRIERS)
from .fixed import check, from_field, to_field

Entry = namedtuple("Entry", "loading pe_re pe_im")

PE_RE_LSB = LOADING_BITS
PE_IM_LSB = LOADING_BITS + PE_BITS
PARITY_LSB = LOADING_BITS + 2 * PE_BITS
FIELD_MASK = (1 << PARITY_LSB) - 1


def parity(value):
    """XOR of all bits of a non-negative integer."""
    return bin(value).count("1") & 1


def pack_entry(entry):
    """23-bit table entry (loading, pe_re, pe_im, parity) of an Entry."""
    loading, pe_re, pe_im = entry
    if not 0 <= loading <= MAX_LOADING:
        raise ValueError(f"loading {loading} outside 0..{MAX_LOADING}")
    check(pe_re, PE_BITS, "pe_re")
    check(pe_im, PE_BITS, "pe_im")
    fields = (loading | to_field(pe_re, PE_BITS) << PE_RE_LSB
              | to_field(pe_im, PE_BITS) << PE_IM_LSB)
    return fields | parity(fields) << PARITY_LSB


def unpack_entry(word):
    """Entry and parity-ok flag of a 23-bit table entry as read from RAM."""
    fields = word & FIELD_MASK
    entry = Entry(fields & ((1 << LOADING_BITS) - 1),
                  from_field(fields >> PE_RE_LSB, PE_BITS),
                  from_field(fields >> PE_IM_LSB, PE_BITS))
    return entry, parity(word & ((1 << ENTRY_BITS) - 1)) == 0


def entry_word(item):
    """23-bit entry of either an Entry-like tuple or an already packed integer."""
    if isinstance(item, int):
        return item & ((1 << ENTRY_BITS) - 1)
    return pack_entry(item)


def table_words(table):
    """List of 128 packed entries of a table given as tuples or packed integers."""
    if len(table) != SUBCARRIERS:
        raise ValueError(f"table has {len(table)} entries, expected {SUBCARRIERS}")
    return [entry_word(item) for item in table]


def ram_words(table):
    """Contents (ram0, ram1) of the two 32x46 table RAMs for a table."""
    words = table_words(table)
    ram0 = [words[4 * w] | words[4 * w + 1] << ENTRY_BITS for w in range(32)]
    ram1 = [words[4 * w + 2] | words[4 * w + 3] << ENTRY_BITS for w in range(32)]
    return ram0, ram1


def table_from_ram_words(ram0, ram1):
    """List of 128 packed entries held by the two table RAMs."""
    mask = (1 << ENTRY_BITS) - 1
    words = []
    for w in range(32):
        words += [ram0[w] & mask, ram0[w] >> ENTRY_BITS & mask,
                  ram1[w] & mask, ram1[w] >> ENTRY_BITS & mask]
    return words


def tab_data(word):
    """Ring register values (TAB_DATA0, TAB_DATA1) of a packed entry as a read returns them."""
    fields = word & ((1 << ENTRY_BITS) - 1)
    data0 = fields & ((1 << (LOADING_BITS + PE_BITS)) - 1)
    data1 = (fields >> PE_IM_LSB & ((1 << PE_BITS) - 1)) | (fields >> PARITY_LSB & 1) << 15
    return data0, data1


def entry_from_tab_data(data0, data1):
    """Packed entry that a ring table write of TAB_DATA0 and TAB_DATA1 stores."""
    loading = min(data0 & ((1 << LOADING_BITS) - 1), MAX_LOADING)
    pe_re = from_field(data0 >> LOADING_BITS, PE_BITS)
    pe_im = from_field(data1, PE_BITS)
    return pack_entry(Entry(loading, pe_re, pe_im))
