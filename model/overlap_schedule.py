#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# overlap_schedule.py : cycle model of overlapped half-iterations
# ---------------------------------------------------------------------------

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")

from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

import channel  # noqa: E402
import decoder  # noqa: E402
import encoder  # noqa: E402
import qpp  # noqa: E402

# ---------------------------------------------------------------------------
# Partition pipeline, in cycles
# ---------------------------------------------------------------------------

READ_DELAY    = 1
TAKE_DELAY    = 4
OUTPUT_DELAY  = 5
WRITE_DELAY   = 1
INPUT_DEPTH   = 5
QUEUE_DEPTH   = 2
STORE_WORDS   = 2048
HAZARD_GAP    = 2
CHECK_MARGIN  = 3
HALVES        = 7
JOBS          = 4

# The pending bit of a position is registered at its macro write and read by
# the feeder one cycle before its read reaches the macro, so a read sees a
# write HAZARD_GAP cycles later at the earliest.

# The stop check settles two cycles after the last natural decision and its
# abort is registered once. A speculative interleaved half therefore holds
# its first backward period until its writes come CHECK_MARGIN cycles after
# that decision, so that an abort drops all of them.

MODES = ("current", "overlap", "overlap-natural")


# ---------------------------------------------------------------------------
# Engine schedule
# ---------------------------------------------------------------------------


def feed_order(size, window):
    order = []
    for start in range(0, size, window):
        end = min(start + window, size)
        if end == size:
            order += [size + 2, size + 1, size]
        order += list(range(end - 1, start - 1, -1))
    return order


