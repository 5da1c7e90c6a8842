# ---------------------------------------------------------------------------
# descriptor_rules.py : which descriptors the pool drops
# ---------------------------------------------------------------------------

import streams

SMALLEST_SIZE = 40
LARGEST_SIZE  = 6144
SIZE_FIELD    = 0x1FFF
COUNT_FIELD   = 0x3F
FILLER_FIELD  = 0x3F
BLOCK_CRC     = 24


def is_header(beat):
    return (beat >> streams.HEADER_FLAG) & 1 == 1


def split(beats, lasts):
    """Descriptors of a descriptor stream, each a header and the code-block
    beats after it up to tlast, and the number of beats that came where a
    header was expected without the header flag."""
    descriptors = []
    strays = 0
    current = None
    for beat, last in zip(beats, lasts):
        if current is None:
            if not is_header(beat):
                strays += 1
                continue
            current = (beat, [])
        else:
            current[1].append(beat)
        if last:
            descriptors.append(current)
            current = None
    if current is not None:
        raise ValueError("descriptor stream ends before tlast")
    return descriptors, strays


def drop_reason(header, blocks):
    """Why a descriptor is dropped, or None when it is decoded."""
    count = (header >> streams.COUNT_SHIFT) & COUNT_FIELD
    filler = (header >> streams.FILLER_SHIFT) & FILLER_FIELD
    if count == 0:
        return "C = 0"
    sizes = [beat & SIZE_FIELD for beat in blocks]
    if any(size < SMALLEST_SIZE or size > LARGEST_SIZE for size in sizes):
        return "K out of range"
    if sizes and filler >= sizes[0] - (0 if count == 1 else BLOCK_CRC):
        return "filler covers block 0"
    if len(blocks) != count:
        return f"{len(blocks)} code-block beats up to tlast for C = {count}"
    if any(is_header(beat) for beat in blocks):
        return "header flag on a code-block beat"
    return None
