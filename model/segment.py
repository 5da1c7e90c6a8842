# ---------------------------------------------------------------------------
# segment.py : transport block CRC and code block segmentation
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import crc
import qpp

MAX_BLOCK       = 6144
BLOCK_CRC_BITS  = 24


@dataclass
class Segmentation:
    total_bits: int
    block_count: int
    crc_bits: int
    size_plus: int
    size_minus: int
    count_plus: int
    count_minus: int
    filler: int

    def sizes(self):
        return [self.size_minus] * self.count_minus + [self.size_plus] * self.count_plus


def segmentation(total_bits):
    """Sizes for B = total_bits (payload plus CRC24A), 36.212 section 5.1.2."""
    if total_bits <= MAX_BLOCK:
        block_count = 1
        crc_bits = 0
    else:
        crc_bits = BLOCK_CRC_BITS
        block_count = -(-total_bits // (MAX_BLOCK - crc_bits))
    padded = total_bits + block_count * crc_bits

    size_plus = min(size for size in qpp.BLOCK_SIZES if block_count * size >= padded)
    if block_count == 1:
        size_minus = 0
        count_minus = 0
    else:
        size_minus = max(size for size in qpp.BLOCK_SIZES if size < size_plus)
        count_minus = (block_count * size_plus - padded) // (size_plus - size_minus)
    count_plus = block_count - count_minus
    filler = count_plus * size_plus + count_minus * size_minus - padded
    return Segmentation(total_bits, block_count, crc_bits, size_plus, size_minus,
                        count_plus, count_minus, filler)


def code_blocks(payload):
    """Payload bits of a transport block to code blocks, filler as 0.

    Returns (blocks, segmentation). Block 0 starts with the filler bits."""
    with_crc = crc.attach(payload, crc.CRC24A_POLY)
    layout = segmentation(len(with_crc))
    blocks = []
    position = 0
    for index, size in enumerate(layout.sizes()):
        head = layout.filler if index == 0 else 0
        take = size - head - layout.crc_bits
        bits = [0] * head + with_crc[position:position + take]
        position += take
        if layout.crc_bits:
            bits = crc.attach(bits, crc.CRC24B_POLY)
        blocks.append(bits)
    assert position == len(with_crc)
    return blocks, layout
