# =============================================================================
# linefile.py
# Line capture and sent-cell text files
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from .interleave import CYCLE_BITS, LANES

HEX_DIGITS = np.frombuffer(b"0123456789ABCDEF", dtype=np.uint8)
CELL_HEX_DIGITS = 512


class FormatError(Exception):
    pass


# -----------------------------------------------------------------------------
# Hex conversion
# -----------------------------------------------------------------------------

def _nibble_table():
    table = np.full(256, 255, dtype=np.uint8)
    for i, c in enumerate(b"0123456789abcdef"):
        table[c] = i
    for i, c in enumerate(b"0123456789ABCDEF"):
        table[c] = i
    return table


NIBBLE = _nibble_table()
SHIFTS = np.array([3, 2, 1, 0], dtype=np.uint8)


def hex_rows_to_bits(text_rows, digits):
    """Equal-length hex strings -> (rows, 4 * digits) bits, or None if one is malformed."""
    raw = np.frombuffer("".join(text_rows).encode("ascii", "replace"), dtype=np.uint8)
    if len(raw) != len(text_rows) * digits:
        return None
    nibbles = NIBBLE[raw]
    if (nibbles == 255).any():
        return None
    bits = (nibbles[:, None] >> SHIFTS) & 1
    return bits.reshape(len(text_rows), digits * 4).astype(np.uint8)


def bits_to_hex_rows(bits, digits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1, digits, 4)
    nibbles = bits @ np.array([8, 4, 2, 1], dtype=np.uint8)
    return [row.tobytes().decode("ascii") for row in HEX_DIGITS[nibbles]]


# -----------------------------------------------------------------------------
# Line file
# -----------------------------------------------------------------------------

@dataclass
class LineSegment:
    """Line cycles after one line start: lane bits (16, 4 * cycles)."""
    lane_bits: np.ndarray
    first_cycle: int
    file_lines: np.ndarray
    events: list = field(default_factory=list)

    @property
    def cycles(self):
        return self.lane_bits.shape[1] // CYCLE_BITS


def write_line_file(path, segments, events=None):
    """segments: list of lane bit arrays (16, 4 * cycles), each after a line start.

    events: per segment, (cycle within the segment, text) pairs, each
    written as a '# text' line ahead of that cycle.
    """
    with open(path, "w") as out:
        for number, lane_bits in enumerate(segments):
            out.write("# line_start\n")
            lane_bits = np.asarray(lane_bits, dtype=np.uint8)
            cycles = lane_bits.shape[1] // CYCLE_BITS
            per_cycle = lane_bits[:, :cycles * CYCLE_BITS].reshape(LANES, cycles, CYCLE_BITS)
            rows = bits_to_hex_rows(per_cycle.transpose(1, 0, 2), LANES)
            written = 0
            for cycle, text in sorted(events[number] if events else [], key=lambda e: e[0]):
                for row in rows[written:cycle]:
                    out.write(row + "\n")
                out.write(f"# {text}\n")
                written = max(written, min(cycle, len(rows)))
            for row in rows[written:]:
                out.write(row + "\n")


def read_line_file(path):
    """Segments of the capture, split at '# line_start'.

    A capture that does not begin with a line start event is taken to start
    at one. Cycles are numbered from 0 over the whole file.
    """
    segments = []
    rows, numbers, events = [], [], []
    cycle = 0

    def close():
        nonlocal rows, numbers, events
        if rows or events or not segments:
            bits = hex_rows_to_bits(rows, LANES) if rows else np.zeros((0, LANES * CYCLE_BITS), np.uint8)
            if bits is None:
                raise FormatError("malformed line word")
            lane_bits = bits.reshape(-1, LANES, CYCLE_BITS).transpose(1, 0, 2).reshape(LANES, -1)
            segments.append(LineSegment(np.ascontiguousarray(lane_bits), cycle - len(rows),
                                        np.array(numbers, dtype=np.int64), events))
        rows, numbers, events = [], [], []

    started = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                event = text[1:].strip()
                if event.split()[:1] == ["line_start"]:
                    if started:
                        close()
                    started = True
                else:
                    events.append((cycle, event))
                continue
            if len(text) != LANES:
                raise FormatError(f"line {number}: expected 16 hex digits, got {text!r}")
            if NIBBLE[np.frombuffer(text.encode("ascii", "replace"), dtype=np.uint8)].max() == 255:
                raise FormatError(f"line {number}: not hexadecimal: {text!r}")
            started = True
            rows.append(text)
            numbers.append(number)
            cycle += 1
    close()
    return segments


# -----------------------------------------------------------------------------
# Cell file
# -----------------------------------------------------------------------------

@dataclass
class SentCell:
    channel: int
    epoch: int
    sequence: int
    bits: np.ndarray
    file_line: int = 0


def _number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def write_cell_file(path, cells):
    """cells: iterable of (channel, epoch, sequence, bits[2048]) in send order."""
    with open(path, "w") as out:
        for channel, epoch, sequence, bits in cells:
            text = bits_to_hex_rows(bits, CELL_HEX_DIGITS)[0]
            out.write(f"cell {channel} {epoch} {sequence} {text}\n")


def read_cell_file(path):
    """Sent cells per channel in send order: list of four lists of SentCell."""
    channels = [[] for _ in range(4)]
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) != 5 or parts[0] != "cell":
                raise FormatError(f"line {number}: expected 'cell CH EPOCH SEQ HEX512'")
            try:
                channel, epoch, sequence = (_number(p) for p in parts[1:4])
            except ValueError as error:
                raise FormatError(f"line {number}: {error}") from None
            if not 0 <= channel < 4:
                raise FormatError(f"line {number}: channel {channel} out of range")
            bits = hex_rows_to_bits([parts[4]], CELL_HEX_DIGITS)
            if bits is None:
                raise FormatError(f"line {number}: cell data must be 512 hex digits")
            channels[channel].append(SentCell(channel, epoch, sequence, bits[0], number))
    return channels
