# ============================================================================
# encoder_vectors.py
# Encoder testbench vector preparation and output check
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import spec_arithmetic as spec  # noqa: E402

# rate changes each vector set must contain
CHANGES = {
    "t4": ((2, 3), (3, 4), (4, 2)),
    "t5": ((2, 5), (5, 3), (3, 5), (5, 4), (4, 5), (5, 2)),
}


def read_blocks(path):
    """(t of each block, blocks (K, 256, 256)) from a 'block K t T' file."""
    rates, blocks = [], []
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip()]
    i = 0
    while i < len(lines):
        parts = lines[i].split()
        if len(parts) != 4 or parts[0] != "block" or parts[2] != "t":
            raise ValueError(f"{path}: expected 'block K t T', got {lines[i]!r}")
        if int(parts[1]) != len(blocks):
            raise ValueError(f"{path}: block {parts[1]} out of order")
        rows = lines[i + 1:i + 257]
        if len(rows) != 256 or any(len(row) != 64 for row in rows):
            raise ValueError(f"{path}: block {parts[1]} needs 256 rows of 64 hex digits")
        block = np.array([spec.value_bits(int(row, 16), 256) for row in rows], dtype=np.uint8)
        rates.append(int(parts[3]))
        blocks.append(block)
        i += 257
    return rates, np.array(blocks)


def hex_rows(block):
    return [f"{spec.bits_value(row):064x}" for row in block]


def prepare(source, folder, name):
    rates, info = read_blocks(os.path.join(source, "encoder_input.hex"))
    coded_rates, coded = read_blocks(os.path.join(source, "encoder_output.hex"))
    if rates != coded_rates or len(info) != len(coded):
        raise ValueError("input and output vectors disagree on blocks or t")
    if len(rates) < 6:
        raise ValueError(f"only {len(rates)} blocks, at least 6 are needed")
    changes = [(a, b) for a, b in zip(rates, rates[1:]) if a != b]
    for wanted in CHANGES[name]:
        if wanted not in changes:
            raise ValueError(f"no rate change {wanted[0]} -> {wanted[1]} in the vectors")

    # expected rows rebuilt from the specification's parity rule
    previous = np.zeros((256, 256), dtype=np.uint8)
    for k, (t, block) in enumerate(zip(rates, info)):
        if block[:, 256 - 10 * t:].any():
            raise ValueError(f"block {k}: input parity columns are not zero")
        expected = spec.encode_block(previous, block, t)
        if not np.array_equal(expected, coded[k]):
            r, c = np.argwhere(expected != coded[k])[0]
            raise ValueError(f"block {k} t {t}: model vector differs from the spec parity "
                             f"at row {r} column {c}")
        previous = coded[k]

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "info.hex"), "w") as out:
        out.write("\n".join(row for block in info for row in hex_rows(block)) + "\n")
    with open(os.path.join(folder, "coded.hex"), "w") as out:
        out.write("\n".join(row for block in coded for row in hex_rows(block)) + "\n")
    with open(os.path.join(folder, "rates.hex"), "w") as out:
        out.write("\n".join(f"{t:x}" for t in rates) + "\n")
    print(len(rates))


def check(folder, dump):
    rates = [int(line, 16) for line in open(os.path.join(folder, "rates.hex")) if line.strip()]
    received = np.zeros((len(rates), 256, 256), dtype=np.uint8)
    seen = np.zeros((len(rates), 256), dtype=bool)
    with open(dump) as source:
        for line in source:
            block, t, row, text = line.split()
            block, t, row = int(block), int(t), int(row)
            if t != rates[block] or seen[block, row]:
                raise ValueError(f"dump line {line.strip()!r} is out of place")
            received[block, row] = spec.value_bits(int(text, 16), 256)
            seen[block, row] = True
    if not seen.all():
        block, row = np.argwhere(~seen)[0]
        raise ValueError(f"{dump}: block {block} row {row} never left the encoder")

    failures = 0
    previous = np.zeros((256, 256), dtype=np.uint8)
    for k, t in enumerate(rates):
        valid = spec.is_codeword(spec.staircase_words(previous, received[k]), t)
        if not valid.all():
            failures += int((~valid).sum())
            print(f"block {k} t {t}: rows {np.flatnonzero(~valid)[:8].tolist()} are not codewords")
        previous = received[k]
    print(f"{len(rates)} blocks, {256 * len(rates)} rows, {failures} rows not codewords")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("source")
    prepare_parser.add_argument("folder")
    prepare_parser.add_argument("--set", dest="name", choices=sorted(CHANGES), default="t4")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("folder")
    check_parser.add_argument("dump")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args.source, args.folder, args.name)
            return 0
        return 0 if check(args.folder, args.dump) else 1
    except (OSError, ValueError, IndexError) as error:
        print(f"encoder_vectors: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
