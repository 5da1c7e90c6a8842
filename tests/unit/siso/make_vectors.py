#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_vectors.py : engine stimulus and expected results from the model
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import channel  # noqa: E402
import decoder  # noqa: E402
import encoder  # noqa: E402

SIDE_BITS = 19

# ---------------------------------------------------------------------------
# Input sources
# ---------------------------------------------------------------------------


def random_inputs(size, generator):
    lsa = generator.integers(-256, 256, size)
    lp = generator.integers(-32, 32, size)
    tail = [tuple(generator.integers(-32, 32, 2)) for _ in range(encoder.TAIL_STEPS)]
    return lsa, lp, tail


def saturated_inputs(size, generator):
    lsa = generator.choice([-256, 255], size)
    lp = generator.choice([-32, 31], size)
    tail = [tuple(generator.choice([-32, 31], 2)) for _ in range(encoder.TAIL_STEPS)]
    return lsa, lp, tail


def coded_inputs(size, generator, ebn0_db=0.5):
    """One constituent code word over AWGN, with a noisy a-priori term."""
    bits = generator.integers(0, 2, size)
    parity, tail_bits = encoder.rsc_encode(bits.tolist())
    systematic = np.array(channel.awgn_llrs(bits, ebn0_db, generator))
    parity_llr = np.array(channel.awgn_llrs(parity, ebn0_db, generator))
    apriori = np.rint((1 - 2 * bits) * 40 + generator.normal(0.0, 60.0, size)).astype(np.int64)
    lsa = decoder.sat9(systematic + apriori)
    flat = [value for pair in tail_bits for value in pair]
    tail_llr = channel.awgn_llrs(flat, ebn0_db, generator)
    tail = [(tail_llr[2 * j], tail_llr[2 * j + 1]) for j in range(encoder.TAIL_STEPS)]
    return lsa, parity_llr, tail


SOURCES = {
    "random": random_inputs,
    "saturated": saturated_inputs,
    "coded": coded_inputs,
}

# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------


def case_list(window):
    """(K, source, stall per mille) for one window length."""
    cases = []

    # every last-window length, tail inside the first two windows
    for size in range(40, 41 + window):
        cases.append((size, "random", 0 if size % 2 else 300))

    # sizes whose length is not a multiple of every window
    for size in (328, 1008, 2112):
        cases.append((size, "coded", 150))

    cases.append((512, "saturated", 200))

    # a negative stall rate asks the bench for a reset in mid-half
    cases.append((2112, "random", -1))
    cases.append((4800, "coded", 0))
    cases.append((6144, "coded", 100))
    cases.append((6144, "random", 0))
    return cases


def write_case(handle, size, source, stall, generator, window):
    lsa, lp, tail = SOURCES[source](size, generator)
    llr, ext, hd = decoder.half(lsa, lp, tail, window=window)
    side = generator.integers(0, 1 << SIDE_BITS, size)

    handle.write(f"{size} {stall}\n")
    for k in range(size):
        handle.write(f"{int(lsa[k])} {int(lp[k])} {int(side[k])}\n")
    for systematic, parity in tail:
        handle.write(f"{int(systematic)} {int(parity)}\n")
    for k in range(size):
        handle.write(f"{int(llr[k])} {int(ext[k])} {int(hd[k])}\n")


def main():
    parser = argparse.ArgumentParser(description="Write siso_engine unit vectors.")
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed * 1000 + arguments.window)
    cases = case_list(arguments.window)
    with arguments.output.open("w") as handle:
        for size, source, stall in cases:
            write_case(handle, size, source, stall, generator, arguments.window)
        handle.write("0 0\n")
    print(f"{arguments.output}: {len(cases)} cases, window {arguments.window}")


if __name__ == "__main__":
    main()
