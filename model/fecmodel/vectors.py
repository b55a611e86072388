# =============================================================================
# vectors.py
# Staircase encoder test vectors for the RTL testbench
# =============================================================================

# encoder_input.hex and encoder_output.hex hold the same blocks in order. Each
# block is a line "block K t T" (decimal) and then 256 lines of 64 hex digits,
# rows 0 to 255, column 0 in the most significant bit of the first digit. The
# input rows have zero parity columns, the output rows are the coded rows.
# The encoder starts from B(-1) = 0 at block 0. In the t4 set t moves 2, 3,
# 4, 2 through countdowns, with one refused request on the way. It suits an
# encoder built with or without t = 5. The t5 set is only for one built with
# t = 5 and moves 2, 5, 3, 5, 4, 5, 2, so every change to and from 5 is made,
# also with one refused request.

import argparse
import os

import numpy as np

from .frame import BitStream
from .linefile import bits_to_hex_rows
from .transmit import ChannelPlan, encode_channel

CHANNEL = 1
SEED = 2026

# vector sets
SETS = {
    "t4": {"blocks": 16, "max_t": 4, "requests": {0: 3, 5: 4, 6: 2, 10: 2}},
    "t5": {"blocks": 31, "max_t": 5,
           "requests": {0: 5, 5: 3, 10: 5, 13: 4, 15: 4, 20: 5, 25: 2}},
}


def vector_blocks(name="t4", seed=SEED):
    """(t of each block, info blocks, coded blocks) of one vector set."""
    blocks = SETS[name]["blocks"]
    rng = np.random.default_rng(seed)
    flags = (rng.random((blocks, 255)) < 0.9).astype(np.uint8)
    plan = ChannelPlan(client=BitStream(rng.integers(0, 2, blocks * 255 * 236, dtype=np.uint8)),
                       row_flags=flags, epoch=3, t=2, requests=SETS[name]["requests"],
                       max_t=SETS[name]["max_t"])
    fields = plan.header_fields()
    coded = encode_channel(CHANNEL, plan)
    info = coded.copy()
    for k, header in enumerate(fields):
        info[k, :, 256 - 10 * header.t:] = 0
    return [h.t for h in fields], info, coded


def write_blocks(path, ts, blocks):
    with open(path, "w") as out:
        for k, (t, block) in enumerate(zip(ts, blocks)):
            out.write(f"block {k} t {t}\n")
            out.write("\n".join(bits_to_hex_rows(block, 64)) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fecmodel.vectors")
    parser.add_argument("outdir")
    parser.add_argument("--set", dest="name", choices=sorted(SETS), default="t4")
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    ts, info, coded = vector_blocks(args.name)
    write_blocks(os.path.join(args.outdir, "encoder_input.hex"), ts, info)
    write_blocks(os.path.join(args.outdir, "encoder_output.hex"), ts, coded)
    print(f"{len(ts)} blocks, t by block: {' '.join(map(str, ts))}")


if __name__ == "__main__":
    main()
