# ---------------------------------------------------------------------------
# pool.py : iteration credits and output reassembly per transport block
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import crc
import decoder
import segment

OUTPUT_BITS = 32

# ---------------------------------------------------------------------------
# Credits
# ---------------------------------------------------------------------------


class CreditPool:
    """Credit pool of one transport block context."""

    def __init__(self):
        self.credits = 0

    def grant(self, iteration):
        if self.credits > 0 and iteration + 1 <= decoder.MAX_ITER:
            self.credits -= 1
            return True
        return False

    def donate(self, result):
        if result.iterations < result.budget:
            self.credits += result.budget - result.iterations


def fixed_grants(count):
    """A request callback that grants the first count requests only."""
    state = {"left": count}

    def request(iteration):
        if state["left"] > 0 and iteration + 1 <= decoder.MAX_ITER:
            state["left"] -= 1
            return True
        return False
    return request


def decode_in_dispatch_order(transport, window=decoder.WINDOW):
    """Every block finishes before the next one of its transport block asks.

    This is the timing-free reading of the credit rule. It equals the
    hardware only where no request of a transport block can meet a
    donation of the same transport block in time."""
    pool = CreditPool()
    results = []
    for index, block in enumerate(transport.blocks):
        result = decode(transport, index, window, pool.grant)
        pool.donate(result)
        results.append(result)
    return results


def decode_with_grants(transport, grants, window=decoder.WINDOW):
    """grants[r] = number of extra iterations block r receives."""
    return [decode(transport, index, window, fixed_grants(grants[index]))
            for index in range(transport.count)]


def decode(transport, index, window, request):
    block = transport.blocks[index]
    return decoder.decode_block(block.d0, block.d1, block.d2, block.size, block.budget,
                                transport.crc24a,
                                filler=transport.filler if index == 0 else 0,
                                window=window, request=request)


# ---------------------------------------------------------------------------
# Output reassembly
# ---------------------------------------------------------------------------


@dataclass
class OutputBeat:
    data: int
    last: int
    user: int

    def word(self):
        return (self.user << 33) | (self.last << 32) | self.data


def output_bits(transport, results):
    """TB output stream and the end position of each code block in it."""
    stream = []
    ends = []
    for index, result in enumerate(results):
        bits = result.bits
        if index == 0:
            bits = bits[transport.filler:]
        if transport.count > 1:
            bits = bits[:-segment.BLOCK_CRC_BITS]
        stream.extend(bits)
        ends.append(len(stream))
    return stream, ends


def output_beats(transport, results):
    stream, ends = output_bits(transport, results)
    tb_crc_ok = crc.check(stream, crc.CRC24A_POLY)
    count = -(-len(stream) // OUTPUT_BITS)

    # A block of fewer than 32 output bits can end on the beat of the block
    # before it. That beat carries the later block's iterations and CRC flag
    # only, so the later block replaces the earlier one here.
    block_end = {}
    for index, end in enumerate(ends):
        block_end[(end - 1) // OUTPUT_BITS] = results[index]

    beats = []
    for number in range(count):
        chunk = stream[number * OUTPUT_BITS:(number + 1) * OUTPUT_BITS]
        data = sum(bit << position for position, bit in enumerate(chunk))
        last = int(number == count - 1)
        user = int(number == 0)
        if number in block_end:
            result = block_end[number]
            user |= 1 << 1
            user |= result.iterations << 2
            user |= int(result.crc_ok) << 7
        if last and tb_crc_ok:
            user |= 1 << 8
        beats.append(OutputBeat(data, last, user))
    return beats, tb_crc_ok


# ---------------------------------------------------------------------------
# Traces
# ---------------------------------------------------------------------------


def reach(transport, index):
    """Most iterations a block can get: its budget plus every credit the
    other blocks of its transport block could give, within the cap."""
    spare = sum(block.budget - 1 for number, block in enumerate(transport.blocks) if number != index)
    return min(decoder.MAX_ITER, transport.blocks[index].budget + spare)


def trace(transport, index, window=decoder.WINDOW):
    """Natural-half history of a block run as far as credits can take it.

    The halves do not depend on the budget, so every end point a credit
    decision can give is read from one run. passes_at is MAX_ITER + 1 when
    no check passes within that reach."""
    block = transport.blocks[index]
    result = decoder.decode_block(block.d0, block.d1, block.d2, block.size,
                                  reach(transport, index),
                                  transport.crc24a,
                                  filler=transport.filler if index == 0 else 0,
                                  window=window, keep_history=True)
    passes_at = result.iterations if result.stop != "budget" else decoder.MAX_ITER + 1
    return result.history, passes_at


def result_at(history, passes_at, budget, end):
    bits, crc_ok, agree = history[end - 1]
    if end == passes_at:
        stop = "crc" if crc_ok else "agreement"
    else:
        stop = "budget"
    return decoder.BlockResult(end, crc_ok, bits, stop, max(budget, end), max(0, end - budget))
