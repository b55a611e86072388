# =============================================================================
# scenario.py
# Synthetic line captures with flushes and rate changes
# =============================================================================

import argparse
from dataclasses import dataclass, field

import numpy as np

from .frame import ROWS, STATUS_CLIENT_UP, STATUS_FLUSH, payload_columns
from .interleave import CYCLE_BITS, SEGMENT
from .link import CELL_BITS
from .linefile import write_cell_file, write_line_file
from .transmit import CHANNELS, SLOTS_PER_BLOCK, ChannelPlan, rate_schedule, transmit


@dataclass
class Segment:
    """One line start.

    training and cycles are line word cycles before and after the marker.
    requests maps a channel to {block: t}. rates maps a channel to the t of
    its block 0 where it is not the capture's. flushes lists
    (channel, block, row, cells lost) events.
    """
    training: int = 64
    cycles: int = 4 * 4096
    requests: dict = field(default_factory=dict)
    flushes: list = field(default_factory=list)
    rates: dict = field(default_factory=dict)


class ChannelSource:
    """The mapper side of one channel: cells sent and the stream the framer reads."""

    def __init__(self, channel, rng):
        self.channel = channel
        self.rng = rng
        self.epoch = 0
        self.sequence = 0
        self.sent = []
        self.cells = []
        self.offset = 0

    def _send(self):
        bits = self.rng.integers(0, 2, CELL_BITS, dtype=np.uint8)
        self.sent.append((self.channel, self.epoch, self.sequence, bits))
        self.sequence = (self.sequence + 1) % 256
        return bits

    def begin_segment(self, first):
        self.cells, self.offset = [], 0
        if not first:
            self.epoch = (self.epoch + 1) % 256
            self.sequence = 0

    def available(self):
        """Unread bits of the begun cell."""
        return CELL_BITS - self.offset if self.cells else 0

    def take(self, n):
        out = []
        while n:
            if not self.cells or self.offset == CELL_BITS:
                self.cells.append(self._send())
                self.offset = 0
            step = min(n, CELL_BITS - self.offset)
            out.append(self.cells[-1][self.offset:self.offset + step])
            self.offset += step
            n -= step
        return np.concatenate(out)

    def flush(self, lost):
        """Queued cells are lost and the epoch moves on."""
        for _ in range(lost):
            self._send()
        self.epoch = (self.epoch + 1) % 256
        self.sequence = 0


def _channel_plan(source, segment, blocks, t, rng, data_fraction, first):
    source.begin_segment(first)
    t = segment.rates.get(source.channel, t)
    schedule = rate_schedule(blocks, t, segment.requests.get(source.channel, {}))
    flushes = {(k, r): lost for c, k, r, lost in segment.flushes if c == source.channel}
    flags = np.zeros((blocks, ROWS - 1), dtype=np.uint8)
    epochs, statuses, client = [], [], []
    flagged = not first
    phase, lost, wait = None, 0, 0

    for k, (block_t, _, _, _) in enumerate(schedule):
        epochs.append(source.epoch)
        statuses.append(STATUS_CLIENT_UP | (STATUS_FLUSH if flagged else 0))
        flagged = False
        width = payload_columns(block_t)
        for r in range(1, ROWS):
            if (k, r) in flushes:
                phase, lost = "drain", flushes[(k, r)]

            # a flush drains the begun cell, then idles until the new epoch arrives
            if phase == "drain":
                data = source.available() >= width
                if not data:
                    source.flush(lost)
                    flagged = True
                    phase, wait = "wait", int(rng.integers(20, 80))
            elif phase == "wait":
                data = False
                wait -= 1
                if wait == 0:
                    phase = None
            else:
                data = rng.random() < data_fraction

            if data:
                flags[k, r - 1] = 1
                client.append(source.take(width))
    bits = np.concatenate(client) if client else np.zeros(0, np.uint8)
    return ChannelPlan(client=bits, row_flags=flags, epoch=epochs, status=statuses, t=t,
                       requests=segment.requests.get(source.channel, {}))


def make_capture(segments, t=2, seed=1, data_fraction=0.95):
    """(lane bits of each line start, sent cells) for the segments given."""
    rng = np.random.default_rng(seed)
    sources = [ChannelSource(c, rng) for c in range(CHANNELS)]
    lines = []
    for number, segment in enumerate(segments):
        slots = -(-segment.cycles // (SEGMENT // CYCLE_BITS))
        blocks = max(1, -(-slots // SLOTS_PER_BLOCK))
        plans = [_channel_plan(sources[c], segment, blocks, t, rng, data_fraction, number == 0)
                 for c in range(CHANNELS)]
        line = transmit(plans, segment.training, slots)
        lines.append(line[:, :(segment.training + 8 + segment.cycles) * CYCLE_BITS])
    sent = [cell for source in sources for cell in source.sent]
    return lines, sent


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fecmodel.scenario")
    parser.add_argument("line")
    parser.add_argument("cells")
    parser.add_argument("--superblocks", type=float, default=3.0)
    parser.add_argument("--starts", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--t", type=int, default=2)
    args = parser.parse_args(argv)
    cycles = int(args.superblocks * SLOTS_PER_BLOCK * SEGMENT // CYCLE_BITS)
    segments = [Segment(cycles=cycles,
                        requests={1: {1: 3}, 2: {2: 4}},
                        flushes=[(3, 1, 100, 4)])
                for _ in range(args.starts)]
    lines, sent = make_capture(segments, args.t, args.seed)
    write_line_file(args.line, lines)
    write_cell_file(args.cells, sent)


if __name__ == "__main__":
    main()
