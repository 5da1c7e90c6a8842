#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : sub-decoder partition cases from the reference model
# ---------------------------------------------------------------------------
"""Writes the block list, LLR beats and expected hard-decision words that
the partition testbench reads, one folder per case.

    python3 make_cases.py OUTPUT_DIR [CASE ...]
"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import decoder    # noqa: E402
import streams    # noqa: E402
import transport  # noqa: E402

DATA_MASK = (1 << 54) - 1

# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------

# Each block: (K, filler, budget, crc24a, grants offered, Eb/N0 in dB).
# A negative Eb/N0 gives random LLRs that never converge.
CASES = {
    "small":    [(40, 0, 4, True, 0, 1.0), (40, 8, 3, True, 0, 0.5), (48, 0, 2, False, 1, -1)],
    "large":    [(6144, 0, 4, False, 0, 0.6), (6144, 0, 3, True, 0, 0.8)],
    "queue":    [(4160, 0, 4, False, 0, 0.5), (4800, 0, 2, False, 2, -1), (5184, 0, 2, True, 0, -1)],
    "filler":   [(40, 8, 3, True, 0, 0.5)],
    "random":   [(48, 0, 2, False, 1, -1)],
    "mixed":    [(6144, 0, 2, False, 0, 0.7), (40, 0, 3, True, 0, 1.0), (2048, 24, 3, False, 1, -1),
                 (1008, 0, 5, True, 0, 0.4), (512, 0, 2, False, 0, 1.5)],
    "iteration": [(40, 0, 2, False, 0, -1), (1024, 0, 2, False, 0, -1), (6144, 0, 2, False, 0, -1)],
}


def block_bits(size, filler, crc24a, ebn0, generator):
    """One code block of the model's transport blocks, with its LLRs."""
    if ebn0 < 0:
        return transport.random_transport_block(0, [size], 1, generator).blocks[0]
    if crc24a:
        tb = transport.sized_transport_block(0, [size], filler, 1, ebn0, generator)
    else:
        tb = transport.sized_transport_block(0, [size, size], filler, 1, ebn0, generator)
    return tb.blocks[0]


def block_beats(block):
    holder = transport.TransportBlock(0, 0, [block])
    return [beat & DATA_MASK for beat in streams.llr_beats(holder, 0)]


def hd_words(bits):
    words = []
    for base in range(0, len(bits), 64):
        word = 0
        for offset, bit in enumerate(bits[base:base + 64]):
            word |= int(bit) << offset
        words.append(word)
    return words


def write_case(folder, name, blocks, seed):
    generator = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)
    block_lines = []
    beat_lines = []
    hd_lines = []
    notes = []
    for sequence, (size, filler, budget, crc24a, grants, ebn0) in enumerate(blocks):
        block = block_bits(size, filler, crc24a, ebn0, generator)
        offered = [grants]

        def request(iteration):
            if offered[0] > 0 and budget_total[0] < 16:
                offered[0] -= 1
                budget_total[0] += 1
                return True
            return False

        budget_total = [budget]
        result = decoder.decode_block(block.d0, block.d1, block.d2, size, budget, crc24a,
                                      filler=filler, request=request)
        record = (size | (filler << 13) | (budget << 19) | (int(crc24a) << 24)
                  | ((100 + sequence) << 25) | (result.iterations << 35)
                  | (int(result.crc_ok) << 40) | (grants << 41))
        block_lines.append(f"{record:016x}")
        beats = block_beats(block)
        for index, beat in enumerate(beats):
            last = int(index == len(beats) - 1)
            beat_lines.append(f"{(last << 54) | beat:014x}")
        hd_lines.extend(f"{word:016x}" for word in hd_words(result.bits))
        notes.append(f"block {sequence}: K {size} F {filler} budget {budget} crc24a {int(crc24a)} "
                     f"grants offered {grants}: {result.iterations} iterations, stop {result.stop}, "
                     f"crc_ok {int(result.crc_ok)}, grants taken {result.grants}")
    with open(os.path.join(folder, "blocks.hex"), "w") as handle:
        handle.write("\n".join(block_lines) + "\n")
    with open(os.path.join(folder, "llr.hex"), "w") as handle:
        handle.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(folder, "hd.hex"), "w") as handle:
        handle.write("\n".join(hd_lines) + "\n")
    with open(os.path.join(folder, "counts.txt"), "w") as handle:
        handle.write(f"{len(block_lines)} {len(beat_lines)} {len(hd_lines)}\n")
    with open(os.path.join(folder, "notes.txt"), "w") as handle:
        handle.write(f"case {name}, seed {seed}\n" + "\n".join(notes) + "\n")
    return notes


def main():
    output = sys.argv[1]
    names = sys.argv[2:] or list(CASES)
    for seed, name in enumerate(names):
        notes = write_case(os.path.join(output, name), name, CASES[name], 1000 + seed)
        print(f"{name}:")
        for line in notes:
            print(f"  {line}")


if __name__ == "__main__":
    main()
