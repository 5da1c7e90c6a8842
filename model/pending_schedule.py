#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pending_schedule.py : overlapped halves with pending reads taken by rule
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from collections import Counter, defaultdict

os.environ.setdefault("OMP_NUM_THREADS", "1")

from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

import crc  # noqa: E402
import decoder  # noqa: E402
import encoder  # noqa: E402
import overlap_schedule as overlap  # noqa: E402
import qpp  # noqa: E402

VARIANTS      = ("P0", "P1")
WINDOWS       = (16, 20, 24)
JOBS          = 8
CHECK_SIZES   = (40, 48, 56, 80, 104, 160, 256, 512, 1056, 3136, 6144)
CHECK_BLOCKS  = 3

# A pending hard decision is read as this, so it never equals a decision.
UNKNOWN_HARD  = -1


# ---------------------------------------------------------------------------
# Feed with the pending-read rule
# ---------------------------------------------------------------------------


def word_read_steps(size, window):
    """Data steps whose issue reads a new LLR bank word: the top of each
    window and every step k with k mod 3 = 2."""
    steps = {step for step in range(size) if step % 3 == 2}
    steps |= {min(start + window, size) - 1 for start in range(0, size, window)}
    return steps


class RuleFeeder:
    """Issue decision of the feed. A pending read is held while the half's
    hold budget lasts and is then taken by the rule. An interleaved rule
    read fetches d0 of its position from the LLR bank in the cycle the store
    read would reach its macro."""

    def __init__(self, size, window, budget):
        self.budget = budget
        self.word_reads = word_read_steps(size, window)
        self.bank_busy = set()
        self.decided = None
        self.ruled = defaultdict(list)
        self.holds = Counter()
        self.bank_stalls = Counter()

    def __call__(self, half, step, cycle, pending):
        key = (half.index, half.issued)
        port = cycle + overlap.READ_DELAY

        # Rule decision, made once per step
        if key != self.decided:
            if not pending:
                return self.issue(step, port)
            if self.holds[half.index] < self.budget:
                self.holds[half.index] += 1
                half.hazard_cycles += 1
                return False
            self.decided = key
            self.ruled[half.index].append(step)
            if not half.natural:
                # The fetch takes the bank in this port cycle and the step
                # follows a cycle later with its own word read, so the
                # fetched field waits one cycle in its register.
                if port in self.bank_busy or step in self.word_reads:
                    self.bank_busy.add(port)
                    self.bank_stalls[half.index] += 1
                    return False
                self.bank_busy.add(port)
                return True
        return self.issue(step, port)

    def issue(self, step, port):
        if step in self.word_reads:
            assert port not in self.bank_busy, f"LLR bank read twice in cycle {port}"
            self.bank_busy.add(port)
        return True


def simulate(size, window, budget, halves=overlap.HALVES):
    feeder = RuleFeeder(size, window, budget)
    sequence, deepest = overlap.simulate(size, window, "overlap", halves, feeder=feeder)
    return sequence, feeder, deepest


