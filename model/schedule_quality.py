#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# schedule_quality.py : decoding quality of the half schedules
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")

from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

import channel  # noqa: E402
import crc  # noqa: E402
import decoder  # noqa: E402
import encoder  # noqa: E402
import overlap_schedule  # noqa: E402
import pending_schedule  # noqa: E402

SCHEDULES  = ("present",) + pending_schedule.VARIANTS
HALVES     = 2 * decoder.MAX_ITER - 1
JOBS       = 8

# Eb/N0 in dB, set where the present schedule fails about half, a tenth and
# a hundredth of the blocks
POINTS = {
    40:   (-0.5, 1.0, 2.25),
    6144: (0.18, 0.33, 0.5),
}
BLOCKS = {40: 2000, 6144: 200}
CHUNK  = {40: 100, 6144: 4}


def block_llrs(size, ebn0, index, seed):
    """Random data with CRC24B attached, over AWGN. The seed depends on the
    block alone, so every schedule decodes the same blocks."""
    generator = np.random.default_rng([seed, size, round(1000 * ebn0) + 100000, index])
    bits = crc.attach(generator.integers(0, 2, size - crc.CRC_BITS).tolist(), crc.CRC24B_POLY)
    streams = [channel.awgn_llrs(stream, ebn0, generator) for stream in encoder.turbo_encode(bits)]
    return bits, streams


def decode(schedule, streams, size, pending, captured):
    if schedule == "present":
        return decoder.decode_block(*streams, size, decoder.MAX_ITER, False)
    return pending_schedule.decode_block_pending(*streams, size, decoder.MAX_ITER, False,
                                                 pending=pending[schedule], captured=captured)


def run_chunk(arguments):
    size, ebn0, first, count, seed, schedules, pending, captured = arguments
    tally = {schedule: [0, 0] for schedule in schedules}
    for index in range(first, first + count):
        bits, streams = block_llrs(size, ebn0, index, seed)
        for schedule in schedules:
            result = decode(schedule, streams, size, pending, captured)
            tally[schedule][0] += int(result.bits != bits)
            tally[schedule][1] += result.iterations
    return size, ebn0, tally


def decision(failed, mean, failed_present, mean_present):
    return failed <= failed_present + 2 * math.sqrt(failed_present) and mean <= 1.02 * mean_present


def main():
    parser = argparse.ArgumentParser(description="Failed blocks and iterations per half schedule")
    parser.add_argument("--size", type=int, nargs="*", default=list(POINTS))
    parser.add_argument("--ebn0", type=float, nargs="*", help="points for every size, in dB")
    parser.add_argument("--blocks", type=int, help="blocks a point for every size")
    parser.add_argument("--schedules", nargs="*", default=list(SCHEDULES), choices=SCHEDULES)
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--captured-agreement", action="store_true",
                        help="compare a pending hard decision when its write arrives")
    options = parser.parse_args()
    window = decoder.WINDOW

    # Rule reads of every half, up to the iteration budget
    pending = {}
    for size in options.size:
        pending[size] = {variant: pending_schedule.pending_steps(size, window, variant, HALVES)
                         for variant in pending_schedule.VARIANTS if variant in options.schedules}
        for variant, steps in pending[size].items():
            counts = [len(entry) for entry in steps]
            print(f"K {size} W {window} {variant}: rule reads per half {counts[:4]}, "
                  f"natural up to {max(counts[2::2])}, interleaved up to {max(counts[1::2])} "
                  f"over {HALVES} halves")

    work = []
    for size in options.size:
        blocks = options.blocks or BLOCKS.get(size, 200)
        chunk = CHUNK.get(size, 10)
        for ebn0 in options.ebn0 or POINTS[size]:
            for first in range(0, blocks, chunk):
                work.append((size, ebn0, first, min(chunk, blocks - first), options.seed,
                             options.schedules, pending[size], options.captured_agreement))
    work.sort(key=lambda item: -item[0])
    with Pool(options.jobs) as workers:
        results = workers.map(run_chunk, work, chunksize=1)

    totals = {}
    for size, ebn0, tally in results:
        point = totals.setdefault((size, ebn0), {schedule: [0, 0, 0] for schedule in options.schedules})
        for schedule, (failed, iterations) in tally.items():
            point[schedule][0] += failed
            point[schedule][1] += iterations
    for size, ebn0, first, count, *_ in work:
        for schedule in options.schedules:
            totals[(size, ebn0)][schedule][2] += count

    # Table
    print(f"W {window}, iteration budget {decoder.MAX_ITER}, CRC24B or agreement stop, "
          f"decision: failed <= present + 2 sqrt(present) and mean <= 1.02 present mean")
    header = f"{'K':>5} {'Eb/N0':>5} {'blocks':>6}"
    for schedule in options.schedules:
        header += f" {schedule + ' fail':>12} {'mean':>6}"
        if schedule != "present":
            header += f" {'decision':>8}"
    print(header)
    misses = []
    for (size, ebn0), point in sorted(totals.items()):
        blocks = point[options.schedules[0]][2]
        line = f"{size:>5} {ebn0:>5.2f} {blocks:>6}"
        for schedule in options.schedules:
            failed, iterations, count = point[schedule]
            mean = iterations / count
            line += f" {failed:>5} {failed / count:>6.1%} {mean:>6.2f}"
            if schedule != "present" and "present" in point:
                present_failed, present_iterations, _ = point["present"]
                kept = decision(failed, mean, present_failed, present_iterations / count)
                line += f" {'pass' if kept else 'fail':>8}"
                if not kept:
                    misses.append(f"K {size} Eb/N0 {ebn0:.2f} {schedule}")
        print(line)
    return overlap_schedule.verdict(misses)


if __name__ == "__main__":
    sys.exit(main())
