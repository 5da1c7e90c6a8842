# ---------------------------------------------------------------------------
# field_cases.py : cases with descriptor fields and LLR blocks out of range
# ---------------------------------------------------------------------------

import types

import numpy as np

import case_files
import decoder
import descriptor_rules
import pool
import qpp
import schedule
import streams
import transport

SEED_ATTEMPTS   = 40
EBN0_CLEAN      = 7.0
EBN0_TAIL       = 1.0
PROBE_BUDGET    = 2
LENGTH_SIZE     = 104
LENGTH_BUDGET   = 8

BUDGET_SHIFT    = 13
BUDGET_FIELD    = 0x1F << BUDGET_SHIFT
HEADER_RESERVED = ((1 << 63) - 1) & ~((1 << 20) - 1)
BLOCK_RESERVED  = ((1 << 63) - 1) & ~((1 << 18) - 1)
LLR_DATA        = (1 << 54) - 1
EMPTY_REPEATS   = 65540

# Bits of an expected output word {tuser[8:0], tlast, tdata[31:0]}
DATA_MASK       = 0xFFFFFFFF
ITERATION_BITS  = 0x1F << 35
BLOCK_CRC_BIT   = 1 << 40
TB_CRC_BIT      = 1 << 41
WORD_MASK       = (1 << 42) - 1

# Output bits left unchecked in a probe TB: the bits and both CRC flags of
# a block outside the table, and also the iterations of a block sent with a
# beat missing.
SIZE_UNCHECKED   = DATA_MASK | BLOCK_CRC_BIT | TB_CRC_BIT
LENGTH_UNCHECKED = SIZE_UNCHECKED | ITERATION_BITS


def limited_budget(value):
    """Budget that the pool works with for a descriptor budget field.

    A field of 0 is taken as 1, and 17 to 31 as 16."""
    return min(max(value, 1), decoder.MAX_ITER)


# ---------------------------------------------------------------------------
# Transport blocks
# ---------------------------------------------------------------------------

# Legal transport blocks before and after the odd ones of every case
BEFORE = (([512], 2), ([1024, 1024], 2), ([256], 2))
AFTER  = (([512], 2), ([2048, 2048], 2), ([40], 2), ([1024], 3), ([3072, 3072, 3072], 1))


def legal(tag, sizes, budget, generator):
    return transport.sized_transport_block(tag, sizes, 0, budget, EBN0_CLEAN, generator)


def with_budget_fields(tb, fields):
    """Sends the given budget fields and decodes at the limited budgets."""
    for block, value in zip(tb.blocks, fields):
        block.budget = limited_budget(value)
    tb.extra["fields"] = list(fields)
    tb.extra["random"] = [block.bits is None for block in tb.blocks]
    return tb


def random_block(size, generator):
    return transport.random_transport_block(0, [size], 1, generator).blocks[0]


def surround(odd, generator):
    """Legal transport blocks before and after the odd ones, tags in order."""
    transports = []
    for sizes, budget in BEFORE:
        transports.append(legal(len(transports), sizes, budget, generator))
    for tb in odd:
        tb.tag = len(transports)
        transports.append(tb)
    for sizes, budget in AFTER:
        transports.append(legal(len(transports), sizes, budget, generator))
    return transports


# ---------------------------------------------------------------------------
# Iteration budget
# ---------------------------------------------------------------------------


def budget_case(value, generator):
    """A lone block of random LLRs with the budget field, then a TB in which
    clean blocks donate credit to a random block with the same field.

    The random block comes after a 6144-bit block that loads for about 2,000
    cycles, so the donations are made before its first request."""
    lone = transport.random_transport_block(0, [512], 1, generator, note=f"random, budget field {value}")
    with_budget_fields(lone, [value])

    shared = legal(0, [256, 256, 6144, 1024], [16, 16, 1, 1], generator)
    shared.blocks[3] = random_block(1024, generator)
    shared.note = f"two donors, random block 3 at budget field {value}"
    with_budget_fields(shared, [16, 16, 1, value])

    odd = [lone, legal(0, [512], 2, generator), shared]
    return surround(odd, generator)


def budget_zero(generator):
    return budget_case(0, generator)


def budget_17(generator):
    return budget_case(17, generator)


def budget_31(generator):
    return budget_case(31, generator)


# ---------------------------------------------------------------------------
# Code-block count
# ---------------------------------------------------------------------------


def count_zero(generator):
    """A one-beat descriptor with C = 0 between legal transport blocks."""
    empty = transport.TransportBlock(0, 0, [], note="header with C = 0, tlast on the header")
    empty.extra["trailing"] = []
    return surround([empty], generator)


def count_zero_blocks(generator):
    """A header with C = 0 followed by two code-block beats up to tlast.

    Both beats have bits 13:8 non-zero, so an intake that took either of
    them for a header would dispatch blocks from it."""
    empty = transport.TransportBlock(0, 0, [], note="header with C = 0 and two code-block beats")
    empty.extra["trailing"] = [512 | (2 << BUDGET_SHIFT), 1024 | (3 << BUDGET_SHIFT)]
    return surround([empty], generator)


