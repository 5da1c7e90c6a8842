# ---------------------------------------------------------------------------
# decoder.py : bit-exact fixed-point max-log-MAP sub-decoder
# ---------------------------------------------------------------------------

import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

import crc
import encoder
import qpp

# ---------------------------------------------------------------------------
# Word widths and constants
# ---------------------------------------------------------------------------

PACKAGE         = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "tdec_pkg.sv"
LLR_BITS        = 6
APRIORI_BITS    = 9
METRIC_BITS     = 13
MAX_ITER        = 16
FILLER_LLR      = 31

METRIC_MASK     = (1 << METRIC_BITS) - 1
METRIC_HALF     = 1 << (METRIC_BITS - 1)
UNLIKELY        = (-2048) & METRIC_MASK
APRIORI_MIN     = -(1 << (APRIORI_BITS - 1))
APRIORI_MAX     = (1 << (APRIORI_BITS - 1)) - 1


def package_window(path=PACKAGE):
    """WINDOW as set by its localparam line in the RTL package."""
    match = re.search(r"^\s*localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", path.read_text(), re.MULTILINE)
    if match is None:
        raise ValueError(f"no WINDOW localparam in {path}")
    return int(match.group(1))


WINDOW = package_window()

# ---------------------------------------------------------------------------
# Trellis
# ---------------------------------------------------------------------------

STATES     = 8
NEXT_STATE = np.array([[encoder.rsc_step(s, u)[1] for u in (0, 1)] for s in range(STATES)])
PARITY     = np.array([[encoder.rsc_step(s, u)[0] for u in (0, 1)] for s in range(STATES)])

# Branches into each state, the predecessor with s3 = 0 first
PREVIOUS        = np.array([[((t & 3) << 1) | s3 for s3 in (0, 1)] for t in range(STATES)])
PREVIOUS_INPUT  = np.array([[(t >> 2) ^ (t & 1) ^ s3 for s3 in (0, 1)] for t in range(STATES)])
PREVIOUS_PARITY = PARITY[PREVIOUS, PREVIOUS_INPUT]

assert all(NEXT_STATE[PREVIOUS[t, j], PREVIOUS_INPUT[t, j]] == t
           for t in range(STATES) for j in (0, 1))

# ---------------------------------------------------------------------------
# Fixed-point arithmetic
# ---------------------------------------------------------------------------


def wrap(values):
    return np.asarray(values, dtype=np.int64) & METRIC_MASK


def signed_metric(values):
    return ((np.asarray(values, dtype=np.int64) + METRIC_HALF) & METRIC_MASK) - METRIC_HALF


def sat9(values):
    return np.clip(np.asarray(values, dtype=np.int64), APRIORI_MIN, APRIORI_MAX)


def modulo_max(first, second):
    """first when (first - second) mod 2^13 < 2^12, else second."""
    take_first = ((first - second) & METRIC_MASK) < METRIC_HALF
    return np.where(take_first, first, second)


def modulo_max8(values):
    """Pairwise tree over the last axis, states in ascending order.

    The modulo compare is not transitive when metrics spread past 2^12,
    so the tree order is part of the bit-exact definition."""
    level = [values[..., s] for s in range(STATES)]
    while len(level) > 1:
        level = [modulo_max(level[n], level[n + 1]) for n in range(0, len(level), 2)]
    return level[0]


def branch_metrics(lsa, lp):
    """gamma[k, u, p] = (u == 0 ? Lsa : 0) + (p == 0 ? Lp : 0)."""
    lsa = np.asarray(lsa, dtype=np.int64)
    lp = np.asarray(lp, dtype=np.int64)
    gamma = np.zeros((len(lsa), 2, 2), dtype=np.int64)
    gamma[:, 0, 0] = lsa + lp
    gamma[:, 0, 1] = lsa
    gamma[:, 1, 0] = lp
    return gamma


def known_state_metrics():
    metrics = np.full(STATES, UNLIKELY, dtype=np.int64)
    metrics[0] = 0
    return metrics


def beta_step(beta_following, gamma_step):
    """beta_k(s) from beta_{k+1}; works on one step or on a stack of windows."""
    u0 = wrap(beta_following[..., NEXT_STATE[:, 0]] + gamma_step[..., 0, :][..., PARITY[:, 0]])
    u1 = wrap(beta_following[..., NEXT_STATE[:, 1]] + gamma_step[..., 1, :][..., PARITY[:, 1]])
    return modulo_max(u0, u1)


# ---------------------------------------------------------------------------
# Windowing
# ---------------------------------------------------------------------------


def windows(length, window=WINDOW):
    """(start, end) of every window, the last one possibly shorter."""
    return [(start, min(start + window, length)) for start in range(0, length, window)]


def acquisition_start(start, length, window=WINDOW):
    """Step where the backward run of the window at start begins.

    The run covers the window's own steps and up to W lookahead steps. It
    starts from the tail's terminated metrics when it begins at the block end
    (this includes a lookahead of exactly W steps that ends at the block end,
    and the last window), and from all-zero metrics otherwise."""
    return min(start + 2 * window, length)


# ---------------------------------------------------------------------------
# One half-iteration
# ---------------------------------------------------------------------------