def engine_periods(size, window):
    """(length, inputs, first backward step, backward length) per period."""
    windows = -(-size // window)
    last_length = size - (windows - 1) * window
    table = []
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
        if backward < 0:
            table.append((length, fed, None, 0))
        else:
            backward_length = last_length if backward == windows - 1 else window
            table.append((length, fed, backward * window, backward_length))
    return table


class Half:

    def __init__(self, index, size, window, permutation):
        self.index = index
        self.natural = index % 2 == 0
        self.first = index == 0
        self.positions = list(range(size)) if self.natural else list(permutation)
        self.feed = feed_order(size, window)
        self.periods = engine_periods(size, window)
        self.windows = -(-size // window)

        # Feeder
        self.feed_from = None
        self.issued = 0
        self.arrival = []
        self.first_issue = None
        self.last_issue = None
        self.hazard_cycles = 0
        self.stalled = set()

        # Engine context
        self.engine_from = None
        self.chained = False
        self.held = False
        self.taken = 0
        self.period = 0
        self.offset = 0
        self.begin = None
        self.backward_begin = None
        self.rerun = None
        self.last_backward = None
        self.done = False

        # Store, read cycle by step and write cycle by position
        self.read_cycle = [-1] * size
        self.write_cycle = [-1] * size
        self.writes_left = size
        self.last_write = None


# ---------------------------------------------------------------------------
# Cycle simulation
# ---------------------------------------------------------------------------


def macro_and_address(position):
    word = position % STORE_WORDS
    return word & 1, word >> 1


def overlapped(mode, following):
    if mode == "overlap":
        return True
    return mode == "overlap-natural" and following.natural


def advance(half, previous, cycle, write_port):
    """One cycle of an engine context. Returns 1 when it takes an input."""
    length, fed, backward_start, backward_length = half.periods[half.period]

    # Period 0 of a chained half runs beside the rerun period of the one before
    if half.period == 0 and half.offset == 0:
        if cycle < half.engine_from:
            return 0
        if half.chained and (previous.rerun is None or cycle < previous.rerun):
            return 0

    # A speculative interleaved half writes nothing before the check is known
    if half.period == 2 and half.offset == 0 and half.held:
        if previous.last_backward is None or cycle < previous.last_backward + CHECK_MARGIN:
            return 0

    take = 0
    if half.offset < fed:
        if half.taken >= half.issued or half.arrival[half.taken] > cycle:
            return 0
        half.taken += 1
        take = 1

    if half.period == 0 and half.offset == 0:
        half.begin = cycle
    if half.period == 2 and half.offset == 0:
        half.backward_begin = cycle
    if half.period == half.windows and half.offset == 0:
        half.rerun = cycle
    if backward_start is not None and half.offset < backward_length:
        step = backward_start + backward_length - 1 - half.offset
        write_port[cycle + OUTPUT_DELAY + WRITE_DELAY] = (half, step)
        if half.period == len(half.periods) - 1 and step == backward_start:
            half.last_backward = cycle

    half.offset += 1
    if half.offset == length:
        half.period += 1
        half.offset = 0
        half.done = half.period == len(half.periods)
    return take


def hold_pending(half, step, cycle, pending):
    if pending:
        half.hazard_cycles += 1
        return False
    return True


def pass_pending(half, step, cycle, pending):
    return True


def simulate(size, window, mode="overlap", halves=HALVES, stall=True, hazard_gap=HAZARD_GAP,
             feeder=None):
    """Runs the halves N1 I1 N2 ... and returns them with the deepest write
    queue. With stall off, reads go out without the pending check. A feeder,
    when given, decides each issue from the step and its pending test."""
    if feeder is None:
        feeder = hold_pending if stall else pass_pending
    permutation = qpp.interleaver(size)
    sequence = [Half(index, size, window, permutation) for index in range(halves)]
    sequence[0].feed_from = 1
    sequence[0].engine_from = 1

    read_port = {}
    write_port = {}
    queues = [[], []]
    deepest = 0
    reserved = 0
    feeding = 0
    cycle = 0
    limit = 4 * (size + 4 * window + 64) * halves

    while True:
        slot_free = reserved < INPUT_DEPTH

        # Engine contexts, the older first
        takes = 0
        for index, half in enumerate(sequence):
            if half.engine_from is not None and not half.done:
                takes += advance(half, sequence[index - 1] if index else None, cycle, write_port)

        # Store ports, a same-word write waits in its macro's queue
        read = read_port.pop(cycle, None)
        write = write_port.pop(cycle, None)
        read_target = macro_and_address(read) if read is not None else None
        entry = None
        if write is not None:
            entry = (write[0], write[0].positions[write[1]])
        for macro in (0, 1):
            read_address = read_target[1] if read_target and read_target[0] == macro else None
            committed = None
            if entry is not None and macro_and_address(entry[1])[0] == macro:
                if macro_and_address(entry[1])[1] == read_address:
                    queues[macro].append(entry)
                else:
                    committed = entry
            queue = queues[macro]
            if committed is None and queue and macro_and_address(queue[0][1])[1] != read_address:
                committed = queue.pop(0)
            if committed is not None:
                owner, position = committed
                owner.write_cycle[position] = cycle
                owner.writes_left -= 1
                if owner.writes_left == 0:
                    owner.last_write = cycle
            deepest = max(deepest, len(queue))

        # Feeder, one step a cycle in engine order
        issue = 0
        if feeding < halves:
            half = sequence[feeding]
            previous = sequence[feeding - 1] if feeding else None
            if half.feed_from is not None and cycle >= half.feed_from and slot_free:
                step = half.feed[half.issued]
                reads_store = step < size and not half.first
                pending = False
                if reads_store:
                    position = half.positions[step]
                    written = previous.write_cycle[position]
                    pending = written < 0 or written > cycle + READ_DELAY - hazard_gap
                    if pending:
                        half.stalled.add(position)
                if feeder(half, step, cycle, pending):
                    issue = 1
                    half.arrival.append(cycle + TAKE_DELAY)
                    if half.first_issue is None:
                        half.first_issue = cycle
                    if reads_store:
                        read_port[cycle + READ_DELAY] = half.positions[step]
                        half.read_cycle[step] = cycle + READ_DELAY
                    half.issued += 1
                    if half.issued == len(half.feed):
                        half.last_issue = cycle
                        feeding += 1
                        if feeding < halves and overlapped(mode, sequence[feeding]):
                            following = sequence[feeding]
                            following.feed_from = cycle + 1
                            following.engine_from = cycle + 1
                            following.chained = True
                            following.held = not following.natural

        reserved += issue - takes

        # Unchained halves start after the complete one, as sequenced now
        if feeding < halves:
            following = sequence[feeding]
            previous = sequence[feeding - 1]
            if following.feed_from is None and previous.last_write is not None \
                    and cycle >= previous.last_write and not queues[0] and not queues[1]:
                complete = cycle + 1
                start = complete + (1 if following.natural else 3)
                following.feed_from = start + 1
                following.engine_from = start + 1

        cycle += 1
        if all(half.done and half.writes_left == 0 for half in sequence) and not (queues[0] or queues[1]):
            return sequence, deepest
        if cycle > limit:
            raise RuntimeError(f"K {size}: schedule does not finish")


def check_engine_sharing(sequence, size, window):
    """Faults where a half would use an engine unit its predecessor still
    holds. The old half never stalls from its rerun period on, so a chained
    half that starts with that period can only lag behind it."""
    last_length = size - (-(-size // window) - 1) * window
    faults = []
    for previous, half in zip(sequence, sequence[1:]):
        if previous.last_backward - previous.rerun != window + last_length - 1:
            faults.append(f"half {previous.index} stalled after its rerun period")
        if not half.chained:
            continue
        if half.begin < previous.rerun:
            faults.append(f"half {half.index} begins before the rerun period of {previous.index}")
        if half.backward_begin <= previous.last_backward:
            faults.append(f"half {half.index} shares the backward recursion")
    return faults


# ---------------------------------------------------------------------------
# Data replay
# ---------------------------------------------------------------------------


def block_streams(size, generator):
    """Random LLRs, so no half converges and every stale read shows."""
    return [np.asarray(channel.random_llrs(size + 4, generator)) for _ in range(3)]


def reference_halves(streams, size, halves, window):
    """Inputs and decisions of every half as the reference model takes them."""
    d0, d1, d2 = streams
    systematic = decoder.systematic_input(d0, size, 0)
    parity_1 = np.asarray(d1[:size])
    parity_2 = np.asarray(d2[:size])
    tail_1, tail_2 = encoder.tail_pairs(d0, d1, d2, size)
    permutation = np.asarray(qpp.interleaver(size))

    apriori = np.zeros(size, dtype=np.int64)
    stored_hard = np.zeros(size, dtype=np.int64)
    combined = None
    record = []
    for index in range(halves):
        if index % 2 == 0:
            lsa = decoder.sat9(systematic + apriori)
            _, extrinsic, hard = decoder.half(lsa, parity_1, tail_1, window)
            record.append((lsa, hard, stored_hard.copy()))
            combined = decoder.sat9(systematic + extrinsic)
            stored_hard = hard.copy()
        else:
            lsa = combined[permutation]
            _, extrinsic, hard = decoder.half(lsa, parity_2, tail_2, window)
            record.append((lsa, hard, None))
            apriori = np.zeros(size, dtype=np.int64)
            apriori[permutation] = extrinsic
            stored_hard[permutation] = hard
    return record


def replayed_halves(sequence, streams, size, window, generator, substitute=None):
    """The same halves, each store read taking the last value written to its
    position before the read's own cycle. A substitute, when given, then
    changes the values and decisions read by a half in place."""
    d0, d1, d2 = streams
    systematic = decoder.systematic_input(d0, size, 0)
    parity_1 = np.asarray(d1[:size])
    parity_2 = np.asarray(d2[:size])
    tail_1, tail_2 = encoder.tail_pairs(d0, d1, d2, size)

    # Whatever the previous block left in the store
    stale_value = generator.integers(decoder.APRIORI_MIN, decoder.APRIORI_MAX + 1, size)
    stale_hard = generator.integers(0, 2, size)

    written = []
    record = []
    for half in sequence:
        positions = np.asarray(half.positions)
        value = stale_value[positions].copy()
        hard_read = stale_hard[positions].copy()
        if half.first:
            value[:] = 0
            hard_read[:] = 0
        else:
            cycles = np.asarray(half.read_cycle)
            for write_cycle, stored_value, stored_hard in written:
                seen = write_cycle[positions] < cycles
                value[seen] = stored_value[positions][seen]
                hard_read[seen] = stored_hard[positions][seen]
        if substitute is not None:
            substitute(half, value, hard_read)

        stored_value = np.zeros(size, dtype=np.int64)
        stored_hard = np.zeros(size, dtype=np.int64)
        if half.natural:
            lsa = decoder.sat9(systematic + value)
            _, extrinsic, hard = decoder.half(lsa, parity_1, tail_1, window)
            record.append((lsa, hard, hard_read))
            stored_value[positions] = decoder.sat9(systematic + extrinsic)
        else:
            lsa = value
            _, extrinsic, hard = decoder.half(lsa, parity_2, tail_2, window)
            record.append((lsa, hard, None))
            stored_value[positions] = extrinsic
        stored_hard[positions] = hard
        written.append((np.asarray(half.write_cycle), stored_value, stored_hard))
    return record


def differing_halves(reference, replayed):
    """Indices of the halves whose inputs or decisions differ."""
    found = []
    for index, (expected, seen) in enumerate(zip(reference, replayed)):
        same = np.array_equal(expected[0], seen[0]) and np.array_equal(expected[1], seen[1])
        if index >= 2 and expected[2] is not None:
            same = same and np.array_equal(expected[2], seen[2])
        if not same:
            found.append(index)
    return found


def reference_matches_decoder(streams, size, halves, window, record):
    """The reference halves give the decoder's own decisions and agreement."""
    d0, d1, d2 = streams
    budget = (halves + 1) // 2
    result = decoder.decode_block(d0, d1, d2, size, budget, False, window=window, keep_history=True)
    for iteration, (hard, _, agree) in enumerate(result.history):
        _, expected_hard, previous = record[2 * iteration]
        if hard != expected_hard.tolist():
            return False
        if iteration >= 1 and agree != bool(np.array_equal(expected_hard, previous)):
            return False
    return True


# ---------------------------------------------------------------------------
# Sweep over the block sizes
# ---------------------------------------------------------------------------


def iteration_cycles(sequence):
    """Longest time between the first periods of two natural halves."""
    begins = [half.begin for half in sequence]
    return max(begins[index + 2] - begins[index] for index in range(0, len(begins) - 2, 2))


def pending_span(sequence, size):
    """Positions a read had to wait for, as the reach of the pending bits
    they need: from 0 after an interleaved half, from K after a natural one."""
    reach = 0
    for half in sequence[1:]:
        for position in half.stalled:
            reach = max(reach, position + 1 if half.natural else size - position)
    return reach


def size_report(arguments):
    size, window, halves, seed, replay, hazard_gap = arguments
    row = {"size": size, "last": size - (-(-size // window) - 1) * window, "faults": []}
    schedules = {}
    for mode in MODES:
        sequence, deepest = simulate(size, window, mode, halves, hazard_gap=hazard_gap)
        schedules[mode] = sequence
        row[mode] = iteration_cycles(sequence)
        row[f"{mode} queue"] = deepest
        row["faults"] += check_engine_sharing(sequence, size, window)
    unchecked, _ = simulate(size, window, "overlap", halves, stall=False, hazard_gap=hazard_gap)
    row["ideal"] = iteration_cycles(unchecked)
    row["stalls"] = sum(half.hazard_cycles for half in schedules["overlap"])
    row["span"] = pending_span(schedules["overlap"], size)
    row["hazards"] = any(half.stalled for half in unchecked)

    if replay:
        generator = np.random.default_rng(seed + size)
        streams = block_streams(size, generator)
        reference = reference_halves(streams, size, halves, window)
        if not reference_matches_decoder(streams, size, halves, window, reference):
            row["faults"].append("reference halves differ from the decoder")
        for mode, sequence in list(schedules.items()) + [("unchecked", unchecked)]:
            replayed = replayed_halves(sequence, streams, size, window, np.random.default_rng(seed))
            row[f"{mode} differs"] = differing_halves(reference, replayed)
    return row


def verdict(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Overlapped half-iteration schedule over the LTE sizes")
    parser.add_argument("--window", type=int, default=decoder.WINDOW)
    parser.add_argument("--size", type=int, nargs="*", default=list(qpp.BLOCK_SIZES))
    parser.add_argument("--halves", type=int, default=HALVES)
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--hazard-gap", type=int, default=HAZARD_GAP)
    parser.add_argument("--no-replay", action="store_true")
    options = parser.parse_args()
    window = options.window

    work = [(size, window, options.halves, options.seed, not options.no_replay, options.hazard_gap)
            for size in options.size]
    with Pool(options.jobs) as workers:
        rows = workers.map(size_report, work, chunksize=1)

    # Table
    print(f"W {window}, {options.halves} halves per size, hazard gap {options.hazard_gap}, "
          f"cycles between natural half starts")
    print(f"{'K':>5} {'Wl':>3} {'bound':>6} {'current':>8} {'overlap':>8} {'excess':>6} "
          f"{'stall':>5} {'natural':>8} {'span':>4} {'queue':>5} {'exact':>5}")
    failures = []
    detected = 0
    for row in rows:
        bound = 2 * (row["size"] + window)
        exact = "-"
        if not options.no_replay:
            exact = "yes"
            for mode in MODES:
                if row[f"{mode} differs"]:
                    exact = "no"
                    failures.append(f"K {row['size']} {mode}: halves {row[f'{mode} differs']} differ")
            if row["unchecked differs"]:
                detected += 1
        queue = max(row[f"{mode} queue"] for mode in MODES)
        print(f"{row['size']:>5} {row['last']:>3} {bound:>6} {row['current']:>8} {row['overlap']:>8} "
              f"{row['overlap'] - bound:>6} {row['overlap'] - row['ideal']:>5} {row['overlap-natural']:>8} "
              f"{row['span']:>4} {queue:>5} {exact:>5}")
        failures += [f"K {row['size']}: {fault}" for fault in row["faults"]]
        if queue > QUEUE_DEPTH:
            failures.append(f"K {row['size']}: write queue needs {queue} entries")
        if row["span"] > 3 * window:
            failures.append(f"K {row['size']}: pending reach {row['span']} exceeds 3W")

    # Summary
    print()
    for mode in MODES:
        meeting = [row["size"] for row in rows if row[mode] <= 2 * (row["size"] + window)]
        excess = [row[mode] - 2 * (row["size"] + window) for row in rows]
        print(f"{mode:>16}: {len(meeting)} of {len(rows)} sizes within 2(K + W), "
              f"excess from {min(excess)} to {max(excess)} cycles")
    missing = [row["size"] for row in rows if row["overlap"] > 2 * (row["size"] + window)]
    print(f"overlap misses the bound at K = {', '.join(str(size) for size in missing) or 'none'}")
    hazardous = sum(1 for row in rows if row["hazards"])
    print(f"sizes with a read of a pending position: {hazardous}")

    if not options.no_replay:
        print(f"replay: unchecked reads change the result at {detected} of {len(rows)} sizes")
        if hazardous and not detected:
            failures.append("no size shows a stale read with the check off")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
