# ---------------------------------------------------------------------------
# streams.py : descriptor and LLR stream beats
# ---------------------------------------------------------------------------

LLR_FIELD      = 0x3F
TRIPLE_BITS    = 18
TRIPLES        = 3
BLOCK_START    = 54
TB_START       = 55
TAG_SHIFT      = 56
HEADER_FLAG    = 63

COUNT_SHIFT    = 8
FILLER_SHIFT   = 14
BUDGET_SHIFT   = 13


def descriptor_beats(transport):
    """Header beat, then one beat per code block; tlast goes with the last."""
    header = (transport.tag & 0xFF) | (transport.count << COUNT_SHIFT) | (transport.filler << FILLER_SHIFT)
    header |= 1 << HEADER_FLAG
    beats = [header]
    for block in transport.blocks:
        beats.append(block.size | (block.budget << BUDGET_SHIFT))
    return beats


def llr_beat_count(size):
    return -(-(size + 4) // TRIPLES)


def llr_beats(transport, index):
    """Beats of one code block; tlast goes with the last."""
    block = transport.blocks[index]
    length = block.size + 4
    beats = []
    for number in range(llr_beat_count(block.size)):
        word = (transport.tag & 0xFF) << TAG_SHIFT
        if number == 0:
            word |= 1 << BLOCK_START
            if index == 0:
                word |= 1 << TB_START
        for triple in range(TRIPLES):
            position = TRIPLES * number + triple
            if position >= length:
                break
            base = TRIPLE_BITS * triple
            word |= (block.d0[position] & LLR_FIELD) << base
            word |= (block.d1[position] & LLR_FIELD) << (base + 6)
            word |= (block.d2[position] & LLR_FIELD) << (base + 12)
        beats.append(word)
    return beats
