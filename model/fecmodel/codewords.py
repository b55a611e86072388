# =============================================================================
# codewords.py
# Codeword check of the rows seen on the line
# =============================================================================

from collections import Counter
from dataclasses import dataclass, field

import numpy as np

from .code import LENGTH, ROW, T_VALUES, decode_words, syndromes
from .frame import ROWS
from .interleave import LANES, SEGMENT
from .transmit import CHANNELS, SLOTS_PER_BLOCK

# invalid words named one by one per channel and line start
NAMED = 8


@dataclass
class CodewordCount:
    """Words of one channel checked against the generator of their block."""
    checked: int = 0
    invalid: int = 0
    unread: int = 0
    straddling: Counter = field(default_factory=Counter)

    def add(self, other):
        self.checked += other.checked
        self.invalid += other.invalid
        self.unread += other.unread
        self.straddling.update(other.straddling)

    def describe(self):
        changes = ", ".join(f"{old}->{new}: {count}" for (old, new), count in sorted(self.straddling.items()))
        text = f"codewords checked {self.checked}, invalid {self.invalid}, straddling {changes or 'none'}"
        if self.unread:
            text += f", seen but without a readable header {self.unread}"
        return text


# -----------------------------------------------------------------------------
# Words from the line
# -----------------------------------------------------------------------------

def channel_blocks(rows, seen, channel, blocks):
    """Bits (K, 256, 256) and segments seen (K, 256, 16) of one channel's blocks 0 .. K - 1."""
    slots = len(rows)
    n = (SLOTS_PER_BLOCK * np.arange(blocks)[:, None] + CHANNELS * np.arange(ROWS)[None, :] + channel)
    inside = n < slots
    n = np.where(inside, n, 0)
    bits = np.where(inside[..., None], rows[n], 0).astype(np.uint8)
    segments = seen[n] & inside[..., None]
    return bits, segments


def full_words(bits, segments):
    """Words (K, 256, 512) of every block and whether the line showed each one whole.

    Word i of block k is column i of B(k - 1) followed by row i of B(k).
    B(-1) is zero after a line start, so it counts as seen.
    """
    blocks = len(bits)
    previous = np.zeros_like(bits)
    previous[1:] = bits[:-1]
    words = np.concatenate([previous.transpose(0, 2, 1), bits], axis=2)

    column_seen = np.ones((blocks, LANES), dtype=bool)
    column_seen[1:] = segments[:-1].all(axis=1)
    whole = np.repeat(column_seen, SEGMENT, axis=1) & segments.all(axis=2)
    return words, whole


def _fault(word, t, block, row):
    """What the decoder makes of an invalid word, for the error message."""
    fixed = None
    if block == 0:
        fixed = np.zeros(LENGTH, dtype=bool)
        fixed[:ROW] = True
    corrected, count = decode_words(word[None, :], t, fixed)
    if count[0] < 0:
        return f"beyond the decoder, so more than {t} bits are wrong"
    places = []
    for j in np.flatnonzero(corrected[0] != word):
        if j < ROW:
            places.append(f"block {block - 1} row {j} column {row}")
        else:
            places.append(f"block {block} row {row} column {j - ROW}")
    return f"the decoder corrects {count[0]} bit(s) ({', '.join(places)})"


def check_channel(rows, seen, channel, rates, where):
    """(CodewordCount, problems) for one channel of one line start.

    rows and seen come from the deinterleaver, seen already clear where a
    lane test hid a segment. rates holds t(k) from each block header, or
    None where no header could be read.
    """
    count = CodewordCount()
    problems = []
    blocks = len(rates)
    if not blocks:
        return count, problems
    bits, segments = channel_blocks(rows, seen, channel, blocks)
    words, whole = full_words(bits, segments)
    rate = np.array([0 if t is None else t for t in rates])
    count.unread = int(whole[rate == 0].sum())

    invalid = np.zeros(whole.shape, dtype=bool)
    for t in T_VALUES:
        chosen = whole & (rate == t)[:, None]
        if not chosen.any():
            continue
        invalid[chosen] = syndromes(words[chosen], t).any(axis=1)
        count.checked += int(chosen.sum())
    count.invalid = int(invalid.sum())

    for k in range(1, blocks):
        if rate[k - 1] and rate[k] and rate[k - 1] != rate[k]:
            count.straddling[(int(rate[k - 1]), int(rate[k]))] += int(whole[k].sum())

    found = np.argwhere(invalid)
    for k, i in found[:NAMED]:
        t = int(rate[k])
        problems.append(f"{where} block {k} row {i}: word is not a codeword of g_{t}, "
                        f"{_fault(words[k, i], t, k, i)}")
    if len(found) > NAMED:
        problems.append(f"{where}: {len(found) - NAMED} more invalid word(s)")
    return count, problems