def hold_budget(size, window, rule_cycles):
    """Hold cycles a half may spend, half the P0 iteration's slack."""
    return max(0, (2 * (size + window) - rule_cycles) // 2)


def variant_schedule(size, window, variant, halves=overlap.HALVES):
    """Schedule of one variant with its feeder, deepest write queue and
    hold budget."""
    sequence, feeder, deepest = simulate(size, window, 0, halves)
    rule_cycles = overlap.iteration_cycles(sequence[:overlap.HALVES])
    budget = 0
    if variant == "P1":
        budget = hold_budget(size, window, rule_cycles)
        sequence, feeder, deepest = simulate(size, window, budget, halves)
    return sequence, feeder, deepest, budget


def pending_steps(size, window, variant, halves):
    """Steps read under the rule in each half, as the decoder takes them."""
    _, feeder, _, _ = variant_schedule(size, window, variant, halves)
    return [np.array(sorted(feeder.ruled[index]), dtype=np.int64) for index in range(halves)]


def table_occupancy(sequence):
    """Most writes of the previous half still pending at a half's first
    store read. The count only falls after that read."""
    most = 0
    for previous, half in zip(sequence, sequence[1:]):
        if half.first_issue is None:
            continue
        writes = np.asarray(previous.write_cycle)
        test_cycle = half.first_issue + overlap.READ_DELAY - overlap.HAZARD_GAP
        most = max(most, int(np.count_nonzero(writes > test_cycle)))
    return most


def table_entries(sequence, size):
    """Most steps issued and not yet written at any cycle, with an entry made
    at a step's first issue whether or not it reads the store."""
    events = []
    for half in sequence:
        issued = {}
        for step, arrival in zip(half.feed, half.arrival):
            if step < size and step not in issued:
                issued[step] = arrival - overlap.TAKE_DELAY
        for step, cycle in issued.items():
            written = half.write_cycle[half.positions[step]]
            if written >= 0:
                events += [(cycle, 1), (written, -1)]
    level = most = 0
    for _, change in sorted(events):
        level += change
        most = max(most, level)
    return most


def stale_reads(sequence, feeder):
    """Store reads that reach their macro before the previous half's write
    of their position: (outside the rule, under the rule)."""
    outside = 0
    ruled = 0
    for previous, half in zip(sequence, sequence[1:]):
        cycles = np.asarray(half.read_cycle)
        writes = np.asarray(previous.write_cycle)[np.asarray(half.positions)]
        stale = (writes >= cycles) & (cycles >= 0)
        taken = np.zeros(len(cycles), dtype=bool)
        taken[feeder.ruled[half.index]] = True
        outside += int(np.count_nonzero(stale & ~taken))
        ruled += int(np.count_nonzero(stale & taken))
    return outside, ruled


# ---------------------------------------------------------------------------
# Decoder with the rule
# ---------------------------------------------------------------------------


def decode_block_pending(d0, d1, d2, size, budget, crc24a, filler=0, window=decoder.WINDOW,
                         pending=(), rule_offset=0, trace=None, captured=False):
    """decoder.decode_block with the steps of each half in pending read
    under the rule. trace, when a list, gets (Lsa, decisions, agreement)
    for every half. With captured, a pending hard decision is compared
    when its write arrives, so agreement is judged on every position."""
    polynomial = crc.CRC24A_POLY if crc24a else crc.CRC24B_POLY
    systematic = decoder.systematic_input(d0, size, filler)
    parity_1 = np.array(d1[:size], dtype=np.int64)
    parity_2 = np.array(d2[:size], dtype=np.int64)
    tail_1, tail_2 = encoder.tail_pairs(d0, d1, d2, size)
    permutation = np.array(qpp.interleaver(size))
    empty = np.zeros(0, dtype=np.int64)

    apriori = np.zeros(size, dtype=np.int64)
    stored_hard = np.zeros(size, dtype=np.int64)
    iteration = 1
    while True:
        index = 2 * iteration - 2
        ruled = pending[index] if index < len(pending) else empty

        # Natural half
        taken = apriori.copy()
        taken[ruled] = 0
        lsa = decoder.sat9(systematic + taken)
        _, extrinsic, hard = decoder.half(lsa, parity_1, tail_1, window)
        combined = decoder.sat9(systematic + extrinsic)

        # Stop check
        crc_ok = crc.check(hard.tolist(), polynomial)
        judged = captured or len(ruled) == 0
        agree = iteration >= 2 and judged and bool(np.array_equal(hard, stored_hard))
        stored_hard = hard.copy()
        if trace is not None:
            trace.append((lsa, hard, agree))
        if crc_ok or agree:
            stop = "crc" if crc_ok else "agreement"
            break
        if iteration == budget:
            stop = "budget"
            break

        # Interleaved half
        ruled = pending[index + 1] if index + 1 < len(pending) else empty
        lsa = combined[permutation]
        lsa[ruled] = systematic[permutation[ruled]] + rule_offset
        _, extrinsic, hard = decoder.half(lsa, parity_2, tail_2, window)
        if trace is not None:
            trace.append((lsa, hard, None))
        apriori = np.zeros(size, dtype=np.int64)
        apriori[permutation] = extrinsic
        stored_hard[permutation] = hard
        iteration += 1

    return decoder.BlockResult(iteration, crc_ok, hard.tolist(), stop, budget, 0)


# ---------------------------------------------------------------------------
# Store replay against the rule decoder
# ---------------------------------------------------------------------------


def bank_words(d0, d1, d2, size, filler=0):
    """LLR bank words as loaded, (d0, d1, d2) per entry, three entries a word."""
    words = []
    for word in range(-(-size // 3)):
        entries = range(3 * word, min(3 * word + 3, size))
        words.append([(decoder.FILLER_LLR if entry < filler else d0[entry], d1[entry], d2[entry])
                      for entry in entries])
    return words


def rule_substitute(feeder, words):
    def substitute(half, value, hard_read):
        steps = np.array(feeder.ruled[half.index], dtype=np.int64)
        if half.first or len(steps) == 0:
            return
        if half.natural:
            value[steps] = 0
            hard_read[steps] = UNKNOWN_HARD
            return
        for step in steps:
            position = half.positions[step]
            value[step] = words[position // 3][position % 3][0]
    return substitute


def replay_differs(size, window, variant, seed, rule_offset):
    """Halves where the rule decoder and the store replay differ, and the
    number of rule reads the comparison covered."""
    sequence, feeder, _, _ = variant_schedule(size, window, variant)
    generator = np.random.default_rng([seed, size])
    streams = overlap.block_streams(size, generator)
    words = bank_words(*streams, size)
    replayed = overlap.replayed_halves(sequence, streams, size, window, generator,
                                       substitute=rule_substitute(feeder, words))

    pending = [np.array(sorted(feeder.ruled[index]), dtype=np.int64) for index in range(len(sequence))]
    trace = []
    decode_block_pending(*streams, size, (len(sequence) + 1) // 2, False, window=window,
                         pending=pending, rule_offset=rule_offset, trace=trace)
    found = []
    for index, ((lsa, hard, agree), (replay_lsa, replay_hard, hard_read)) in enumerate(zip(trace, replayed)):
        same = np.array_equal(lsa, replay_lsa) and np.array_equal(hard, replay_hard)
        if index >= 2 and agree is not None:
            same = same and agree == bool(np.array_equal(replay_hard, hard_read))
        if not same:
            found.append(index)
    covered = sum(len(pending[index]) for index in range(1, len(trace)))
    return found, covered


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------


def variant_row(size, window, variant):
    sequence, feeder, deepest, budget = variant_schedule(size, window, variant)
    natural = [len(feeder.ruled[half.index]) for half in sequence[2::2]]
    interleaved = [len(feeder.ruled[half.index]) for half in sequence[1::2]]
    outside, ruled = stale_reads(sequence, feeder)
    return {
        "stale":       outside,
        "stale ruled": ruled,
        "ruled":       sum(len(steps) for steps in feeder.ruled.values()),
        "cycles":      overlap.iteration_cycles(sequence),
        "budget":      budget,
        "natural":     max(natural),
        "interleaved": max(interleaved),
        "holds":       max(feeder.holds.values(), default=0),
        "bank":        max(feeder.bank_stalls.values(), default=0),
        "table":       table_occupancy(sequence),
        "entries":     table_entries(sequence, size),
        "reach":       overlap.pending_span(sequence, size),
        "queue":       deepest,
        "faults":      overlap.check_engine_sharing(sequence, size, window),
    }


def size_report(arguments):
    size, window = arguments
    held, _ = overlap.simulate(size, window, "overlap")
    row = {"size": size, "last": size - (-(-size // window) - 1) * window,
           "held": overlap.iteration_cycles(held)}
    for variant in VARIANTS:
        row[variant] = variant_row(size, window, variant)
    return row


def check_report(arguments):
    size, window, variant, seed, rule_offset = arguments
    return (size, variant, seed) + replay_differs(size, window, variant, seed, rule_offset)


def print_window(rows, window, failures):
    print(f"W {window}, {overlap.HALVES} halves per size, cycles between natural half starts")
    print("rule reads are the most in one natural (N) and one interleaved (I) half, "
          "table is the most pending writes at a half's first read")
    print(f"{'K':>5} {'Wl':>3} {'bound':>6} {'V7':>6} {'P0':>6} {'over':>5} {'N':>3} {'I':>3} "
          f"{'bank':>4} {'table':>5} {'budget':>6} {'P1':>6} {'over':>5} {'N':>3} {'I':>3} "
          f"{'holds':>5} {'bank':>4}")
    for row in rows:
        bound = 2 * (row["size"] + window)
        first, second = row["P0"], row["P1"]
        print(f"{row['size']:>5} {row['last']:>3} {bound:>6} {row['held']:>6} "
              f"{first['cycles']:>6} {first['cycles'] - bound:>5} {first['natural']:>3} "
              f"{first['interleaved']:>3} {first['bank']:>4} {first['table']:>5} "
              f"{second['budget']:>6} {second['cycles']:>6} {second['cycles'] - bound:>5} "
              f"{second['natural']:>3} {second['interleaved']:>3} {second['holds']:>5} "
              f"{second['bank']:>4}")
        for variant in VARIANTS:
            failures += [f"W {window} K {row['size']} {variant}: {fault}"
                         for fault in row[variant]["faults"]]
            if row[variant]["stale"]:
                failures.append(f"W {window} K {row['size']} {variant}: {row[variant]['stale']} "
                                f"stale reads outside the rule")
            if row[variant]["queue"] > overlap.QUEUE_DEPTH:
                failures.append(f"W {window} K {row['size']} {variant}: write queue needs "
                                f"{row[variant]['queue']} entries")

    # Summary
    print()
    for name in ("V7", "P0", "P1"):
        cycles = [row["held"] if name == "V7" else row[name]["cycles"] for row in rows]
        excess = [value - 2 * (row["size"] + window) for value, row in zip(cycles, rows)]
        meeting = sum(1 for value in excess if value <= 0)
        print(f"W {window} {name}: {meeting} of {len(rows)} sizes within 2(K + W), "
              f"excess from {min(excess)} to {max(excess)} cycles")
    for variant in VARIANTS:
        missing = [f"{row['size']} (+{row[variant]['cycles'] - 2 * (row['size'] + window)})"
                   for row in rows if row[variant]["cycles"] > 2 * (row["size"] + window)]
        ruled = sum(1 for row in rows if row[variant]["natural"] or row[variant]["interleaved"])
        print(f"W {window} {variant}: rule reads at {ruled} sizes, "
              f"most {max(row[variant]['natural'] for row in rows)} N and "
              f"{max(row[variant]['interleaved'] for row in rows)} I per half, "
              f"bank stalls at most {max(row[variant]['bank'] for row in rows)} per half, "
              f"table at most {max(row[variant]['table'] for row in rows)} entries "
              f"at a half's first read and {max(row[variant]['entries'] for row in rows)} "
              f"from issue to write, "
              f"pending reach at most {max(row[variant]['reach'] for row in rows)} positions")
        print(f"W {window} {variant}: stale reads outside the rule "
              f"{sum(row[variant]['stale'] for row in rows)}, rule reads "
              f"{sum(row[variant]['ruled'] for row in rows)} over all sizes, of which "
              f"{sum(row[variant]['stale ruled'] for row in rows)} would have read a stale value")
        print(f"W {window} {variant} misses the bound at K = {', '.join(missing) or 'none'}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Overlapped halves with the pending-read rule")
    parser.add_argument("--window", type=int, nargs="*", default=list(WINDOWS))
    parser.add_argument("--size", type=int, nargs="*", default=list(qpp.BLOCK_SIZES))
    parser.add_argument("--check-size", type=int, nargs="*", default=list(CHECK_SIZES))
    parser.add_argument("--check-blocks", type=int, default=CHECK_BLOCKS)
    parser.add_argument("--seed", type=int, default=37)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--rule-offset", type=int, default=0,
                        help="added to the interleaved rule value of the decoder only")
    parser.add_argument("--no-sweep", action="store_true")
    options = parser.parse_args()

    failures = []
    with Pool(options.jobs) as workers:

        # Cycles over the sizes
        if not options.no_sweep:
            for window in options.window:
                rows = workers.map(size_report, [(size, window) for size in options.size], chunksize=1)
                print_window(rows, window, failures)

        # Replay at the design's window
        window = decoder.WINDOW
        work = [(size, window, variant, options.seed + block, options.rule_offset)
                for size in options.check_size for variant in VARIANTS
                for block in range(options.check_blocks)]
        results = workers.map(check_report, work, chunksize=1)

    covered = Counter()
    for size, variant, seed, found, reads in results:
        covered[variant] += reads
        if found:
            failures.append(f"W {window} K {size} {variant} seed {seed}: halves {found} "
                            f"differ between the rule decoder and the store replay")
    print(f"replay at W {window}: {len(results)} blocks at K = "
          f"{', '.join(str(size) for size in options.check_size)}, rule reads compared "
          + ", ".join(f"{variant} {covered[variant]}" for variant in VARIANTS))
    for variant in VARIANTS:
        if covered[variant] == 0:
            failures.append(f"replay {variant}: no read under the rule was compared")

    return overlap.verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
