# ---------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ---------------------------------------------------------------------------

import dataclasses
import random
import sys

import numpy as np

import channel
import crc
import decoder
import encoder
import overlap_schedule
import pending_schedule
import pool
import qpp
import reference_half
import segment
import streams
import transport

# ---------------------------------------------------------------------------
# CRC
# ---------------------------------------------------------------------------

# Catalogue check values over the ASCII string 123456789
CHECK_STRING   = b"123456789"
CHECK_LTE_A    = 0xCDE703
CHECK_LTE_B    = 0x23EF52
CHECK_OPENPGP  = 0x21CF02
OPENPGP_START  = 0xB704CE


def string_bits(text):
    return [int(bit) for byte in text for bit in format(byte, "08b")]


def crc_division(bits, poly):
    """Long division of bits(D) * D^24 by the full generator, on integers."""
    dividend = int("".join(str(bit) for bit in bits) or "0", 2) << crc.CRC_BITS
    generator = (1 << crc.CRC_BITS) | poly
    while dividend.bit_length() > crc.CRC_BITS:
        dividend ^= generator << (dividend.bit_length() - generator.bit_length())
    return dividend


def test_crc_check_values():
    bits = string_bits(CHECK_STRING)
    assert crc.crc_bitwise(bits, crc.CRC24A_POLY) == CHECK_LTE_A
    assert crc.crc_bitwise(bits, crc.CRC24B_POLY) == CHECK_LTE_B
    assert crc.crc_bitwise(bits, crc.CRC24A_POLY, OPENPGP_START) == CHECK_OPENPGP


def test_crc_three_ways():
    generator = random.Random(11)
    for length in (0, 1, 7, 8, 23, 40, 100, 1001):
        bits = [generator.randint(0, 1) for _ in range(length)]
        for poly in (crc.CRC24A_POLY, crc.CRC24B_POLY):
            expected = crc_division(bits, poly)
            assert crc.crc_bitwise(bits, poly) == expected
            assert crc.crc_table(bits, poly) == expected


def test_crc_attach_and_check():
    generator = random.Random(12)
    bits = [generator.randint(0, 1) for _ in range(200)]
    for poly in (crc.CRC24A_POLY, crc.CRC24B_POLY):
        block = crc.attach(bits, poly)
        assert crc.check(block, poly)
        assert crc.check([0] * 17 + block, poly)
        block[5] ^= 1
        assert not crc.check(block, poly)


# ---------------------------------------------------------------------------
# Interleaver
# ---------------------------------------------------------------------------


def test_qpp_permutation():
    assert len(qpp.QPP_TABLE) == 188
    assert list(qpp.BLOCK_SIZES) == (list(range(40, 513, 8)) + list(range(528, 1025, 16))
                                     + list(range(1056, 2049, 32)) + list(range(2112, 6145, 64)))
    for size in qpp.BLOCK_SIZES:
        addresses = qpp.interleaver(size)
        assert sorted(addresses) == list(range(size)), size
        assert qpp.interleaver_recursive(size) == addresses, size


def test_qpp_known_addresses():
    addresses = qpp.interleaver(6144)
    assert addresses[18] == 510
    assert addresses[41] == 511


# ---------------------------------------------------------------------------
# Segmentation
# ---------------------------------------------------------------------------

# A: (C, K+, K-, C+, C-, F), worked by hand from 36.212 section 5.1.2
SEGMENTATION_CASES = {
    16:    (1,  40,   0,    1,  0, 0),
    100:   (1,  128,  0,    1,  0, 4),
    6120:  (1,  6144, 0,    1,  0, 0),
    6121:  (2,  3136, 3072, 1,  1, 15),
    6500:  (2,  3328, 3264, 1,  1, 20),
    75376: (13, 5824, 5760, 13, 0, 0),
}


def test_segmentation():
    for payload, expected in SEGMENTATION_CASES.items():
        layout = segment.segmentation(payload + crc.CRC_BITS)
        found = (layout.block_count, layout.size_plus, layout.size_minus,
                 layout.count_plus, layout.count_minus, layout.filler)
        assert found == expected, (payload, found)


def test_code_blocks_carry_crcs():
    generator = random.Random(13)
    payload = [generator.randint(0, 1) for _ in range(6500)]
    blocks, layout = segment.code_blocks(payload)
    assert [len(block) for block in blocks] == layout.sizes()
    assert blocks[0][:layout.filler] == [0] * layout.filler
    for block in blocks:
        assert crc.check(block, crc.CRC24B_POLY)
    joined = blocks[0][layout.filler:-24] + blocks[1][:-24]
    assert joined[:len(payload)] == payload
    assert crc.check(joined, crc.CRC24A_POLY)