def half(lsa, lp, tail, window=WINDOW):
    """One half-iteration over K data steps and three tail steps.

    lsa    K values, 9-bit signed systematic plus a-priori input per step
    lp     K values, 6-bit signed parity input per step
    tail   three (systematic, parity) LLR pairs of this encoder's tail
    Returns (llr, ext, hd) per step k in step order: the 13-bit signed
    a-posteriori LLR, the 9-bit scaled extrinsic and the hard decision."""
    lsa = np.asarray(lsa, dtype=np.int64)
    lp = np.asarray(lp, dtype=np.int64)
    length = len(lsa)
    gamma = branch_metrics(lsa, lp)

    # Forward recursion
    alpha = np.empty((length, STATES), dtype=np.int64)
    current = known_state_metrics()
    into_0 = gamma[:, PREVIOUS_INPUT[:, 0], PREVIOUS_PARITY[:, 0]]
    into_1 = gamma[:, PREVIOUS_INPUT[:, 1], PREVIOUS_PARITY[:, 1]]
    previous_0 = PREVIOUS[:, 0]
    previous_1 = PREVIOUS[:, 1]
    for k in range(length):
        alpha[k] = current
        first = (current[previous_0] + into_0[k]) & METRIC_MASK
        second = (current[previous_1] + into_1[k]) & METRIC_MASK
        current = np.where(((first - second) & METRIC_MASK) < METRIC_HALF, first, second)

    # Tail backward recursion
    tail_gamma = branch_metrics([pair[0] for pair in tail], [pair[1] for pair in tail])
    terminated = known_state_metrics()
    for step in reversed(range(encoder.TAIL_STEPS)):
        terminated = beta_step(terminated, tail_gamma[step])

    # Acquisition and window backward recursions, all windows in lockstep
    spans = windows(length, window)
    starts = np.array([start for start, _ in spans])
    ends = np.array([end for _, end in spans])
    run_starts = np.array([acquisition_start(start, length, window) for start in starts])
    beta = np.zeros((len(spans), STATES), dtype=np.int64)
    beta[run_starts == length] = terminated
    beta_following = np.empty((length, STATES), dtype=np.int64)
    for offset in range(2 * window):
        steps = run_starts - 1 - offset
        active = steps >= starts
        if not active.any():
            break
        rows = np.nonzero(active)[0]
        k = steps[rows]
        inside = k < ends[rows]
        beta_following[k[inside]] = beta[rows[inside]]
        beta[rows] = beta_step(beta[rows], gamma[k])

    # A-posteriori LLR
    metric = {}
    for bit in (0, 1):
        branch_gamma = gamma[:, bit, :][:, PARITY[:, bit]]
        total = alpha + branch_gamma + beta_following[:, NEXT_STATE[:, bit]]
        metric[bit] = modulo_max8(wrap(total))
    llr = signed_metric(metric[0] - metric[1])

    extrinsic = sat9((3 * (llr - lsa)) >> 2)
    hard = (llr < 0).astype(np.int64)
    return llr, extrinsic, hard


# ---------------------------------------------------------------------------
# Block decode
# ---------------------------------------------------------------------------


@dataclass
class BlockResult:
    iterations: int
    crc_ok: bool
    bits: list
    stop: str
    budget: int
    grants: int
    history: list = field(default_factory=list)


def systematic_input(d0, size, filler):
    """Systematic LLRs of the data steps with the filler override."""
    systematic = np.array(d0[:size], dtype=np.int64)
    systematic[:filler] = FILLER_LLR
    return systematic


def refuse(iteration):
    return False


def decode_block(d0, d1, d2, size, budget, crc24a, filler=0, window=WINDOW,
                 request=refuse, keep_history=False):
    """Half schedule N_1, check, I_1, N_2, ... of one code block.

    request(i) is called when the check fails at i == budget and returns True
    when one more iteration is granted."""
    polynomial = crc.CRC24A_POLY if crc24a else crc.CRC24B_POLY
    systematic = systematic_input(d0, size, filler)
    parity_1 = np.array(d1[:size], dtype=np.int64)
    parity_2 = np.array(d2[:size], dtype=np.int64)
    tail_1, tail_2 = encoder.tail_pairs(d0, d1, d2, size)
    permutation = np.array(qpp.interleaver(size))

    apriori = np.zeros(size, dtype=np.int64)
    stored_hard = np.zeros(size, dtype=np.int64)
    history = []
    grants = 0
    iteration = 1
    while True:

        # Natural half
        _, extrinsic, hard = half(sat9(systematic + apriori), parity_1, tail_1, window)
        combined = sat9(systematic + extrinsic)

        # Stop check
        crc_ok = crc.check(hard.tolist(), polynomial)
        agree = iteration >= 2 and bool(np.array_equal(hard, stored_hard))
        stored_hard = hard.copy()
        if keep_history:
            history.append((hard.tolist(), crc_ok, agree))
        if crc_ok or agree:
            stop = "crc" if crc_ok else "agreement"
            break
        if iteration == budget:
            if request(iteration):
                budget += 1
                grants += 1
            else:
                stop = "budget"
                break

        # Interleaved half
        _, extrinsic, hard = half(combined[permutation], parity_2, tail_2, window)
        apriori = np.zeros(size, dtype=np.int64)
        apriori[permutation] = extrinsic
        stored_hard[permutation] = hard
        iteration += 1

    return BlockResult(iteration, crc_ok, hard.tolist(), stop, budget, grants, history)