def count_zero_many(generator):
    """65,540 one-beat descriptors with C = 0, so that DESC_DROPPED passes
    16 bits."""
    empty = transport.TransportBlock(0, 0, [], note=f"{EMPTY_REPEATS} headers with C = 0, tlast on each")
    empty.extra["trailing"] = []
    empty.extra["repeats"] = EMPTY_REPEATS
    return surround([empty], generator)


# ---------------------------------------------------------------------------
# Probes
# ---------------------------------------------------------------------------


def size_probe(size):
    def build(generator):
        tb = transport.random_transport_block(0, [size], PROBE_BUDGET, generator,
                                              note=f"K = {size}, random LLRs")
        tb.extra["unchecked"] = SIZE_UNCHECKED
        return surround([tb], generator)
    build.__doc__ = f"A single-block TB with K = {size}, outside the 188 sizes."
    return build


def last_beat_replaced(block, values):
    """A copy of a block whose entries in its last LLR beat are replaced,
    values holding d0, d1 and d2 of each triple in turn."""
    streams_copy = [list(block.d0), list(block.d1), list(block.d2)]
    first = 3 * (streams.llr_beat_count(block.size) - 1)
    for position in range(first, block.size + 4):
        for stream in range(3):
            streams_copy[stream][position] = values[3 * (position - first) + stream]
    return transport.CodeBlock(block.size, block.budget, *streams_copy, block.bits)


def outcome_of(block):
    result = decoder.decode_block(block.d0, block.d1, block.d2, block.size, block.budget, True)
    return result.iterations, result.stop, result.crc_ok


def signed_llr(field_value):
    return field_value - 64 if field_value & 0x20 else field_value


def llr_length_probe(offset):
    """A single-block TB of 104 bits sent one LLR beat short or long.

    The 104-bit block fills its last beat with tail entries. Its noise is
    drawn again until zeroing that beat, or taking the added beat's LLRs in
    its place, changes the block's iterations, stop or CRC result, so the
    output shows whether the missing or the added beat reached the tail."""
    def build(generator):
        word = "long" if offset > 0 else "short"
        tb = transport.sized_transport_block(0, [LENGTH_SIZE], 0, LENGTH_BUDGET, EBN0_TAIL, generator,
                                             note=f"LLR block one beat {word}, decided by its tail")
        while True:
            extra = int(generator.integers(0, 1 << 54, dtype=np.uint64)) & LLR_DATA
            values = [signed_llr((extra >> (6 * n)) & 0x3F) for n in range(9)]
            variant = last_beat_replaced(tb.blocks[0], values if offset > 0 else [0] * 9)
            if outcome_of(variant) != outcome_of(tb.blocks[0]):
                break
            transport.resend(tb, 0, EBN0_TAIL, generator)
        tb.extra["llr_offset"] = {0: offset}
        tb.extra["extra_beat"] = extra
        if offset < 0:
            tb.extra["unchecked"] = LENGTH_UNCHECKED
        return surround([tb], generator)
    return build


def reserved_header(generator):
    """A two-block TB whose header has every reserved bit set."""
    tb = legal(0, [1024, 1024], 2, generator)
    tb.note = "header bits 62:20 set"
    tb.extra["header_reserved"] = HEADER_RESERVED
    return surround([tb], generator)


def reserved_block(generator):
    """A two-block TB whose code-block beats have every reserved bit set."""
    tb = legal(0, [1024, 1024], 2, generator)
    tb.note = "code-block bits 62:18 set"
    tb.extra["block_reserved"] = BLOCK_RESERVED
    return surround([tb], generator)


# ---------------------------------------------------------------------------
# Probes of release 1.5
# ---------------------------------------------------------------------------

# Sizes at the ends of 36.212's table and of findings X3 and X4
SIZE_EDGES      = (16, 17, 39, 40, 6144, 6145, 8128, 8129)
NEIGHBOUR_SIZE  = 512
SHARED_END_SIZE = 528
STALE_SIZE      = 1024
STALE_BLOCKS    = 9
RESET_SIZE      = 6145


def odd_block_tb(sizes, generator, note, filler=0):
    """A TB for a probe: clean blocks when every size is in the table and
    the filler leaves room, random LLRs otherwise."""
    if all(size in qpp.BLOCK_SIZES for size in sizes) and filler == 0:
        tb = legal(0, sizes, PROBE_BUDGET, generator)
        tb.note = note
        return tb
    tb = transport.random_transport_block(0, sizes, PROBE_BUDGET, generator, note=note)
    tb.filler = filler
    tb.extra["unchecked"] = SIZE_UNCHECKED
    return tb


def size_position_probe(size, position):
    """K at the first or the middle of three code blocks.

    A middle block of 40 bits gives 16 output bits, which would end in the
    same output beat as a 512-bit block before it, so that block is 528 bits."""
    def build(generator):
        sizes = [NEIGHBOUR_SIZE] * 3
        sizes[position] = size
        if position > 0 and size == 40:
            sizes[0] = SHARED_END_SIZE
        where = "first" if position == 0 else "middle"
        return surround([odd_block_tb(sizes, generator, f"K = {size} as the {where} of three blocks")], generator)
    return build


