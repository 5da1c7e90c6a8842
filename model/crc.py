# ---------------------------------------------------------------------------
# crc.py : LTE CRC24A and CRC24B over bit lists
# ---------------------------------------------------------------------------

# Generator polynomials without the D^24 term (36.212 section 5.1.1)
CRC24A_POLY = 0x864CFB
CRC24B_POLY = 0x800063
CRC_BITS    = 24
CRC_MASK    = (1 << CRC_BITS) - 1


def crc_bitwise(bits, poly, initial=0):
    """Remainder of bits(D) * D^24 modulo g(D), first bit is the highest power.

    LTE starts from zero; a non-zero start serves the catalogue check values."""
    register = initial
    for bit in bits:
        feedback = ((register >> (CRC_BITS - 1)) & 1) ^ (bit & 1)
        register = (register << 1) & CRC_MASK
        if feedback:
            register ^= poly
    return register


def _byte_table(poly):
    table = []
    for byte in range(256):
        register = byte << (CRC_BITS - 8)
        for _ in range(8):
            if register & (1 << (CRC_BITS - 1)):
                register = ((register << 1) ^ poly) & CRC_MASK
            else:
                register = (register << 1) & CRC_MASK
        table.append(register)
    return table


_TABLES = {}


def crc_table(bits, poly):
    """Same remainder, eight bits at a time, with a bitwise head for odd lengths."""
    if poly not in _TABLES:
        _TABLES[poly] = _byte_table(poly)
    table = _TABLES[poly]
    head = len(bits) % 8
    register = crc_bitwise(bits[:head], poly)
    for start in range(head, len(bits), 8):
        byte = 0
        for bit in bits[start:start + 8]:
            byte = (byte << 1) | (bit & 1)
        register = ((register << 8) & CRC_MASK) ^ table[(register >> (CRC_BITS - 8)) ^ byte]
    return register


def parity_bits(bits, poly):
    """The 24 parity bits p0..p23 to append, p0 first."""
    remainder = crc_table(list(bits), poly)
    return [(remainder >> (CRC_BITS - 1 - n)) & 1 for n in range(CRC_BITS)]


def attach(bits, poly):
    return list(bits) + parity_bits(bits, poly)


def check(bits, poly):
    """True when the block, payload followed by its parity, leaves no remainder."""
    return crc_table(list(bits), poly) == 0
