#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# queue_bound.py : extrinsic store write-queue depth over every size
# ---------------------------------------------------------------------------
"""Replays the store reads and writes of every half-iteration, cycle by
cycle, for the 188 block sizes and window lengths 16 to 24, and reports the
deepest write queue of each macro.

The engine schedule below follows siso_engine: period p takes input window
p, acquires over window p - 1, runs forward over p - 2 and backward over
p - 3, with the last window's drain periods. A result leaves the engine
OUTPUT_DELAY cycles after its backward step. The feeder presents the store
read of step k READ_LEAD cycles before the engine takes that step, and the
result writer presents the write one cycle after the result.

    python3 queue_bound.py [--depth N]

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


def engine_schedule(size, window):
    """Cycle of each input step and of each data-step result."""
    running = True
    last = size <= window
    phase = 0
    warm_up = 0
    offset = 0
    remaining = size
    base = 0
    cycle = 0
    inputs = []
    results = {}
    while running:
        last_length = remaining
        writer_on = (not last) or phase == 0
        writer_span = last_length + 3 if last else window
        if last and phase <= 1:
            period_end = max(last_length + 2, window - 1)
        elif last and phase == 3:
            period_end = last_length - 1
        else:
            period_end = window - 1
        backward_on = warm_up == 3
        backward_length = last_length if (last and phase == 3) else window
        if backward_on and offset < backward_length:
            results[base + backward_length - 1 - offset] = cycle + OUTPUT_DELAY
        if writer_on and offset < writer_span:
            inputs.append(cycle)
        if offset == period_end:
            offset = 0
            if warm_up != 3:
                warm_up += 1
            if backward_on:
                base += window
            if not last:
                last = remaining <= 2 * window
                remaining -= window
            else:
                running = phase != 3
                phase += 1
        else:
            offset += 1
        cycle += 1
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
    options = parser.parse_args()

    worst = (0, None, None)
    for window in range(16, 25):
        colliding = 0
        for size in qpp.BLOCK_SIZES:
            permutation = qpp.interleaver(size)
            for addresses in (permutation, list(range(size))):
                reads, writes = half_events(size, window, addresses)
                collisions, deepest = replay(reads, writes)
                if addresses is permutation and collisions:
                    colliding += 1
                if deepest > worst[0]:
                    worst = (deepest, size, window)
        print(f"W {window}: {colliding} of {len(qpp.BLOCK_SIZES)} sizes collide in the interleaved half")

    deepest, size, window = worst
    print(f"deepest write queue: {deepest} entries (K {size}, W {window}); queue depth {options.depth}")
    if deepest > options.depth:
        print("FAIL: queue too shallow")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