def two_ends_probe(size):
    """Blocks of K = 40 or 48 in TBs with C > 1, whose 16 or 24 output bits
    end in the same beat as the block before them: in the middle of a TB,
    on its last beat and, for K = 40, on its first beat.

    Block 0 of each TB carries an inverted CRC24B, so that it ends with
    other iterations and another CRC flag than block 1. The shared beat
    must carry block 1's fields."""
    def build(generator):
        layouts = [([NEIGHBOUR_SIZE, size, NEIGHBOUR_SIZE], "in the middle"),
                   ([NEIGHBOUR_SIZE, size], "on the last beat")]
        if size == 40:
            layouts.append(([size, size, NEIGHBOUR_SIZE], "on the first beat"))
        odd = []
        for sizes, where in layouts:
            note = f"blocks {'+'.join(str(value) for value in sizes)}, two block ends {where}"
            tb = transport.sized_transport_block(0, sizes, 0, PROBE_BUDGET, EBN0_CLEAN, generator,
                                                 note=note, break_block_crc=(0,))
            tb.extra["shared_ends"] = True
            odd.append(tb)
        return surround(odd, generator)
    return build


def single_size_probe(size):
    def build(generator):
        return surround([odd_block_tb([size], generator, f"K = {size}, one block")], generator)
    return build


def size_pair_tbs(generator):
    """Two single-block TBs out of range, one after the other."""
    first = odd_block_tb([39], generator, "K = 39, then a TB with K = 6145")
    second = odd_block_tb([6145], generator, "K = 6145, after a TB with K = 39")
    return surround([first, second], generator)


def size_pair_blocks(generator):
    """One TB with two adjacent code blocks out of range."""
    sizes = [NEIGHBOUR_SIZE, 6145, 39, NEIGHBOUR_SIZE]
    return surround([odd_block_tb(sizes, generator, "K = 6145 and 39 as blocks 1 and 2 of four")], generator)


def filler_probe(sizes, filler):
    def build(generator):
        note = f"F = {filler} with K0 = {sizes[0]}, C = {len(sizes)}"
        if len(sizes) > 1 and filler < sizes[0] - descriptor_rules.BLOCK_CRC:
            tb = transport.sized_transport_block(0, sizes, filler, PROBE_BUDGET, EBN0_CLEAN, generator, note=note)
        else:
            tb = odd_block_tb(sizes, generator, note, filler)
        return surround([tb], generator)
    return build


def tlast_probe(sizes, shift=0, late=False):
    """tlast moved one beat earlier, or one code-block beat added with it."""
    def build(generator):
        if late:
            note = f"C = {len(sizes)}, one more code-block beat (K = {NEIGHBOUR_SIZE}) with tlast"
        else:
            note = f"C = {len(sizes)}, tlast one beat early" + (", on the header" if len(sizes) == 1 else "")
        tb = odd_block_tb(sizes, generator, note)
        tb.extra["tlast_shift"] = shift
        if late:
            tb.extra["late_beat"] = NEIGHBOUR_SIZE | (PROBE_BUDGET << BUDGET_SHIFT)
        return surround([tb], generator)
    return build


def flag_probe(generator):
    """The header flag set on the middle code-block beat of three."""
    tb = odd_block_tb([NEIGHBOUR_SIZE, 1024, NEIGHBOUR_SIZE], generator,
                      "header flag on code-block beat 2 of 3")
    tb.extra["flag_beats"] = [2]
    return surround([tb], generator)


def random_beats(count, generator):
    return [int(generator.integers(0, 1 << 54, dtype=np.uint64)) & LLR_DATA for _ in range(count)]


def llr_offset_probe(size, offset, word):
    """A clean single-block TB sent with beats missing or added."""
    def build(generator):
        tb = legal(0, [size], PROBE_BUDGET, generator)
        tb.note = f"LLR block {word}"
        tb.extra["llr_offset"] = {0: offset}
        if offset > 0:
            tb.extra["extra_beats"] = random_beats(offset, generator)
        else:
            tb.extra["unchecked"] = LENGTH_UNCHECKED
        return surround([tb], generator)
    return build


