import random

from lzd_model import (LZ4, SNAPPY, build_lz4, build_snappy, decode, encode_lz4,
                       encode_snappy, varint)


def sample(size, seed=1):
    rng = random.Random(seed)
    words = [b"lane", b"bank", b"copy", b"offset", b" ", b"\n", b"history"]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(words) if rng.random() < 0.8 else bytes([rng.randrange(256)])
    return bytes(out[:size])


# Round trips

def test_compressors_round_trip():
    for size in (0, 1, 12, 13, 100, 3000, 70000):
        data = sample(size, size)
        for fmt, encode in ((LZ4, encode_lz4), (SNAPPY, encode_snappy)):
            result = decode(encode(data), fmt)
            assert result.error is None
            assert result.output == data


def test_compressor_offset_limit():
    data = sample(20000, 5)
    for fmt, encode in ((LZ4, encode_lz4), (SNAPPY, encode_snappy)):
        result = decode(encode(data, max_offset=300), fmt)
        assert result.output == data
        assert max(token.offset for token in result.tokens) <= 300


def test_overlapping_copies():
    stream = build_lz4([("lit", b"\x00"), ("copy", 1, 40), ("lit", b"abc"), ("copy", 3, 9), ("lit", b"z")])
    result = decode(stream, LZ4)
    assert result.error is None
    assert result.output == b"\x00" * 41 + b"abc" * 4 + b"z"
    assert stream[:4] == bytes([0x1F, 0x00, 0x01, 0x00])


def test_lz4_long_lengths():
    literals = sample(300, 2)
    stream = build_lz4([("lit", literals), ("copy", 300, 1000), ("lit", b"end")])
    assert stream[0] == 0xFF and stream[1:3] == b"\xff\x1e"
    result = decode(stream, LZ4)
    assert result.output == literals * 4 + literals[:100] + b"end"
    assert [token.length for token in result.tokens] == [1000, 0]


def test_lz4_match_may_end_the_stream():
    result = decode(build_lz4([("lit", b"ab"), ("copy", 2, 6)]), LZ4)
    assert result.error is None
    assert result.output == b"abababab"


def test_empty_streams():
    assert decode(b"\x00", LZ4).output == b""
    assert decode(b"\x00", LZ4).error is None
    assert decode(b"\x00", SNAPPY).error is None


def test_snappy_tag_kinds():
    history = sample(70000, 3)
    seq = [("lit", history[:10], 0), ("lit", history[10:20], 1), ("lit", history[20:30], 2),
           ("lit", history[30:40], 3), ("lit", history[40:50], 4), ("lit", history[50:70000]),
           ("copy", 2047, 11, 1), ("copy", 5, 4, 1), ("copy", 65535, 64, 2), ("copy", 1, 1, 2),
           ("copy", 65535, 33, 3), ("copy", 7, 2, 3)]
    stream = build_snappy(seq)
    result = decode(stream, SNAPPY)
    assert result.error is None
    expected = bytearray(history)
    for offset, length in ((2047, 11), (5, 4), (65535, 64), (1, 1), (65535, 33), (7, 2)):
        for _ in range(length):
            expected.append(expected[-offset])
    assert result.output == bytes(expected)
    assert [stream[token.start] & 3 for token in result.tokens[-6:]] == [1, 1, 2, 2, 3, 3]


def test_snappy_preamble_is_not_checked():
    stream = build_snappy([("lit", b"hello")], length=0xFFFFFFFF)
    assert len(varint(0xFFFFFFFF)) == 5
    assert decode(stream, SNAPPY).output == b"hello"


# Errors

def test_offset_zero():
    result = decode(build_lz4([("lit", b"abcd"), ("copy", 0, 4), ("lit", b"x")]), LZ4)
    assert result.error == 0
    assert result.output == b"abcd"


def test_offset_above_window():
    seq = [("lit", sample(600)), ("copy", 513, 8), ("lit", b"x")]
    assert decode(build_lz4(seq), LZ4, window=512).error == 1
    assert decode(build_lz4(seq), LZ4, window=513).error is None
    assert decode(build_snappy(seq), SNAPPY, window=512).output == sample(600)


def test_snappy_offset_above_64k():
    stream = build_snappy([("lit", b"a" * 10), ("copy", 65536, 4, 3)])
    result = decode(stream, SNAPPY)
    assert result.error == 1
    assert result.output == b"a" * 10
    assert decode(stream, SNAPPY, window=65536).error == 2
    assert decode(build_snappy([("lit", b"a" * 10), ("copy", 65537, 4, 3)]), SNAPPY, window=0x1FFFF).error == 1


