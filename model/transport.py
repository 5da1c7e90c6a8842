# ---------------------------------------------------------------------------
# transport.py : transport blocks, code blocks and their LLRs
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import channel
import crc
import encoder
import segment

MAX_TAG    = 256
FULL_SCALE = None


@dataclass
class CodeBlock:
    size: int
    budget: int
    d0: list
    d1: list
    d2: list
    bits: list = None


@dataclass
class TransportBlock:
    tag: int
    filler: int
    blocks: list
    payload: list = None
    note: str = ""
    extra: dict = field(default_factory=dict)

    @property
    def count(self):
        return len(self.blocks)

    @property
    def crc24a(self):
        return self.count == 1


def _erased_mask(size, filler):
    """d0 and d1 of filler positions are not sent (36.212 section 5.1.3.2)."""
    mask = np.zeros(size + 4, dtype=bool)
    mask[:filler] = True
    return mask


def _noisy_block(bits, budget, filler, ebn0_db, generator):
    """Encoded block over AWGN, or at full scale with no noise when ebn0_db
    is FULL_SCALE."""
    size = len(bits)
    d0, d1, d2 = encoder.turbo_encode(bits)
    erased = _erased_mask(size, filler)
    if ebn0_db is FULL_SCALE:
        return CodeBlock(size, budget,
                         channel.full_scale_llrs(d0, erased),
                         channel.full_scale_llrs(d1, erased),
                         channel.full_scale_llrs(d2),
                         bits)
    return CodeBlock(size, budget,
                     channel.awgn_llrs(d0, ebn0_db, generator, erased),
                     channel.awgn_llrs(d1, ebn0_db, generator, erased),
                     channel.awgn_llrs(d2, ebn0_db, generator),
                     bits)


def resend(transport, index, ebn0_db, generator):
    """Draws new noise for one code block, keeping its bits."""
    block = transport.blocks[index]
    filler = transport.filler if index == 0 else 0
    transport.blocks[index] = _noisy_block(block.bits, block.budget, filler, ebn0_db, generator)


def lte_transport_block(tag, payload_bits, budgets, ebn0_db, generator, note=""):
    """A transport block of payload_bits segmented as 36.212 section 5.1.2.

    budgets holds one iteration budget per code block, or one for all."""
    payload = generator.integers(0, 2, payload_bits).tolist()
    bits_per_block, layout = segment.code_blocks(payload)
    if isinstance(budgets, int):
        budgets = [budgets] * layout.block_count
    blocks = [_noisy_block(bits, budget, layout.filler if index == 0 else 0, ebn0_db, generator)
              for index, (bits, budget) in enumerate(zip(bits_per_block, budgets))]
    return TransportBlock(tag, layout.filler, blocks, payload, note)


def sized_transport_block(tag, sizes, filler, budgets, ebn0_db, generator, note="",
                          break_tb_crc=False, break_block_crc=()):
    """A transport block with chosen code block sizes and filler.

    The split need not be the one 36.212 gives for its length; the decoder
    takes any valid size per block. With break_tb_crc one bit of the CRC24A
    is inverted before segmentation, so every code block decodes but the
    transport block check fails. The code blocks listed in break_block_crc
    get one CRC24B bit inverted, so they never pass their own check while
    the transport block still does."""
    count = len(sizes)
    block_crc = segment.BLOCK_CRC_BITS if count > 1 else 0
    carried = sum(sizes) - filler - count * block_crc
    payload = generator.integers(0, 2, carried - crc.CRC_BITS).tolist()
    with_crc = crc.attach(payload, crc.CRC24A_POLY)
    if break_tb_crc:
        with_crc[-1] ^= 1
    if isinstance(budgets, int):
        budgets = [budgets] * count

    blocks = []
    position = 0
    for index, size in enumerate(sizes):
        head = filler if index == 0 else 0
        take = size - head - block_crc
        bits = [0] * head + with_crc[position:position + take]
        position += take
        if block_crc:
            bits = crc.attach(bits, crc.CRC24B_POLY)
            if index in break_block_crc:
                bits[-1] ^= 1
        blocks.append(_noisy_block(bits, budgets[index], head, ebn0_db, generator))
    return TransportBlock(tag, filler, blocks, payload, note)


def random_transport_block(tag, sizes, budgets, generator, note=""):
    """Code blocks of uniform random LLRs, no codeword behind them."""
    if isinstance(budgets, int):
        budgets = [budgets] * len(sizes)
    blocks = [CodeBlock(size, budget,
                        channel.random_llrs(size + 4, generator),
                        channel.random_llrs(size + 4, generator),
                        channel.random_llrs(size + 4, generator))
              for size, budget in zip(sizes, budgets)]
    return TransportBlock(tag, 0, blocks, None, note)


def corrupt_block(block, generator, fraction=0.5):
    """Invert the sign of a random part of a block's LLRs."""
    for stream in (block.d0, block.d1, block.d2):
        for index in np.nonzero(generator.random(len(stream)) < fraction)[0]:
            stream[index] = -stream[index] if stream[index] != channel.LLR_MIN else channel.LLR_MAX