def llr_stale(generator):
    """Nine 1024-bit blocks at one iteration, the last sent half short.

    The first eight fill both banks of every sub-decoder, so the last one
    waits for the first bank to free and lands on it with the second block
    of that sub-decoder loaded in the other bank. Its missing half reads
    the entries that the first block left."""
    tb = legal(0, [STALE_SIZE] * STALE_BLOCKS, 1, generator)
    tb.note = "nine 1024-bit blocks, the last half short"
    last = STALE_BLOCKS - 1
    tb.extra["llr_offset"] = {last: -(streams.llr_beat_count(STALE_SIZE) // 2)}
    tb.extra["unchecked"] = LENGTH_UNCHECKED
    return surround([tb], generator)


def reset_probe(kind):
    """A core or APB reset alone while the LLR beats of a K = 6145 block
    are taken."""
    def build(generator):
        tb = odd_block_tb([RESET_SIZE], generator, f"K = {RESET_SIZE}, {kind} reset in its LLR beats")
        tb.extra["reset"] = kind
        return surround([tb], generator)
    return build


# ---------------------------------------------------------------------------
# Intake
# ---------------------------------------------------------------------------

# A source that writes each descriptor before its LLRs, as the HARQ combiner
# does, and TBs of three and of 63 code blocks for it to open with. The long
# TB cycles through sizes that give 32 output bits or more, so no output
# beat holds two block ends.
OPENING_SIZES   = (112, 224, 512)
OPENING_BUDGETS = (3, 2, 2)
LONG_COUNT      = 63
LONG_SIZES      = (112, 224, 104, 512, 64, 256, 160, 1024, 88)
RESET_SIZES     = (1024, 1024)
HELD_SIZE       = 640
HELD_IDLE       = 600
HEADER_IDLE     = 400
RESYNC_SIZES    = (1024, 512, 512)


def opening_tb(count, generator):
    if count == len(OPENING_SIZES):
        sizes, budgets = list(OPENING_SIZES), list(OPENING_BUDGETS)
    else:
        sizes = [LONG_SIZES[index % len(LONG_SIZES)] for index in range(count)]
        budgets = [OPENING_BUDGETS[index % len(OPENING_BUDGETS)] for index in range(count)]
    tb = transport.sized_transport_block(0, sizes, 0, budgets, EBN0_CLEAN, generator)
    tb.note = f"C = {count}, descriptor before its LLRs"
    return tb


def descriptor_first(transports):
    for tb in transports:
        tb.extra["descriptor_first"] = True
    return transports


def after_only(odd, generator):
    """The odd TBs first, then the legal TBs that follow them in every case."""
    transports = list(odd)
    for number, tb in enumerate(transports):
        tb.tag = number
    for sizes, budget in AFTER:
        transports.append(legal(len(transports), sizes, budget, generator))
    return transports


def reset_at_end(generator):
    """A two-block TB lost to a core reset asserted once its last LLR beat
    is taken, so that both streams resume at the next TB's start."""
    tb = legal(0, list(RESET_SIZES), PROBE_BUDGET, generator)
    tb.note = "core reset after its last LLR beat"
    tb.extra["reset"] = "core"
    tb.extra["reset_at"] = "end"
    return tb


def intake_first(count):
    """A descriptor-first source from power-up, opening with C = count."""
    def build(generator):
        return descriptor_first(after_only([opening_tb(count, generator)], generator))
    return build


def intake_reset(count):
    """A descriptor-first source that resumes after a core reset with a TB
    of C = count."""
    def build(generator):
        return descriptor_first(surround([reset_at_end(generator), opening_tb(count, generator)], generator))
    return build


def resync_tb(generator, reset_at, resume, note):
    tb = legal(0, list(RESYNC_SIZES), PROBE_BUDGET, generator)
    tb.note = note
    tb.extra["reset"] = "core"
    tb.extra["reset_at"] = reset_at
    tb.extra["resume"] = resume
    return tb


def intake_resync_desc_older(generator):
    """A core reset half-way through the first LLR block of a C = 3 TB,
    after which the source presents that TB's descriptor again while its
    LLR stream goes on with the rest of the TB.

    The LLR beats up to the next TB start are discarded, then the stored
    descriptor is found older than that TB and is discarded as well."""
    lost = resync_tb(generator, "middle", "descriptor_again",
                     "C = 3, core reset in block 0, descriptor sent again, LLR stream goes on")
    return descriptor_first(surround([lost, opening_tb(len(OPENING_SIZES), generator)], generator))


def intake_resync_llr_older(generator):
    """A core reset once a C = 3 TB's descriptor is taken and before its
    first LLR beat, after which the LLR stream starts at that TB and the
    descriptor stream at the next one, so the LLR TB is older and is
    discarded."""
    lost = resync_tb(generator, "start", "next_descriptor",
                     "C = 3, core reset after its descriptor, LLR stream resumes at its start")
    return descriptor_first(surround([lost, opening_tb(len(OPENING_SIZES), generator)], generator))


def intake_status_header(generator):
    """After one TB has left the pool, the header of a C = 3 descriptor alone
    is taken, and STATUS is read with nothing else sent."""
    first = legal(0, [NEIGHBOUR_SIZE], PROBE_BUDGET, generator)
    held = opening_tb(len(OPENING_SIZES), generator)
    held.note = "C = 3, header held alone for a STATUS read"
    held.extra["status"] = (1, HEADER_IDLE)
    return after_only([first, held], generator)


def intake_status_reset(generator):
    """After a core reset the next TB's descriptor is taken while its LLR
    blocks are held back, and STATUS is read meanwhile."""
    held = legal(0, [HELD_SIZE], PROBE_BUDGET, generator)
    held.note = f"K = {HELD_SIZE}, descriptor held {HELD_IDLE} cycles before its LLRs"
    held.extra["status"] = (2, HELD_IDLE)
    return surround([reset_at_end(generator), held], generator)


PROBE_BUILDERS = {
    "filler_over_one":    (filler_probe([40], 50),                            2700),
    "filler_equal_one":   (filler_probe([40], 40),                            2710),
    "filler_over_many":   (filler_probe([40, 512, 512], 50),                  2720),
    "filler_equal_many":  (filler_probe([40, 512, 512], 40),                  2730),
    "filler_edge_many":   (filler_probe([40, 512, 512], 16),                  2740),
    "filler_legal_many":  (filler_probe([40, 512, 512], 15),                  2750),
    "tlast_early":        (tlast_probe([512, 1024, 512], shift=-1),           2760),
    "tlast_early_header": (tlast_probe([512], shift=-1),                      2770),
    "tlast_late":         (tlast_probe([512, 1024], late=True),               2780),
    "tlast_late_one":     (tlast_probe([1024], late=True),                    2790),
    "flag_block":         (flag_probe,                                        2800),
    "llr_short_two":      (llr_offset_probe(1024, -2, "two beats short"),     2810),
    "llr_long_two":       (llr_offset_probe(1024, 2, "two beats long"),       2820),
    "llr_short_half":     (llr_offset_probe(1024, -172, "172 of 343 beats short"), 2830),
    "llr_long_double":    (llr_offset_probe(1024, 343, "343 beats long"),     2840),
    "llr_stale":          (llr_stale,                                         2850),
    "size_pair_tbs":      (size_pair_tbs,                                     2860),
    "size_pair_blocks":   (size_pair_blocks,                                  2870),
    "reset_core":         (reset_probe("core"),                               2880),
    "reset_apb":          (reset_probe("APB"),                                2890),
    "count_zero_many":    (count_zero_many,                                   2900),
    "size_40_two_ends":   (two_ends_probe(40),                                2910),
    "size_48_two_ends":   (two_ends_probe(48),                                2920),
    "intake_first_3":     (intake_first(3),                                   2930),
    "intake_first_63":    (intake_first(63),                                  2940),
    "intake_reset_3":     (intake_reset(3),                                   2950),
    "intake_reset_63":    (intake_reset(63),                                  2960),
    "intake_status_header": (intake_status_header,                            2970),
    "intake_status_reset":  (intake_status_reset,                             2980),
    "intake_resync_desc_older": (intake_resync_desc_older,                    3300),
    "intake_resync_llr_older":  (intake_resync_llr_older,                     3310),
}

for number, size in enumerate(SIZE_EDGES):
    if size in (39, 40, 6144, 6145):
        PROBE_BUILDERS[f"size_{size}"] = (single_size_probe(size), 3000 + 30 * number)
    PROBE_BUILDERS[f"size_{size}_first"] = (size_position_probe(size, 0), 3010 + 30 * number)
    PROBE_BUILDERS[f"size_{size}_middle"] = (size_position_probe(size, 1), 3020 + 30 * number)


BUILDERS = {
    "budget_zero":       (budget_zero,           1800),
    "budget_17":         (budget_17,             1850),
    "budget_31":         (budget_31,             1900),
    "count_zero":        (count_zero,            1950),
    "count_zero_blocks": (count_zero_blocks,     2000),
    "size_0":            (size_probe(0),         2050),
    "size_41":           (size_probe(41),        2100),
    "size_6152":         (size_probe(6152),      2150),
    "size_8191":         (size_probe(8191),      2200),
    "size_16":           (size_probe(16),        2450),
    "size_17":           (size_probe(17),        2500),
    "size_8128":         (size_probe(8128),      2550),
    "size_8129":         (size_probe(8129),      2600),
    "llr_short":         (llr_length_probe(-1),  2250),
    "llr_long":          (llr_length_probe(1),   2300),
    "reserved_header":   (reserved_header,       2350),
    "reserved_block":    (reserved_block,        2400),
}
BUILDERS.update(PROBE_BUILDERS)

# ---------------------------------------------------------------------------
# Expected outcome
# ---------------------------------------------------------------------------


def decodable(tb, index):
    return tb.blocks[index].size in qpp.BLOCK_SIZES


def drop_reasons(tb):
    """Why the pool drops each descriptor that a TB sends, None for one
    that it decodes. Only a TB of empty descriptors sends more than one."""
    beats = descriptor_beats(tb)
    descriptors, _ = descriptor_rules.split(beats, descriptor_lasts(tb, beats))
    reasons = [descriptor_rules.drop_reason(*descriptor) for descriptor in descriptors]
    assert len(reasons) == 1 or all(reasons), "a TB with code blocks sends one header"
    return reasons


def shared_end_blocks(tb, results):
    end_beats = [(end - 1) // pool.OUTPUT_BITS for end in pool.output_bits(tb, results)[1]]
    return [(index - 1, index) for index in range(1, len(end_beats)) if end_beats[index] == end_beats[index - 1]]


def decode_case(transports):
    """Results, output beats and check masks of a case.

    A dropped TB, and one lost to a core reset, is not dispatched and gives
    no output. A block whose size is outside the table is not decoded. It is
    planned as a block that runs its budget, and its bits are left unchecked
    with the rest of its TB."""
    outcome = types.SimpleNamespace()
    outcome.drop_counts = []
    outcome.dropped = []
    for tb in transports:
        reasons = drop_reasons(tb)
        outcome.drop_counts.append(sum(1 for reason in reasons if reason))
        outcome.dropped.append(reasons[0])
    outcome.output = [reason is None and tb.extra.get("reset") != "core"
                      for tb, reason in zip(transports, outcome.dropped)]
    outcome.traces = [[pool.trace(tb, index) if outcome.output[number] and decodable(tb, index) else None
                       for index in range(tb.count)] for number, tb in enumerate(transports)]

    plans = []
    outcome.plan_of = {}
    for number, tb in enumerate(transports):
        if not outcome.output[number]:
            continue
        for index, block in enumerate(tb.blocks):
            trace = outcome.traces[number][index]
            passes_at = trace[1] if trace else decoder.MAX_ITER + 1
            plan = schedule.BlockPlan(number, index, block.size, block.budget, passes_at)
            plans.append(plan)
            outcome.plan_of[(number, index)] = plan
    outcome.finish, outcome.credit_log = schedule.simulate(plans)
    outcome.races = schedule.races(outcome.credit_log)
    outcome.plans = plans

    outcome.results = []
    outcome.beats = []
    outcome.masks = []
    outcome.tb_crc = []
    for number, tb in enumerate(transports):
        if not outcome.output[number]:
            outcome.results.append([decoder.BlockResult(0, False, [], "dropped", block.budget, 0)
                                    for block in tb.blocks])
            outcome.beats.append([])
            outcome.masks.append([])
            outcome.tb_crc.append(False)
            continue
        results = []
        for index, block in enumerate(tb.blocks):
            plan = outcome.plan_of[(number, index)]
            trace = outcome.traces[number][index]
            if trace is None:
                results.append(decoder.BlockResult(plan.end_iteration, False, [0] * block.size,
                                                   "budget", plan.budget, 0))
            else:
                results.append(pool.result_at(trace[0], trace[1], plan.budget, plan.end_iteration))
        beats, tb_crc_ok = pool.output_beats(tb, results)

        # Shared beat probe. Both blocks must end with other fields, or the
        # beat cannot tell which of them it reports.
        if tb.extra.get("shared_ends"):
            pairs = shared_end_blocks(tb, results)
            assert pairs, f"{tb.note}: no beat holds two block ends"
            for earlier, later in pairs:
                fields = [(results[index].iterations, results[index].crc_ok) for index in (earlier, later)]
                assert fields[0] != fields[1], f"{tb.note}: blocks {earlier} and {later} end with equal fields"

        unchecked = tb.extra.get("unchecked", 0)
        words = [beat.word() & ~unchecked for beat in beats]
        masks = [WORD_MASK & ~unchecked] * len(words)
        if unchecked:
            tb_crc_ok = False
        outcome.results.append(results)
        outcome.beats.append(words)
        outcome.masks.append(masks)
        outcome.tb_crc.append(tb_crc_ok and tb.count > 0)
    return outcome


def accept(transports, outcome):
    """Random blocks never pass within 16 iterations, every clean block other
    than a probe passes within its budget, and each donor passes at its first
    iteration."""
    for plan in outcome.plans:
        tb = transports[plan.tb]
        if not decodable(tb, plan.index) or "llr_offset" in tb.extra:
            continue
        if tb.extra.get("random", [False] * tb.count)[plan.index]:
            if plan.passes_at <= decoder.MAX_ITER:
                return False
        elif plan.passes_at > plan.budget or (plan.budget == 16 and plan.passes_at != 1):
            return False
    return True


def register_values(transports, outcome):
    """Counters at the end of a case, counted from the last core reset.

    A count that rests on unchecked output bits is None."""
    first = 0
    for number, tb in enumerate(transports):
        if tb.extra.get("reset") == "core":
            first = number + 1
    counted = [number for number in range(first, len(transports))
               if outcome.output[number] and transports[number].count > 0]
    unchecked = [transports[number].extra.get("unchecked", 0) for number in counted]
    iterations = sum(result.iterations for number in counted for result in outcome.results[number])
    failures = sum(1 for number in counted if not outcome.tb_crc[number])
    return {
        "TB_COUNT":     len(counted),
        "CB_COUNT":     sum(transports[number].count for number in counted),
        "TB_CRC_FAIL":  None if any(mask & TB_CRC_BIT for mask in unchecked) else failures,
        "ITER_COUNT":   None if any(mask & ITERATION_BITS for mask in unchecked) else iterations,
        "DESC_DROPPED": sum(outcome.drop_counts[first:]) & 0xFFFFFFFF,
    }


# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------


def descriptor_beats(tb):
    if tb.count == 0:
        header = (tb.tag & 0xFF) | (1 << streams.HEADER_FLAG)
        return [header] * tb.extra.get("repeats", 1) + list(tb.extra["trailing"])
    beats = streams.descriptor_beats(tb)
    for index, value in enumerate(tb.extra.get("fields", [])):
        beats[1 + index] = (beats[1 + index] & ~BUDGET_FIELD) | (value << BUDGET_SHIFT)
    beats[0] |= tb.extra.get("header_reserved", 0)
    for index in range(1, len(beats)):
        beats[index] |= tb.extra.get("block_reserved", 0)
    for index in tb.extra.get("flag_beats", []):
        beats[index] |= 1 << streams.HEADER_FLAG
    if "late_beat" in tb.extra:
        beats.append(tb.extra["late_beat"])
    return beats


def descriptor_lasts(tb, beats):
    if tb.extra.get("repeats", 1) > 1:
        return [True] * len(beats)
    lasts = [False] * len(beats)
    lasts[len(beats) - 1 + tb.extra.get("tlast_shift", 0)] = True
    return lasts


def llr_beats(tb, index):
    """Beats of one code block, with some dropped or some of random LLRs
    added where the case sends a block of the wrong length."""
    beats = streams.llr_beats(tb, index)
    offset = tb.extra.get("llr_offset", {}).get(index, 0)
    if offset < 0:
        beats = beats[:offset]
    if offset > 0:
        tag = (tb.tag & 0xFF) << streams.TAG_SHIFT
        beats += [tag | data for data in tb.extra.get("extra_beats", [tb.extra.get("extra_beat")])]
    return beats


def reset_line(transports, desc_first, llr_first):
    """Reset probe of a case: kind, the LLR beat at which the reset is
    asserted (half-way through the odd TB's first block, once its last beat
    is taken, or before its first), the descriptor beat that is held back
    until the reset ends (-1 for none) and the first TB decoded after it.

    A core reset that resumes the streams at different TBs adds the LLR
    beat held back until the reset ends and the descriptor beat that the
    source presents again after it, -1 for none."""
    for number, tb in enumerate(transports):
        kind = tb.extra.get("reset")
        if kind is None:
            continue
        trigger = llr_first[number] + streams.llr_beat_count(tb.blocks[0].size) // 2
        if tb.extra.get("reset_at") == "end":
            trigger = llr_first[number + 1]
        if tb.extra.get("reset_at") == "start":
            trigger = llr_first[number]
        if kind != "core":
            return f"apb {trigger} -1 -1\n"
        line = f"core {trigger} {desc_first[number + 1]} {number + 1}"
        if "resume" in tb.extra:
            llr_gate = trigger if tb.extra["reset_at"] == "start" else -1
            restart = desc_first[number] if tb.extra["resume"] == "descriptor_again" else -1
            line += f" {llr_gate} {restart}"
        return line + "\n"
    return None


def intake_lines(transports):
    """Source order and STATUS probe of a case: the order line when every
    TB's descriptor goes ahead of its LLRs, and for a held descriptor the
    TB, its beats taken and the cycles for which the rest is held back."""
    lines = []
    if all(tb.extra.get("descriptor_first") for tb in transports):
        lines.append("order descriptor_first\n")
    for number, tb in enumerate(transports):
        if "status" in tb.extra:
            beats, idle = tb.extra["status"]
            lines.append(f"status {number} {beats} {idle}\n")
    return "".join(lines)


# ---------------------------------------------------------------------------
# Writing a case
# ---------------------------------------------------------------------------


STOP_CODES = {"crc": 0, "agreement": 1, "budget": 2, "dropped": 3}


def write_case(folder, header, name, seed, transports, outcome):
    folder.mkdir(parents=True, exist_ok=True)
    desc_words = []
    desc_lasts = []
    llr_words = []
    out_words = []
    mask_words = []
    result_words = []
    tb_rows = []
    cb_rows = []
    desc_firsts = []
    llr_firsts = []
    for number, tb in enumerate(transports):
        desc_first = len(desc_words)
        llr_first = len(llr_words)
        out_first = len(out_words)
        desc_firsts.append(desc_first)
        llr_firsts.append(llr_first)
        beats = descriptor_beats(tb)
        desc_words.extend(beats)
        desc_lasts.extend(descriptor_lasts(tb, beats))

        if outcome.output[number]:
            ends = pool.output_bits(tb, outcome.results[number])[1]
        for index, block in enumerate(tb.blocks):
            block_first = len(llr_words)
            llr_words.extend(llr_beats(tb, index))
            result = outcome.results[number][index]
            result_words.append((STOP_CODES[result.stop] << 6) | (int(result.crc_ok) << 5)
                                | (result.iterations & 0x1F))
            end_beat = out_first + (ends[index] - 1) // pool.OUTPUT_BITS if outcome.output[number] else -1
            cb_rows.append((number, tb.tag, index, block.size, tb.filler if index == 0 else 0,
                            block.budget, result.iterations, int(result.crc_ok),
                            block_first, len(llr_words) - block_first, end_beat))

        out_words.extend(outcome.beats[number])
        mask_words.extend(outcome.masks[number])
        tb_rows.append((number, tb.tag, tb.count, tb.filler,
                        desc_first, len(desc_words) - desc_first,
                        llr_first, len(llr_words) - llr_first,
                        out_first, len(out_words) - out_first, int(outcome.tb_crc[number])))

    case_files.write_hex(folder / "desc.hex", header, desc_words, 16)
    case_files.write_hex(folder / "llr.hex", header, llr_words, 16)
    case_files.write_hex(folder / "out.hex", header, out_words, 11)
    case_files.write_hex(folder / "mask.hex", header, mask_words, 11)
    case_files.write_hex(folder / "results.hex", header, result_words, 2)

    (folder / "tbs.txt").write_text("".join(" ".join(str(v) for v in row) + "\n" for row in tb_rows))
    (folder / "blocks.txt").write_text("".join(" ".join(str(v) for v in row) + "\n" for row in cb_rows))

    # The testbench puts tlast before each header unless the case lists it.
    derived = [index == len(desc_words) - 1 or descriptor_rules.is_header(desc_words[index + 1])
               for index in range(len(desc_words))]
    lasts_file = folder / "desc_last.txt"
    if desc_lasts != derived:
        lasts_file.write_text("".join(f"{index}\n" for index, last in enumerate(desc_lasts) if last))
    elif lasts_file.exists():
        lasts_file.unlink()

    registers = register_values(transports, outcome)
    (folder / "registers.txt").write_text("".join(f"{key} {'-' if value is None else value}\n"
                                                  for key, value in registers.items()))
    intake_file = folder / "intake.txt"
    intake = intake_lines(transports)
    if intake:
        intake_file.write_text(intake)
    elif intake_file.exists():
        intake_file.unlink()
    reset_file = folder / "reset.txt"
    reset = reset_line(transports, desc_firsts, llr_firsts)
    if reset:
        reset_file.write_text(reset)
    elif reset_file.exists():
        reset_file.unlink()

    iterations = sum(result.iterations for results in outcome.results for result in results)
    failures = sum(1 for number, tb in enumerate(transports)
                   if tb.count and outcome.output[number] and not outcome.tb_crc[number])
    summary = (len(desc_words), len(llr_words), len(out_words), len(transports), len(cb_rows),
               iterations, failures, outcome.finish)
    (folder / "summary.txt").write_text(" ".join(str(v) for v in summary) + "\n")
    write_info(folder, header, name, seed, transports, outcome, summary, tb_rows)
    return summary


def write_info(folder, header, name, seed, transports, outcome, summary, tb_rows):
    lines = [header.removeprefix("// "), ""]
    lines += case_files.summary_lines(name, seed, summary, len(outcome.races))
    lines += ["", "tb  tag  blocks  desc  llr   out  checked  tb_crc  note"]
    for number, tb in enumerate(transports):
        row = tb_rows[number]
        checked = "part" if tb.extra.get("unchecked") else "all"
        note = tb.note
        if outcome.dropped[number]:
            checked = "none"
            note = f"{note}; dropped, {outcome.dropped[number]}"
        elif not outcome.output[number]:
            checked = "none"
            note = f"{note}; lost to the reset"
        lines.append(f"{number:<3} {tb.tag:<4} {tb.count:<7} {row[5]:<5} {row[7]:<5} {row[9]:<4} "
                     f"{checked:<8} {int(outcome.tb_crc[number]):<7} {note}".rstrip())

    lines += ["", "tb  block  size  field  budget  iterations  grants  crc  stop       passes_at  "
                  "start   done"]
    for number, tb in enumerate(transports):
        fields = tb.extra.get("fields", [block.budget for block in tb.blocks])
        for index, block in enumerate(tb.blocks):
            result = outcome.results[number][index]
            plan = outcome.plan_of.get((number, index))
            if plan is None:
                timing = "-         -       -"
            else:
                passes = str(plan.passes_at) if plan.passes_at <= decoder.MAX_ITER else "-"
                timing = f"{passes:<10} {plan.start:<7} {plan.done}"
            lines.append(f"{number:<3} {index:<6} {block.size:<5} {fields[index]:<6} {block.budget:<7} "
                         f"{result.iterations:<11} {result.grants:<7} {int(result.crc_ok):<4} "
                         f"{result.stop:<10} {timing}")

    if any(log for log in outcome.credit_log.values()):
        lines += ["", "credit events (estimated cycle, kind, block, granted or amount)"]
        for number, log in sorted(outcome.credit_log.items()):
            for time, kind, index, value in log:
                lines.append(f"tb {number:<3} {time:<8} {kind:<8} block {index:<3} {value}")
    (folder / "info.txt").write_text("\n".join(lines) + "\n")


def generate(name, folder, header, log):
    builder, base_seed = BUILDERS[name]
    for attempt in range(SEED_ATTEMPTS):
        seed = base_seed + attempt
        generator = np.random.default_rng(seed)
        transports = builder(generator)
        outcome = decode_case(transports)
        if not outcome.races and accept(transports, outcome):
            summary = write_case(folder, header, name, seed, transports, outcome)
            log.write(f"{name:<13} seed {seed:<5} blocks {summary[4]:<3} "
                      f"iterations {summary[5]:<4} cycles {summary[7]}\n")
            return summary
        log.write(f"{name:<13} seed {seed} rejected\n")
    raise RuntimeError(f"{name}: no seed without credit races or with the wanted outcome")
