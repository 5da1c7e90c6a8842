# ---------------------------------------------------------------------------
# reference_half.py : plain step-by-step half-iteration for cross-checks
# ---------------------------------------------------------------------------

import encoder

MASK     = 0x1FFF
HALF     = 0x1000
UNLIKELY = 0x1800
STATES   = 8


def to_signed(value):
    value &= MASK
    return value - 0x2000 if value & HALF else value


def larger(first, second):
    return first if ((first - second) & MASK) < HALF else second


def gamma(lsa, lp, bit, parity):
    return (lsa if bit == 0 else 0) + (lp if parity == 0 else 0)


def step_back(beta, lsa, lp):
    result = []
    for state in range(STATES):
        candidates = []
        for bit in (0, 1):
            parity, following = encoder.rsc_step(state, bit)
            candidates.append((beta[following] + gamma(lsa, lp, bit, parity)) & MASK)
        result.append(larger(candidates[0], candidates[1]))
    return result


def step_forward(alpha, lsa, lp):
    result = [None] * STATES
    for state in range(STATES):
        for bit in (0, 1):
            parity, following = encoder.rsc_step(state, bit)
            value = (alpha[state] + gamma(lsa, lp, bit, parity)) & MASK
            # ascending states bring the predecessor with s3 = 0 first
            if result[following] is None:
                result[following] = value
            else:
                result[following] = larger(result[following], value)
    return result


def tree_max(values):
    while len(values) > 1:
        values = [larger(values[n], values[n + 1]) for n in range(0, len(values), 2)]
    return values[0]


def saturate(value, bits=9):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def half(lsa, lp, tail, window):
    length = len(lsa)
    known = [0] + [UNLIKELY] * (STATES - 1)

    alphas = [known]
    for k in range(length - 1):
        alphas.append(step_forward(alphas[-1], lsa[k], lp[k]))

    terminated = known
    for systematic, parity in reversed(tail):
        terminated = step_back(terminated, systematic, parity)

    llr = [0] * length
    for start in range(0, length, window):
        end = min(start + window, length)

        # Acquisition
        if end == length:
            beta = terminated
        else:
            lookahead = min(end + window, length)
            beta = terminated if lookahead == length else [0] * STATES
            for k in range(lookahead - 1, end - 1, -1):
                beta = step_back(beta, lsa[k], lp[k])

        # Window recursion and LLR, k descending
        for k in range(end - 1, start - 1, -1):
            sums = {0: [], 1: []}
            for state in range(STATES):
                for bit in (0, 1):
                    parity, following = encoder.rsc_step(state, bit)
                    value = alphas[k][state] + gamma(lsa[k], lp[k], bit, parity) + beta[following]
                    sums[bit].append(value & MASK)
            llr[k] = to_signed(tree_max(sums[0]) - tree_max(sums[1]))
            beta = step_back(beta, lsa[k], lp[k])

    extrinsic = [saturate((3 * (llr[k] - lsa[k])) >> 2) for k in range(length)]
    hard = [1 if value < 0 else 0 for value in llr]
    return llr, extrinsic, hard
