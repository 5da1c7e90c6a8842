# ---------------------------------------------------------------------------
# encoder.py : LTE turbo encoder with trellis termination
# ---------------------------------------------------------------------------

import qpp

TAIL_STEPS = 3


def rsc_step(state, bit):
    """One step of the constituent encoder, state (s1 s2 s3) = 4*s1 + 2*s2 + s3.

    Returns (parity, next_state)."""
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    feedback = bit ^ s2 ^ s3
    parity = feedback ^ s1 ^ s3
    return parity, (feedback << 2) | (s1 << 1) | s2


def rsc_encode(bits):
    """Parity of the data steps, then the tail pairs (x, z) that return to state 0."""
    state = 0
    parity = []
    for bit in bits:
        value, state = rsc_step(state, bit)
        parity.append(value)

    tail = []
    for _ in range(TAIL_STEPS):
        bit = ((state >> 1) ^ state) & 1
        value, state = rsc_step(state, bit)
        tail.append((bit, value))
    assert state == 0
    return parity, tail


def turbo_encode(bits):
    """Sub-block streams d0, d1, d2 of K + 4 bits each (36.212 section 5.1.3.2)."""
    size = len(bits)
    permutation = qpp.interleaver(size)
    interleaved = [bits[permutation[i]] for i in range(size)]

    parity_1, tail_1 = rsc_encode(bits)
    parity_2, tail_2 = rsc_encode(interleaved)
    x = [pair[0] for pair in tail_1]
    z = [pair[1] for pair in tail_1]
    x2 = [pair[0] for pair in tail_2]
    z2 = [pair[1] for pair in tail_2]

    d0 = list(bits) + [x[0], z[1], x2[0], z2[1]]
    d1 = list(parity_1) + [z[0], x[2], z2[0], x2[2]]
    d2 = list(parity_2) + [x[1], z[2], x2[1], z2[2]]
    return d0, d1, d2


def tail_pairs(d0, d1, d2, size):
    """Tail (systematic, parity) values of both encoders from the d streams.

    Works on bits and on LLRs alike, in the order the trellis takes them."""
    first = [(d0[size], d1[size]), (d2[size], d0[size + 1]), (d1[size + 1], d2[size + 1])]
    second = [(d0[size + 2], d1[size + 2]), (d2[size + 2], d0[size + 3]), (d1[size + 3], d2[size + 3])]
    return first, second
