#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# queue_bound.py : extrinsic store write-queue depth over every size
# ---------------------------------------------------------------------------
"""Replays the store reads and writes of every half-iteration, cycle by
cycle, for the 188 block sizes and window lengths 16 to 24, and reports the
deepest write queue of each macro.

The engine schedule below follows siso_engine. Steps arrive window by
window, highest step first, with the last window's three tail steps ahead of
its data. Period p takes input window p, runs forward over window p - 1 and
backward over window p - 2; the last input period lasts max(W, Wl + 3), the
two after it W and Wl. A result leaves the engine OUTPUT_DELAY cycles after
its backward step. The feeder presents the store read of step k READ_LEAD
cycles before the engine takes that step, and the result writer presents
the write one cycle after the result.

    python3 queue_bound.py [--depth N] [--window W] [--size K]

Exits 1 when a queue would need more than N entries (default 2), which
matches QUEUE_DEPTH in extrinsic_store.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import qpp  # noqa: E402

OUTPUT_DELAY = 5
READ_LEAD    = 3
WRITE_DELAY  = 1
STORE_WORDS  = 2048

# ---------------------------------------------------------------------------
# Engine schedule
# ---------------------------------------------------------------------------


def feed_order(size, window):
    """Steps in the order the feeder issues them, tail steps as K to K+2."""
    order = []
    for start in range(0, size, window):
        end = min(start + window, size)
        if end == size:
            order += [size + 2, size + 1, size]
        order += list(range(end - 1, start - 1, -1))
    return order


def engine_schedule(size, window):
    """Input cycle and result cycle of each data step."""
    windows = -(-size // window)
    last_length = size - (windows - 1) * window
    cycle = 0
    input_cycles = []
    results = {}
    for period in range(windows + 2):
        if period < windows - 1:
            length, fed = window, window
        elif period == windows - 1:
            length, fed = max(window, last_length + 3), last_length + 3
        elif period == windows:
            length, fed = window, 0
        else:
            length, fed = last_length, 0
        backward = period - 2
        if backward >= 0:
            backward_length = last_length if backward == windows - 1 else window
            for offset in range(backward_length):
                step = backward * window + backward_length - 1 - offset
                results[step] = cycle + offset + OUTPUT_DELAY
        input_cycles += [cycle + offset for offset in range(fed)]
        cycle += length
    inputs = dict(zip(feed_order(size, window), input_cycles))
    return inputs, results

# ---------------------------------------------------------------------------
# Store replay
# ---------------------------------------------------------------------------


def macro_and_address(position):
    word = position % STORE_WORDS
    return word & 1, word >> 1


def replay(reads, writes):
    """reads, writes: dict cycle -> position. Returns (collisions, deepest)."""
    queues = [[], []]
    deepest = 0
    collisions = 0
    last_cycle = max(list(reads) + list(writes))
    cycle = min(list(reads) + list(writes))
    while cycle <= last_cycle or queues[0] or queues[1]:
        read = reads.get(cycle)
        write = writes.get(cycle)
        for macro in (0, 1):
            read_address = None
            if read is not None and macro_and_address(read)[0] == macro:
                read_address = macro_and_address(read)[1]
            direct = False
            if write is not None and macro_and_address(write)[0] == macro:
                address = macro_and_address(write)[1]
                if address == read_address:
                    queues[macro].append(address)
                    collisions += 1
                else:
                    direct = True
            queue = queues[macro]
            if not direct and queue and queue[0] != read_address:
                queue.pop(0)
            deepest = max(deepest, len(queue))
        cycle += 1
    return collisions, deepest


def half_events(size, window, addresses):
    inputs, results = engine_schedule(size, window)
    reads = {inputs[step] - READ_LEAD: addresses[step] for step in range(size)}
    writes = {results[step] + WRITE_DELAY: addresses[step] for step in range(size)}
    return reads, writes

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--window", type=int, nargs="*", default=list(range(16, 25)))
    parser.add_argument("--size", type=int, nargs="*", default=qpp.BLOCK_SIZES)
    options = parser.parse_args()

    worst = (0, None, None)
    for window in options.window:
        colliding = 0
        pushes = {}
        for size in options.size:
            permutation = qpp.interleaver(size)
            for addresses in (permutation, list(range(size))):
                reads, writes = half_events(size, window, addresses)
                collisions, deepest = replay(reads, writes)
                if addresses is permutation and collisions:
                    colliding += 1
                    pushes[size] = collisions
                elif collisions:
                    print(f"W {window} K {size}: {collisions} collisions in the natural half")
                if deepest > worst[0]:
                    worst = (deepest, size, window)
        listed = ", ".join(f"K {size} ({count})" for size, count in pushes.items())
        print(f"W {window}: {colliding} of {len(options.size)} sizes collide in the interleaved half: {listed}")

    deepest, size, window = worst
    print(f"deepest write queue: {deepest} entries (K {size}, W {window}); queue depth {options.depth}")
    if deepest > options.depth:
        print("FAIL: queue too shallow")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