# ---------------------------------------------------------------------------
# Encoder and decoder
# ---------------------------------------------------------------------------


def clean_llrs(bits):
    return [channel.LLR_MAX if bit == 0 else channel.LLR_MIN for bit in bits]


def test_noiseless_decode():
    generator = random.Random(14)
    for size in (40, 48, 104, 1008, 4800, 6144):
        bits = crc.attach([generator.randint(0, 1) for _ in range(size - 24)], crc.CRC24B_POLY)
        d0, d1, d2 = (clean_llrs(stream) for stream in encoder.turbo_encode(bits))
        result = decoder.decode_block(d0, d1, d2, size, 4, False)
        assert result.bits == bits, size
        assert result.crc_ok and result.iterations == 1, size


def test_encoder_tail_terminates():
    generator = random.Random(15)
    for size in (40, 512):
        bits = [generator.randint(0, 1) for _ in range(size)]
        d0, d1, d2 = encoder.turbo_encode(bits)
        first, second = encoder.tail_pairs(d0, d1, d2, size)
        for data, tail in ((bits, first), (None, second)):
            if data is None:
                permutation = qpp.interleaver(size)
                data = [bits[permutation[i]] for i in range(size)]
            state = 0
            for bit in data:
                state = encoder.rsc_step(state, bit)[1]
            for systematic, parity in tail:
                value, state = encoder.rsc_step(state, systematic)
                assert value == parity
            assert state == 0


def test_half_matches_reference():
    generator = random.Random(16)
    for _ in range(20):
        size = generator.choice([40, 64, 104, 200])
        window = generator.choice([16, 20, 24])
        wide = generator.random() < 0.5
        limit = 256 if wide else 40
        lsa = [generator.randint(-limit, limit - 1) for _ in range(size)]
        lp = [generator.randint(-32, 31) for _ in range(size)]
        tail = [(generator.randint(-32, 31), generator.randint(-32, 31)) for _ in range(3)]
        fast = decoder.half(lsa, lp, tail, window)
        plain = reference_half.half(lsa, lp, tail, window)
        for first, second in zip(fast, plain):
            assert list(first) == list(second), (size, window)


def test_noisy_decode_converges():
    generator = np.random.default_rng(17)
    tb = transport.sized_transport_block(0, [1024], 0, 8, 2.0, generator)
    block = tb.blocks[0]
    result = decoder.decode_block(block.d0, block.d1, block.d2, 1024, 8, True)
    assert result.crc_ok and result.bits == block.bits


def test_agreement_stop():
    generator = np.random.default_rng(20)
    tb = transport.sized_transport_block(0, [512], 0, 4, transport.FULL_SCALE, generator,
                                         break_tb_crc=True)
    block = tb.blocks[0]
    assert block.d0 == clean_llrs(encoder.turbo_encode(block.bits)[0])
    result = decoder.decode_block(block.d0, block.d1, block.d2, 512, 4, True)
    assert result.stop == "agreement" and result.iterations == 2 and not result.crc_ok
    assert result.bits == block.bits
    alone = decoder.decode_block(block.d0, block.d1, block.d2, 512, 1, True)
    assert alone.stop == "budget" and alone.iterations == 1

    broken = transport.sized_transport_block(1, [512, 512], 0, 3, transport.FULL_SCALE, generator,
                                             break_block_crc=(1,))
    results = pool.decode_in_dispatch_order(broken)
    assert [result.stop for result in results] == ["crc", "agreement"]
    assert pool.output_beats(broken, results)[1]


def test_trace_matches_grants():
    generator = np.random.default_rng(18)
    tb = transport.sized_transport_block(0, [512, 512], 0, [1, 3], 0.8, generator)
    history, passes_at = pool.trace(tb, 0)
    assert len(history) == 3 or passes_at <= 3
    for grants in range(0, 3):
        literal = pool.decode_with_grants(tb, [grants, 0])[0]
        derived = pool.result_at(history, passes_at, 1, min(passes_at, 1 + grants))
        assert literal.bits == derived.bits
        assert literal.iterations == derived.iterations
        assert literal.crc_ok == derived.crc_ok


def test_credit_pool_rule():
    credits = pool.CreditPool()
    assert not credits.grant(3)
    credits.donate(decoder.BlockResult(2, True, [], "crc", 5, 0))
    assert credits.credits == 3
    assert credits.grant(3)
    assert not credits.grant(decoder.MAX_ITER)
    assert credits.credits == 2


