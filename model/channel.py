# ---------------------------------------------------------------------------
# channel.py : BPSK over AWGN and random LLR sources
# ---------------------------------------------------------------------------

import numpy as np

LLR_MIN   = -32
LLR_MAX   = 31
LLR_SCALE = 8
CODE_RATE = 1.0 / 3.0


def noise_sigma(ebn0_db, rate=CODE_RATE):
    """Noise deviation per real dimension for unit-amplitude BPSK."""
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    return np.sqrt(1.0 / (2.0 * rate * ebn0))


def quantise(received):
    """LLR word = round(LLR_SCALE * y), clipped to the 6-bit range.

    A bit 0 is sent as +1, so a positive word favours 0. The scale is fixed
    in amplitude and not in noise: max-log-MAP does not need the 2/sigma^2
    factor, and a fixed scale keeps the words comparable across cases."""
    return np.clip(np.rint(LLR_SCALE * received), LLR_MIN, LLR_MAX).astype(np.int64)


def awgn_llrs(bits, ebn0_db, generator, erased=None):
    """6-bit LLRs of the bits sent over BPSK with AWGN.

    Positions marked in erased were not sent and get LLR 0."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    received = symbols + generator.normal(0.0, noise_sigma(ebn0_db), len(symbols))
    words = quantise(received)
    if erased is not None:
        words[np.asarray(erased, dtype=bool)] = 0
    return words.tolist()


def full_scale_llrs(bits, erased=None):
    """Noise-free 6-bit LLRs at the ends of the range, LLR_MAX for a 0 bit
    and LLR_MIN for a 1 bit. Positions marked in erased get LLR 0."""
    words = np.where(np.asarray(bits) == 0, LLR_MAX, LLR_MIN).astype(np.int64)
    if erased is not None:
        words[np.asarray(erased, dtype=bool)] = 0
    return words.tolist()


def random_llrs(count, generator):
    """Uniform 6-bit LLRs that carry no codeword, for the power-virus run."""
    return generator.integers(LLR_MIN, LLR_MAX + 1, count).tolist()