def test_offset_of_64k():
    history = sample(70000, 7)
    good = build_snappy([("lit", history), ("copy", 65536, 200, 3), ("lit", b"z")])
    result = decode(good, SNAPPY, window=65536)
    assert result.error is None
    assert result.output == history + history[70000 - 65536:][:200] + b"z"
    assert decode(good, SNAPPY, window=65535).error == 1
    assert decode(good, SNAPPY, window=65535).output == history

    # a window above 65,536 acts as 65,536
    assert decode(good, SNAPPY, window=0x1FFFF).output == result.output
    bad = build_snappy([("lit", history), ("copy", 65537, 4, 3)])
    for window in (65536, 65537, 0x1FFFF):
        assert decode(bad, SNAPPY, window=window).error == 1

    # the first legal position of offset 65,536 is byte 65,536
    edge = build_snappy([("lit", history[:65536]), ("copy", 65536, 4, 3)])
    assert decode(edge, SNAPPY, window=65536).output == history[:65536] + history[:4]
    early = build_snappy([("lit", history[:65535]), ("copy", 65536, 4, 3)])
    assert decode(early, SNAPPY, window=65536).error == 2


def test_window_is_17_bits():
    for window in (-1, 0x20000):
        try:
            decode(b"\x00", LZ4, window)
        except ValueError:
            continue
        raise AssertionError(f"window {window} was taken")


def test_offset_before_start():
    result = decode(build_lz4([("lit", b"abc"), ("copy", 4, 4)]), LZ4)
    assert result.error == 2
    assert result.output == b"abc"
    assert decode(build_lz4([("lit", b"abc"), ("copy", 3, 4)]), LZ4).error is None


def test_error_precedence():
    # zero before window, window before stream start
    assert decode(build_lz4([("copy", 0, 4)]), LZ4, window=0).error == 0
    assert decode(build_lz4([("lit", b"ab"), ("copy", 9, 4)]), LZ4, window=8).error == 1
    assert decode(build_lz4([("lit", b"ab"), ("copy", 8, 4)]), LZ4, window=8).error == 2


def test_error_stops_output():
    stream = build_lz4([("lit", b"abcd"), ("copy", 4, 8), ("lit", b"ef"), ("copy", 100, 4), ("lit", b"gh")])
    result = decode(stream, LZ4)
    assert result.error == 2
    assert result.output == b"abcdabcdabcdef"


def test_lz4_truncation_in_each_field():
    literals = sample(40, 4)
    stream = build_lz4([("lit", literals), ("copy", 4, 30), ("lit", b"t")])
    # literal length byte, literals, offset, match length byte
    cuts = {1: b"", 2: b"", 10: literals[:8], 43: literals, 44: literals}
    for cut, output in cuts.items():
        result = decode(stream[:cut], LZ4)
        assert result.error == 3, cut
        assert result.output == output, cut

    # an end right after the literals is a literals-only last sequence
    assert decode(stream[:42], LZ4).error is None
    assert decode(stream[:45], LZ4).error is None


def test_snappy_truncation_in_each_field():
    assert decode(b"\x80", SNAPPY).error == 3
    stream = build_snappy([("lit", b"q" * 100), ("copy", 70, 10, 2), ("copy", 9, 3, 3), ("copy", 5, 5, 1)])
    preamble = len(varint(118))
    for cut in (preamble + 1, preamble + 2 + 50, preamble + 102 + 2, preamble + 105 + 4, preamble + 110 + 1):
        assert decode(stream[:cut], SNAPPY).error == 3, cut
    assert decode(stream[:preamble + 2 + 50], SNAPPY).output == b"q" * 50
    assert decode(stream, SNAPPY).output == b"q" * 118


def test_truncation_wins_over_a_bad_offset_in_a_cut_token():
    stream = build_lz4([("lit", b"ab"), ("copy", 0, 40)])
    assert decode(stream, LZ4).error == 0
    assert decode(stream[:-1], LZ4).error == 3


def test_decoder_rejects_bad_input():
    good = encode_lz4(sample(2000, 6))
    bad = bytearray(good)
    first_match = decode(good, LZ4).tokens[0]
    bad[first_match.end - 2:first_match.end] = b"\xff\xff"
    result = decode(bytes(bad), LZ4)
    assert result.error in (1, 2)
    assert result.output != sample(2000, 6)
    assert decode(b"\x40ab", LZ4).error == 3
    assert decode(b"\x00\x01\x00\x00", SNAPPY).error == 0