def test_pending_rule_replay():
    window = decoder.WINDOW
    for size in (40, 48, 104):
        for variant in pending_schedule.VARIANTS:
            sequence, _, _, _ = pending_schedule.variant_schedule(size, window, variant)
            assert overlap_schedule.iteration_cycles(sequence) <= 2 * (size + window), (size, variant)
            found, covered = pending_schedule.replay_differs(size, window, variant, 43, 0)
            assert covered and not found, (size, variant, found)

    # A wrong rule value must show in the replay
    found, _ = pending_schedule.replay_differs(40, window, "P0", 43, 1)
    assert found


def test_pending_decoder_without_rule_reads():
    # The quality comparison decodes the present schedule with the reference
    # decoder and the overlapped one with the rule decoder, so the two must
    # agree wherever no read falls under the rule. Blocks without a valid
    # CRC stop on agreement, the others mostly on the CRC.
    generator = np.random.default_rng(29)
    stops = set()
    differs = 0
    for index in range(16):
        bits = generator.integers(0, 2, 40).tolist()
        if index % 2:
            bits = crc.attach(bits[:40 - crc.CRC_BITS], crc.CRC24B_POLY)
        d0, d1, d2 = [channel.awgn_llrs(stream, 1.5, generator) for stream in encoder.turbo_encode(bits)]
        reference = decoder.decode_block(d0, d1, d2, 40, decoder.MAX_ITER, False)
        stops.add(reference.stop)
        for captured in (False, True):
            result = pending_schedule.decode_block_pending(d0, d1, d2, 40, decoder.MAX_ITER, False,
                                                           captured=captured)
            assert (result.iterations, result.bits, result.stop) == \
                (reference.iterations, reference.bits, reference.stop), (index, captured)

        # Every third position of every half under the rule must change some block
        ruled = [np.arange(0, 40, 3, dtype=np.int64)] * (2 * decoder.MAX_ITER)
        result = pending_schedule.decode_block_pending(d0, d1, d2, 40, decoder.MAX_ITER, False,
                                                       pending=ruled)
        differs += (result.iterations, result.bits) != (reference.iterations, reference.bits)
    assert {"crc", "agreement"} <= stops, stops
    assert differs


# ---------------------------------------------------------------------------
# Streams and output
# ---------------------------------------------------------------------------


def test_llr_beat_layout():
    block = transport.CodeBlock(40, 2, list(range(44)), [-1] * 44, [5] * 44)
    tb = transport.TransportBlock(0xA5, 0, [block])
    beats = streams.llr_beats(tb, 0)
    assert len(beats) == 15
    assert beats[0] >> 56 == 0xA5
    assert (beats[0] >> 54) & 3 == 3
    assert (beats[1] >> 54) & 3 == 0
    assert (beats[1] >> 18) & 0x3F == 4
    assert (beats[1] >> 24) & 0x3F == 0x3F
    assert (beats[14] >> 36) & 0x3FFFF == 0
    header, entry = streams.descriptor_beats(tb)
    assert header == 0xA5 | (1 << 8) | (1 << 63)
    assert entry == 40 | (2 << 13)


def test_output_beats():
    generator = np.random.default_rng(19)
    tb = transport.sized_transport_block(3, [1024, 512], 0, 2, 7.0, generator)
    results = pool.decode_in_dispatch_order(tb)
    beats, tb_crc_ok = pool.output_beats(tb, results)
    stream, ends = pool.output_bits(tb, results)
    assert tb_crc_ok and stream[:len(tb.payload)] == tb.payload
    assert len(beats) == -(-(1024 + 512 - 48) // 32)
    assert beats[0].user & 1 and beats[-1].last and beats[-1].user >> 8 == 1
    marked = [number for number, beat in enumerate(beats) if beat.user & 2]
    assert marked == [(end - 1) // 32 for end in ends]


def test_shared_end_beat():
    generator = np.random.default_rng(23)
    tb = transport.sized_transport_block(4, [512, 40], 0, 2, 7.0, generator)
    results = pool.decode_in_dispatch_order(tb)
    results[0] = dataclasses.replace(results[0], iterations=2, crc_ok=False)
    results[1] = dataclasses.replace(results[1], iterations=1, crc_ok=True)
    beats, _ = pool.output_beats(tb, results)
    ends = [(end - 1) // 32 for end in pool.output_bits(tb, results)[1]]
    assert ends == [15, 15] and len(beats) == 16
    assert beats[15].user == (1 << 1) | (1 << 2) | (1 << 7) | (1 << 8)


# ---------------------------------------------------------------------------
# Plain runner
# ---------------------------------------------------------------------------


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
