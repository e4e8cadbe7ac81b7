#!/usr/bin/env python3
"""Writes the engine testbench's case files, tests/cases/top_NAME.hex.

Each file is read with $readmemh into a memory of 512-bit lines, one line as
128 hex digits after a first comment line. Byte k of a line is bits 8k+7:8k,
so the first byte in stream order is the rightmost pair of digits, and a
32-bit field k of a line is bits 32k+31:32k.

Line 0 is the header: field 0 the magic 0x4C5A4454, field 1 the number of
streams, field 2 the number of lines. Line 1+s describes stream s:

| field | meaning |
| --- | --- |
| 0 | stream ID |
| 1 | format the expectations assume (0 LZ4, 1 Snappy) |
| 2 | window the expectations assume |
| 3 | compressed bytes |
| 4 | first line of the compressed bytes, 64 a line |
| 5 | expected output bytes |
| 6 | first line of the expected output, 64 a line |
| 7 | STATUS cause of the error end, or 0xffffffff for none |
| 8 | beat sent short with in_last low, or 0xffffffff |
| 9 | byte count of that short beat |
| 10 | first line of the input gap table |
| 11 | number of input gaps |
| 12 | flags: bit 0, the result is the same for any window of 64 or more; bit 1, the last beat may hold no byte; bit 2, presented right behind the stream before it, on the same lane |
| 13 | output bytes ahead of the long run, which a throughput window skips, or ahead of the first match byte |
| 14 | cycles from the stream's first beat to that of the next stream of its set, or 0 to release both at once |
| 15 | 1 + the stream whose first-match latency this one must meet, or 0 |

The gap table holds eight 64-bit entries a line: bits 31:0 the beat after
which the fetch unit pauses, bits 63:32 the output bytes that the input up to
and including that beat determines. Bytes after the end of a stream in its
last line are random, so a lane that reads past in_count sees garbage.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lzd_model import (LZ4, SNAPPY, build_lz4, build_snappy, decode, encode_lz4, encode_snappy,  # noqa: E402
                       stream_length, varint)

MAGIC = 0x4C5A4454
NONE = 0xFFFFFFFF
ANY_WINDOW = 1
EMPTY_END = 2
CHAINED = 4
LINE = 64

WORDS = ("the of and to in is that for it as with was on be by this are from at or an have not which "
         "but were all they their has been one more when will would there what so if out about up "
         "into them can only other new some could time these two may then do first any my now such "
         "like our over man me even most made after also did many before must through back years where "
         "much your way well down should because each just those people how too little state good very "
         "make world still own see men work long get here between both life being under never day same "
         "another know while last might us great old year off come since against go came right used take "
         "three stream lane window offset literal copy engine beat packer register ring clock reset").split()


def text(rng, size):
    out = bytearray()
    while len(out) < size:
        word = rng.choice(WORDS)
        if rng.random() < 0.08:
            word = word.capitalize()
        out += word.encode()
        roll = rng.random()
        out += b". " if roll < 0.06 else b", " if roll < 0.12 else b"\n" if roll < 0.14 else b" "
    return bytes(out[:size])


def binary(rng, size):
    return bytes(rng.randrange(256) for _ in range(size))


def mixed_items(rng, size, max_offset=65535, produced=0):
    """Short literals and matches giving exactly size output bytes."""
    items = []
    total = 0
    while total < size:
        left = size - total
        if produced + total < 16 or rng.random() < 0.45 or left < 4:
            count = min(left, rng.randint(1, 40))
            items.append(("lit", text(rng, count)))
            total += count
        else:
            offset = rng.randint(1, min(max_offset, produced + total))
            length = min(left, rng.randint(4, 36))
            if left - length and left - length < 4:
                length = left
            items.append(("copy", offset, length))
            total += length
    return items


def snappy_items(rng, size, max_offset=65535):
    """Snappy literals and copies of every tag, giving exactly size output bytes."""
    items = []
    total = 0
    while total < size:
        left = size - total
        roll = rng.random()
        if total < 16 or roll < 0.35 or left < 4:
            count = min(left, rng.choice((1, 2, 3, 5, 8, 13, 16, 17, 30, 61, 70)))
            extra = 0 if count <= 60 and rng.random() < 0.7 else 1
            items.append(("lit", text(rng, count), extra))
            total += count
        else:
            offset = rng.randint(1, min(max_offset, total))
            kind = rng.choice((1, 2, 3)) if offset < 2048 else rng.choice((2, 3))
            length = rng.randint(4, 11) if kind == 1 else rng.randint(1, 64)
            length = min(length, left) if kind != 1 else length
            if kind == 1 and length > left:
                kind, length = 2, left
            items.append(("copy", offset, length, kind))
            total += length
    return items


def near_tokens(rng, count):
    """Short tokens with offsets of 1 to 15, which the parser may join into one command."""
    items = []
    for _ in range(count):
        items += [("lit", text(rng, rng.randint(0, 4))), ("copy", rng.randint(1, 15), rng.randint(4, 18))]
    return items


class Stream:
    def __init__(self, ident, data, fmt=LZ4, window=65536, short=None, gaps=(), any_window=False, lead=0, spacing=0,
                 chained=False, reference=None):
        self.ident = ident
        self.chained = chained
        self.reference = reference
        self.lead = lead
        self.spacing = spacing
        self.data = bytes(data)
        self.fmt = fmt
        self.window = window
        self.short = short
        self.any_window = any_window
        received = self.data
        if short is not None:
            beat, count = short
            assert 0 < count < LINE and (beat + 1) * LINE < len(self.data)
            received = self.data[:beat * LINE + count]
        result = decode(received, fmt, window)
        self.output = result.output
        self.cause = result.error
        tokens = result.tokens
        # an LZ4 final sequence without literals adds no byte to the last beat
        self.empty_end = (fmt == LZ4 and result.error is None and short is None and len(tokens) > 1
                          and tokens[-1].literals == 0 and tokens[-1].length == 0)
        if short is not None:
            self.cause = 3
        if any_window:
            for other in (64, 65536):
                check = decode(received, fmt, other)
                assert (check.output, check.error) == (result.output, result.error), f"stream {ident:#x} depends on the window"
        self.gaps = []
        beats = (len(self.data) + LINE - 1) // LINE
        for beat in gaps:
            assert beat < beats - 1
            due = decode(self.data[:(beat + 1) * LINE], fmt, window).output
            assert self.output.startswith(due)
            self.gaps.append((beat, len(due)))


def lines_of(data, rng):
    padded = bytearray(data)
    if len(padded) % LINE:
        padded += binary(rng, LINE - len(padded) % LINE)
    if not padded:
        padded = bytearray(binary(rng, LINE))
    return [bytes(padded[k:k + LINE]) for k in range(0, len(padded), LINE)]


def fields(values):
    raw = bytearray()
    for value in values:
        raw += (value & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(raw.ljust(LINE, b"\0"))


FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def write_case(name, streams, seed, folder=None):
    folder = pathlib.Path(folder or FOLDER)
    rng = random.Random(seed)
    body = []
    descriptors = []
    base = 1 + len(streams)
    for stream in streams:
        input_line = base + len(body)
        body += lines_of(stream.data, rng)
        output_line = base + len(body)
        if stream.output:
            body += [bytes(stream.output[k:k + LINE]).ljust(LINE, b"\0") for k in range(0, len(stream.output), LINE)]
        gap_line = base + len(body)
        for k in range(0, len(stream.gaps), 8):
            entry = bytearray()
            for beat, due in stream.gaps[k:k + 8]:
                entry += beat.to_bytes(4, "little") + due.to_bytes(4, "little")
            body.append(bytes(entry.ljust(LINE, b"\0")))
        short_beat, short_count = stream.short if stream.short else (NONE, 0)
        descriptors.append(fields([
            stream.ident, stream.fmt, stream.window, len(stream.data), input_line, len(stream.output), output_line,
            NONE if stream.cause is None else stream.cause, short_beat, short_count, gap_line, len(stream.gaps),
            (ANY_WINDOW if stream.any_window else 0) | (EMPTY_END if stream.empty_end else 0) |
            (CHAINED if stream.chained else 0), stream.lead, stream.spacing,
            0 if stream.reference is None else stream.reference + 1]))
    lines = [fields([MAGIC, len(streams), base + len(body)])] + descriptors + body
    path = folder / f"top_{name}.hex"
    with open(path, "w") as out:
        out.write(f"// Generated by model/gen_top_cases.py from the reference model ({name}); do not edit\n")
        for line in lines:
            out.write(line[::-1].hex() + "\n")
    print(f"{path.name}: {len(streams)} streams, {len(lines)} lines")


def long_run_stream(rng, ident, run, run_bytes, edge_bytes=512):
    """Mixed tokens, one long run, mixed tokens."""
    items = mixed_items(rng, edge_bytes)
    if run == "literal":
        items.append(("lit", text(rng, run_bytes)))
    else:
        items.append(("copy", run, run_bytes))
    items += mixed_items(rng, edge_bytes, produced=edge_bytes + run_bytes)
    return Stream(ident, build_lz4(items))


def window_probe(rng, ident, offset, window, fmt=LZ4):
    """Output long enough for the probe offset, then a copy at it."""
    seed = binary(rng, 64)
    items = [("lit", seed), ("copy", 64, offset + 16), ("copy", offset, 32), ("lit", text(rng, 24))]
    builder = build_lz4 if fmt == LZ4 else build_snappy
    return Stream(ident, builder(items), fmt=fmt, window=window)


def case_workload():
    rng = random.Random(11)
    streams = [long_run_stream(rng, 0x20, "literal", 8192), long_run_stream(rng, 0x21, 40, 8192),
               long_run_stream(rng, 0x22, "literal", 8192), long_run_stream(rng, 0x23, 256, 8192)]
    write_case("workload", streams, 11)


def case_rule():
    rng = random.Random(12)
    # The copy stream goes on with literals, so its input FIFO fills while the lane copies
    items = mixed_items(rng, 512) + [("copy", 255, 6144), ("lit", text(rng, 4096))]
    streams = [Stream(0x30, build_lz4(items))]
    streams += [long_run_stream(rng, 0x31 + k, "literal", 6144) for k in range(3)]
    streams += [Stream(0x34 + k, encode_lz4(text(rng, 2048))) for k in range(2)]
    write_case("rule", streams, 12)


def aligned_beats(rng, beats):
    """Each 64-byte beat is ten 6-byte sequences and one 4-byte sequence, so every beat ends on a token."""
    data = bytearray()
    produced = 0
    for _ in range(beats):
        for k in range(11):
            literals = 3 if k < 10 else 1
            data += build_lz4([("lit", text(rng, literals)), ("copy", rng.randint(1, produced + literals), 4)])
            produced += literals + 4
    return bytes(data)


def case_gaps():
    rng = random.Random(13)
    streams = []
    data = build_lz4(mixed_items(rng, 900))
    beats = (len(data) + 63) // 64
    streams.append(Stream(0x50, data, gaps=range(beats - 1)))
    data = aligned_beats(rng, 6)
    streams.append(Stream(0x51, data, gaps=range(5)))
    items = [("lit", text(rng, 100)), ("copy", 7, 4), ("lit", text(rng, 90)), ("copy", 1, 5), ("lit", text(rng, 70)),
             ("copy", 33, 6), ("lit", text(rng, 5))]
    data = build_lz4(items)
    beats = (len(data) + 63) // 64
    streams.append(Stream(0x52, data, gaps=range(beats - 1)))
    items = []
    for _ in range(40):
        items += [("lit", b"\0"), ("copy", 1, 4)]
    data = build_lz4(items)
    beats = (len(data) + 63) // 64
    streams.append(Stream(0x53, data, gaps=range(beats - 1)))
    items = []
    for _ in range(30):
        items += [("lit", text(rng, 3)), ("copy", 3, 4)]
    data = build_lz4(items)
    beats = (len(data) + 63) // 64
    streams.append(Stream(0x54, data, gaps=range(0, beats - 1, 2)))

    # a final sequence that adds no byte, alone in the last beat, with and
    # without a pause after the 64 bytes before it
    data = build_lz4([("lit", text(rng, 60)), ("copy", 1, 4), ("raw", b"\x00")])
    streams.append(Stream(0x55, data, gaps=[0]))
    streams.append(Stream(0x56, data))

    # One stream for each lane, sent side by side, so that every lane meets
    # pauses inside short tokens and inside a long match length field
    for lane in range(4):
        streams.append(paused_in_tokens(rng, 0x57 + lane))
    write_case("gaps", streams, 13)


def cut_shapes(data, limit):
    """Beat edges up to limit inside a short token before its copy is whole, and inside a match length field."""
    inside_token = inside_field = 0
    for token in decode(data, LZ4).tokens:
        if token.length == 0:
            continue
        extension = (token.length - 19) // 255 + 1 if token.length >= 19 else 0
        field_start = token.end - extension
        for edge in range(64 * (token.start // 64 + 1), min(token.end, limit + 1), 64):
            if token.literals < 15 and edge < token.start + token.literals + 3:
                inside_token += 1
            elif edge >= field_start:
                inside_field += 1
    return inside_token, inside_field


def long_copy_across_edge(rng, items, offset, length):
    """Appends short tokens, literals and a long copy whose length field runs across a beat edge."""
    extension = (length - 19) // 255 + 1
    assert extension >= 2
    while True:
        start = len(build_lz4(items))
        for literals in range(15):
            field_start = start + 3 + literals
            edge = 64 * (field_start // 64 + 1)
            if field_start + 1 <= edge <= field_start + extension - 1:
                items += [("lit", text(rng, literals)), ("copy", offset, length)]
                return
        items += near_tokens(rng, 1)


def paused_in_tokens(rng, ident):
    """Short tokens, then a copy whose length field a pause cuts, paused after every beat up to that cut.

    The copy takes longer than the flush bound, so the beats after it go
    without pauses.
    """
    items = [("lit", text(rng, 16))] + near_tokens(rng, 70)
    long_copy_across_edge(rng, items, rng.randint(1, 40), 4600 + rng.randrange(64))
    before_long = stream_length(items[:-1])
    items += near_tokens(rng, 10) + [("lit", text(rng, 9))]
    data = build_lz4(items)
    beats = (len(data) + 63) // 64
    gaps = [beat for beat in range(beats - 1) if len(decode(data[:64 * (beat + 1)], LZ4).output) <= before_long]
    inside_token, inside_field = cut_shapes(data, 64 * (gaps[-1] + 1))
    assert inside_token >= 2 and inside_field == 1, (ident, inside_token, inside_field)
    return Stream(ident, data, gaps=gaps)


def case_short_beat():
    rng = random.Random(14)
    streams = []
    streams.append(Stream(0x60, encode_lz4(text(rng, 600)), short=(1, 24)))
    sequences = b"".join(build_lz4([("lit", text(rng, 5)), ("copy", 3, 6)]) for _ in range(5))
    assert len(sequences) == 40
    streams.append(Stream(0x61, sequences + encode_lz4(text(rng, 150)), short=(0, 40)))
    streams.append(Stream(0x62, build_lz4([("lit", text(rng, 10)), ("copy", 500, 8), ("lit", text(rng, 200))]),
                          short=(1, 30)))
    streams.append(Stream(0x63, build_lz4([("lit", text(rng, 250))]), short=(2, 1)))
    streams.append(Stream(0x64, encode_lz4(text(rng, 190)), short=(1, 63)))
    streams.append(Stream(0x60, encode_lz4(text(rng, 180))))
    streams.append(Stream(0x65, build_lz4([("lit", text(rng, 150)), ("copy", 40, 20), ("lit", text(rng, 70)),
                                           ("copy", 0, 9), ("lit", text(rng, 100))])))
    assert [s.cause for s in streams] == [3, 3, 3, 3, 3, None, 0], [s.cause for s in streams]
    assert len(streams[4].data) <= 192
    write_case("short_beat", streams, 14)


def case_early_error():
    rng = random.Random(15)
    streams = [
        Stream(7, build_lz4([("lit", text(rng, 80)), ("copy", 0, 8), ("lit", text(rng, 2500))])),
        Stream(7, encode_lz4(text(rng, 1500))),
        Stream(9, build_lz4([("lit", text(rng, 1260)), ("copy", 1000, 3000)])),
        Stream(9, encode_lz4(text(rng, 400))),
        Stream(11, build_lz4([("lit", text(rng, 20)), ("copy", 100, 8), ("lit", text(rng, 1900))])),
        Stream(12, build_lz4(mixed_items(rng, 3000))),
        Stream(7, build_lz4([("lit", text(rng, 100)), ("copy", 600, 8), ("lit", text(rng, 1900))])),
        Stream(7, encode_lz4(text(rng, 900))),
        Stream(13, build_lz4(mixed_items(rng, 2500))),
        Stream(14, encode_lz4(text(rng, 2000))),
    ]
    assert [s.cause for s in streams] == [0, None, None, None, 2, None, 2, None, None, None]
    write_case("early_error", streams, 15)


def background(rng, ident, size, literal_run=0):
    items = mixed_items(rng, size, max_offset=64)
    if literal_run:
        items.append(("lit", text(rng, literal_run)))
    return Stream(ident, build_lz4(items), any_window=True)


def case_core_reset():
    rng = random.Random(16)
    # The first four outgrow their input FIFOs, so the fetch unit's later
    # beats wait in the dispatcher when the reset falls
    streams = [background(rng, 0x40 + k, 512, literal_run=3400) for k in range(4)]
    streams += [background(rng, 0x44 + k, 1536) for k in range(2)]
    streams += [background(rng, 0x46 + k, 3072) for k in range(2)]
    streams.append(window_probe(rng, 0x4A, 3000, 1000))
    streams.append(window_probe(rng, 0x4B, 2500, 2000))
    streams.append(window_probe(rng, 0x4C, 1500, 2000))
    streams.append(window_probe(rng, 0x4D, 3000, 65536))
    streams += [background(rng, 0x4E + k, 1536) for k in range(2)]
    assert [s.cause for s in streams[8:12]] == [1, 1, None, None]
    assert decode(streams[11].data, LZ4, 2000).error == 1
    assert decode(streams[8].data, LZ4, 40000).error is None and decode(streams[8].data, LZ4, 65535).error is None
    assert decode(streams[9].data, LZ4, 65535).error is None and decode(streams[10].data, LZ4, 1000).error == 1
    write_case("core_reset", streams, 16)


def case_ring_reset():
    rng = random.Random(17)
    streams = [window_probe(rng, 0x70, 3000, 1000), background(rng, 0x71, 2048), window_probe(rng, 0x72, 3000, 65536),
               window_probe(rng, 0x73, 3000, 1000), background(rng, 0x74, 2048), window_probe(rng, 0x75, 3000, 65536)]
    assert [s.cause for s in streams] == [1, None, None, 1, None, None]
    write_case("ring_reset", streams, 17)


def case_ring_frames():
    rng = random.Random(18)
    streams = [window_probe(rng, 0x78, 800, 65536), window_probe(rng, 0x79, 800, 777), window_probe(rng, 0x7A, 650, 600)]
    assert [s.cause for s in streams] == [None, 1, 1]
    assert decode(streams[2].data, LZ4, 777).error is None
    write_case("ring_frames", streams, 18)


def case_backpressure():
    rng = random.Random(19)
    streams = []
    for k in range(6):
        items = mixed_items(rng, 600)
        items.append(("copy", rng.choice([3, 17, 64, 300]), 600))
        items += mixed_items(rng, 1500, produced=1200)
        items.append(("lit", text(rng, 700)))
        streams.append(Stream(0x80 + k, build_lz4(items)))

    # One stream per lane that ends while out_ready is mostly low
    for k in range(4):
        streams.append(Stream(0x86 + k, build_lz4(mixed_items(rng, 1800) + [("lit", text(rng, 1 + 5 * k))])))
    write_case("backpressure", streams, 19)


def case_formats():
    rng = random.Random(20)
    streams = []
    words = text(rng, 900)
    streams.append(Stream(0x90, encode_snappy(words + text(rng, 600) + words[:700] + text(rng, 500)), fmt=SNAPPY))
    items = [("lit", text(rng, 10), 0), ("lit", text(rng, 70), 1), ("lit", text(rng, 300), 2),
             ("lit", text(rng, 20), 3), ("lit", text(rng, 5), 4), ("copy", 5, 7, 1), ("copy", 300, 40, 2),
             ("lit", binary(rng, 700)), ("copy", 1000, 64, 2), ("copy", 17, 3, 3), ("copy", 1100, 11, 1),
             ("copy", 1, 64, 2), ("copy", 1200, 200), ("lit", text(rng, 9))]
    streams.append(Stream(0x91, build_snappy(items), fmt=SNAPPY))
    streams.append(Stream(0x92, build_snappy([]), fmt=SNAPPY))
    streams.append(Stream(0x93, build_snappy([("lit", text(rng, 20)), ("copy", 0, 8, 2), ("lit", text(rng, 10))]), fmt=SNAPPY))
    streams.append(Stream(0x94, build_snappy([("lit", text(rng, 30)), ("copy", 70000, 10, 3), ("lit", text(rng, 5))]), fmt=SNAPPY))
    streams.append(Stream(0x95, build_snappy([("lit", text(rng, 200))])[:150], fmt=SNAPPY))
    streams.append(Stream(0x96, build_snappy([("lit", text(rng, 10)), ("copy", 50, 8, 1)]), fmt=SNAPPY))
    streams.append(Stream(0x97, build_snappy([("lit", text(rng, 40)), ("copy", 20, 30)], length=5), fmt=SNAPPY))
    streams.append(Stream(0x98, encode_snappy(text(rng, 300) * 8), fmt=SNAPPY))
    streams.append(Stream(0x99, build_snappy([("lit", text(rng, 30)), ("copy", 20, 9, 2)])[:-1], fmt=SNAPPY))
    streams.append(Stream(0x9A, build_snappy([("lit", text(rng, 30)), ("copy", 20, 9, 3)])[:-2], fmt=SNAPPY))
    streams.append(Stream(0x9B, build_snappy([("lit", text(rng, 30)), ("lit", text(rng, 300), 2)])[:34], fmt=SNAPPY))
    streams.append(Stream(0x9C, build_snappy([("lit", text(rng, 30)), ("copy", 20, 9, 1)])[:-1], fmt=SNAPPY))
    # A varint longer than the five bytes the first word's skip covers, and one cut off
    edges = random.Random(22)
    body = build_snappy([("lit", text(edges, 12)), ("copy", 12, 40)])[1:]
    streams.append(Stream(0x9D, b"\x80" * 8 + b"\x01" + body, fmt=SNAPPY))
    streams.append(Stream(0x9E, b"\x80" * 20, fmt=SNAPPY))
    assert [s.cause for s in streams] == [None, None, None, 0, 1, 3, 2, None, None, 3, 3, 3, 3, None, 3], \
        [s.cause for s in streams]
    snappy_total = len(streams)

    window = 4000
    lz4 = [
        b"\x00",
        build_lz4([("lit", text(rng, 15)), ("copy", 15, 19), ("lit", text(rng, 270)), ("copy", 270, 300),
                   ("lit", text(rng, 64))]),
        build_lz4([("lit", text(rng, 20)), ("copy", 0, 8), ("lit", text(rng, 30))]),
        build_lz4([("lit", text(rng, 100)), ("copy", 5000, 8), ("lit", text(rng, 30))]),
        build_lz4([("lit", text(rng, 100)), ("copy", 3000, 8), ("lit", text(rng, 30))]),
        build_lz4([("lit", text(rng, 20)), ("copy", 5, 4)])[:-1],
        build_lz4([("lit", text(rng, 300))])[:2],
        build_lz4([("lit", text(rng, 10)), ("copy", 10, 30)]),
        None,
        build_lz4([("lit", binary(rng, 64)), ("copy", 64, 4000), ("copy", window, 20), ("lit", text(rng, 8))]),
        build_lz4([("lit", binary(rng, 64)), ("copy", 64, 4100), ("copy", window + 1, 20), ("lit", text(rng, 8))]),
        build_lz4([("lit", text(rng, 40)), ("copy", 30, 700)])[:-2],
    ]
    exact = bytearray()
    while len(exact) < 128 - 20:
        exact += build_lz4([("lit", text(rng, 6)), ("copy", rng.randint(1, 6), 5)])
    left = 128 - len(exact)
    exact += build_lz4([("lit", text(rng, left - 1 if left <= 15 else left - 2))])
    assert len(exact) == 128
    lz4[8] = bytes(exact)
    # A token cut inside its literals, and inside its offset
    short_token = build_lz4([("lit", text(edges, 9)), ("copy", 3, 4)])
    lz4 += [short_token[:6], short_token[:11]]
    for k, data in enumerate(lz4):
        streams.append(Stream(0xA0 + k, data, window=window))
    causes = [s.cause for s in streams[snappy_total:]]
    assert causes == [None, None, 0, 1, 2, 3, 3, None, None, None, 1, 3, 3, 3], causes
    assert streams[snappy_total].output == b""

    # One stream per lane, each lane with its own format and window
    placed = [
        Stream(0xB0, encode_snappy(text(rng, 900) * 2), fmt=SNAPPY, window=65535),
        Stream(0xB1, build_lz4([("lit", binary(rng, 64)), ("copy", 64, 4500), ("copy", 4500, 20), ("lit", text(rng, 8))]),
               window=4000),
        Stream(0xB2, build_snappy([("lit", binary(rng, 64)), ("copy", 64, 700), ("copy", 600, 20, 2), ("lit", text(rng, 8))]),
               fmt=SNAPPY, window=500),
        Stream(0xB3, build_lz4([("lit", binary(rng, 64)), ("copy", 64, 4500), ("copy", 4500, 20), ("lit", text(rng, 8))]),
               window=65535),
    ]
    assert [s.cause for s in placed] == [None, 1, 1, None]

    # A second round with the formats swapped, so every lane decodes both, with
    # short tokens that leave partial words; lane 3's literal claims a length
    # far past the end of its input
    huge = b"\xfc" + ((1 << 26) | 5).to_bytes(4, "little") + text(rng, 40)
    swapped = [
        Stream(0xB4, build_lz4(mixed_items(rng, 1500) + [("lit", text(rng, 7))]), window=65535),
        Stream(0xB5, build_snappy(snappy_items(rng, 1500, 3000) + [("copy", 3500, 8, 2), ("lit", text(rng, 9))]),
               fmt=SNAPPY, window=3000),
        Stream(0xB6, build_lz4(mixed_items(rng, 600, max_offset=500) + near_tokens(rng, 150)
                               + [("copy", 700, 8), ("lit", text(rng, 20))]), window=500),
        Stream(0xB7, build_snappy(snappy_items(rng, 3600, 65535) + [("copy", 3200, 30, 2), ("raw", huge)]),
               fmt=SNAPPY, window=65535),
    ]
    assert [s.cause for s in swapped] == [None, 1, 1, 3], [s.cause for s in swapped]
    for group in (placed, swapped):
        for k, stream in enumerate(group):
            for other in group:
                if (other.fmt, other.window) != (stream.fmt, stream.window):
                    result = decode(stream.data, other.fmt, other.window)
                    assert (result.output, result.error) != (stream.output, stream.cause), k
    streams += placed + swapped
    write_case("formats", streams, 20)


def case_mixed():
    rng = random.Random(21)
    streams = []
    for k in range(28):
        ident = 0xB0 + rng.randrange(6)
        roll = rng.random()
        size = rng.randint(60, 1600)
        if roll < 0.5:
            data = encode_lz4(text(rng, size))
        elif roll < 0.65:
            data = encode_lz4(binary(rng, size))
        elif roll < 0.85:
            data = build_lz4(mixed_items(rng, size))
        else:
            items = mixed_items(rng, size // 2)
            items.append(("copy", rng.choice([0, size, 60000]), 8))
            items.append(("lit", text(rng, size // 2)))
            data = build_lz4(items)
        streams.append(Stream(ident, data))
    write_case("mixed", streams, 21)


def failed_early(rng, ident, input_bytes):
    """A 4,000-byte copy, then a zero offset inside the first input words, then filler up to input_bytes.

    The lane reads no input for the 250 cycles of the copy, so the rest of the
    stream queues in its input FIFO ahead of the error.
    """
    head = build_lz4([("lit", text(rng, 16)), ("copy", 16, 4000), ("lit", text(rng, 8)), ("copy", 0, 8)])
    assert len(head) < 64
    stream = Stream(ident, head + text(rng, input_bytes - len(head)))
    assert stream.cause == 0 and len(stream.output) == 4024
    return stream


def case_freed_lane():
    rng = random.Random(23)
    streams = []
    # A fits the input FIFO and A' is twice as long. Each has three streams of four beats beside it, which the
    # bench holds after their first beat, and a one-beat stream behind it.
    for input_bytes, first in ((2048, 0x10), (4096, 0x15)):
        streams.append(failed_early(rng, first, input_bytes))
        streams += [Stream(first + 1 + k, encode_lz4(binary(rng, 250))) for k in range(3)]
        streams.append(Stream(first + 4, encode_lz4(text(rng, 40))))
        assert len(streams[-1].data) <= 64 and streams[-1].cause is None
    write_case("freed_lane", streams, 23)


def differs_by_format(stream):
    other = SNAPPY if stream.fmt == LZ4 else LZ4
    result = decode(stream.data, other, stream.window)
    assert (result.output, result.error) != (stream.output, stream.cause), f"stream {stream.ident:#x} decodes alike in both formats"
    return stream


def case_format_bind():
    rng = random.Random(24)

    def lz4(ident, size):
        return differs_by_format(Stream(ident, build_lz4(mixed_items(rng, size))))

    def snappy(ident, size):
        return differs_by_format(Stream(ident, build_snappy(snappy_items(rng, size)), fmt=SNAPPY))

    # Lanes LZ4, Snappy, LZ4, LZ4: one LZ4 stream, a Snappy stream beside it, another once every lane is free
    streams = [lz4(0xC0, 3000), snappy(0xC1, 1500), snappy(0xC2, 1500)]
    # Lanes LZ4, LZ4, Snappy, Snappy, all free: the formats alternate
    streams += [snappy(0xC3, 2000), lz4(0xC4, 2000), snappy(0xC5, 2000), lz4(0xC6, 2000)]
    # Lanes LZ4, LZ4, LZ4, Snappy: a long Snappy stream, then a Snappy and an LZ4 stream that wait behind it
    streams += [snappy(0xC7, 3000), snappy(0xC8, 800), lz4(0xC9, 800)]
    # Lanes LZ4, Snappy, Snappy, Snappy: a stream bound behind a failed one, whose lane is then rewritten to Snappy
    streams.append(failed_early(rng, 0xCA, 2048))
    late = Stream(0xCB, build_lz4([("lit", text(rng, 300)), ("copy", 200, 40), ("lit", text(rng, 30))]))
    assert decode(late.data, LZ4, 100).error == 1 and late.cause is None
    streams.append(differs_by_format(late))
    write_case("format_bind", streams, 24)


def case_status_latency():
    rng = random.Random(25)
    # Three lanes inside long literal runs, then D and E, each several beats long
    streams = [long_run_stream(rng, 0xD0 + k, "literal", 6144) for k in range(3)]
    streams += [Stream(0xD3, encode_lz4(binary(rng, 500))), Stream(0xD4, encode_lz4(binary(rng, 400)))]
    assert all(len(stream.data) > 256 for stream in streams[3:])
    write_case("status_latency", streams, 25)


def case_core_reset_config():
    rng = random.Random(26)
    # Each probe errors with the window written during the reset and passes with the one before it
    streams = [window_probe(rng, 0xE0, 3000, 1000), window_probe(rng, 0xE1, 3000, 1000, fmt=SNAPPY)]
    for stream in streams:
        assert stream.cause == 1 and decode(stream.data, stream.fmt, 40000).error is None
        differs_by_format(stream)
    streams.append(background(rng, 0xE2, 1536))
    write_case("core_reset_config", streams, 26)


def short_run(rng, ident, literals, lengths, offsets, size=8000):
    """Short tokens up to size output bytes, behind 32 literals that warm the stream up."""
    items = [("lit", text(rng, 32)), ("copy", 16, 4)]
    produced = 36
    while produced < size:
        count = rng.randint(*literals)
        length = rng.randint(*lengths)
        offset = rng.randint(offsets[0], min(offsets[1], produced + count))
        items += [("lit", text(rng, count)), ("copy", offset, length)]
        produced += count + length
    items.append(("lit", text(rng, 5)))
    return Stream(ident, build_lz4(items))


def case_short_tokens():
    rng = random.Random(27)
    # Two rounds of one stream a lane, side by side: the lane's short-token
    # mix (one literal and a 4-byte match at offsets 1 to 15), 0 to 4
    # literals with matches of 4 to 8 bytes, and both again at offsets beyond
    # the word being built
    streams = []
    for first in (0xF0, 0xF4):
        streams += [short_run(rng, first, (1, 1), (4, 4), (1, 15)), short_run(rng, first + 1, (0, 4), (4, 8), (1, 15)),
                    short_run(rng, first + 2, (1, 1), (4, 4), (16, 255)),
                    short_run(rng, first + 3, (0, 4), (4, 8), (16, 4096))]
    assert all(stream.cause is None and len(stream.output) >= 8000 for stream in streams)
    write_case("short_tokens", streams, 27)


def case_late_free_eco2():
    rng = random.Random(28)
    # W stays open on lane 0. Each A_n fails at a zero offset in its first
    # beat, so its last out beat leaves long before its in_last beat of n
    # bytes; B, C and D follow on lanes 1 to 3 and E waits for a free lane
    streams = [Stream(0x10, encode_lz4(binary(rng, 400)))]
    streams += [Stream(0x12 + k, encode_lz4(binary(rng, 200))) for k in range(4)]
    head = build_lz4([("lit", text(rng, 40)), ("copy", 8, 6), ("lit", text(rng, 4)), ("copy", 0, 8)])
    assert len(head) < 64
    for size in range(1, 65):
        filler = text(rng, 11 * LINE + size - len(head))
        streams.append(Stream(0x11, head + filler))
    assert all(len(stream.data) > 3 * LINE and stream.cause is None for stream in streams[:5])
    assert all(stream.cause == 0 and len(stream.data) == 11 * LINE + size
               for size, stream in enumerate(streams[5:], 1))
    write_case("late_free_eco2", streams, 28)


def literal_run_stream(rng, ident, prefix, run, spacing):
    """Prefix literals and a 4-byte match at offset 1, then one literal run and 3 final literals."""
    return Stream(ident, build_lz4([("lit", text(rng, prefix)), ("copy", 1, 4), ("lit", text(rng, run)),
                                    ("lit", text(rng, 3))]), lead=prefix + 4, spacing=spacing)


def case_literal_rate_eco2():
    rng = random.Random(29)
    # Four streams a set, one per lane, whose prefixes set the alignment of
    # the four literal runs. Each set goes twice: released together, so the
    # fetch unit binds the lanes in consecutive cycles, and with first beats
    # two cycles apart, so every lane is bound in the same phase of
    # in_lane_space. A dispatcher whose busy lanes show space in every other
    # cycle from their binding on keeps all four in that phase, and the
    # engine then falls to one beat every two cycles.
    sets = [(28, 26, 33, 10), (16, 21, 34, 3), (12, 12, 12, 12)]
    sets += [tuple(rng.randint(1, 64) for _ in range(4)) for _ in range(3)]
    streams = []
    for spacing in (0, 2):
        for prefixes in sets:
            for lane, prefix in enumerate(prefixes):
                ident = 0x20 + len(streams) % 32
                streams.append(literal_run_stream(rng, ident, prefix, 8192, spacing if lane < 3 else 0))
    assert all(stream.cause is None for stream in streams)
    write_case("literal_rate_eco2", streams, 29)


def case_relay_error_eco2():
    rng = random.Random(30)
    # One stream at a time on lane 0: literals and a match, a zero offset
    # later in beat 0, whole beats, then a short beat with in_last low
    streams = []
    for literals in (44, 52):
        for short_beat in range(1, 9):
            for count in (1, 63):
                head = build_lz4([("lit", text(rng, literals)), ("copy", 12, 5), ("lit", text(rng, 2)),
                                  ("copy", 0, 8)])
                assert len(head) < 64
                data = head + text(rng, (short_beat + 3) * LINE - len(head))
                stream = Stream(0x30 + len(streams) % 16, data, short=(short_beat, count))
                assert stream.cause == 3 and len(stream.output) == literals + 7
                streams.append(stream)
    write_case("relay_error_eco2", streams, 30)


def case_lane_cases_eco2():
    rng = random.Random(31)
    # One stream at a time on lane 0, each failing stream followed by a clean
    # one. LZ4 first: the token f0 with a literal-length field of n bytes of
    # ff, its closing byte and 100 literals, cut by in_last inside the run.
    # The fetch unit pauses after the beat that holds the closing byte, so the
    # literals in that beat meet the flush bound.
    streams = []
    for size in (16, 256, 1024):
        data = b"\xf0" + b"\xff" * size + bytes([rng.randint(0, 254)]) + text(rng, 100)
        streams.append(Stream(0x40 + len(streams), data, gaps=[(size + 1) // LINE]))
        streams.append(Stream(0x40 + len(streams), encode_lz4(text(rng, 300))))

    # Snappy: the literal tag fc with the length bytes ff ff ff ff (2^32),
    # n literals and in_last
    for count in (1, 15, 47, 64, 200):
        data = varint(1 << 32) + b"\xfc\xff\xff\xff\xff" + binary(rng, count)
        streams.append(Stream(0x40 + len(streams), data, fmt=SNAPPY))
        streams.append(Stream(0x40 + len(streams), encode_snappy(text(rng, 300)), fmt=SNAPPY))

    for failing, clean in zip(streams[::2], streams[1::2]):
        assert failing.cause == 3 and len(failing.output) in (1, 15, 47, 64, 100, 200) and clean.cause is None
    assert all(stream.gaps[0][1] > 0 for stream in streams[:6:2])
    write_case("lane_cases_eco2", streams, 31)


def case_round_robin_eco3():
    rng = random.Random(32)
    # Fourteen LZ4 streams of one literal run each, started one after another
    # as lanes show free, for the packer's order under a slow write-back unit
    streams = [Stream(0x50 + k, build_lz4([("lit", text(rng, rng.randint(3000, 4000)))])) for k in range(14)]
    assert all(stream.cause is None and 3000 <= len(stream.output) <= 4000 for stream in streams)
    write_case("round_robin_eco3", streams, 32)


def case_literal_rate_eco3():
    rng = random.Random(33)
    # Four literal runs a set, as in literal_rate_eco2, at many more
    # alignments: random prefixes of 1 to 64 bytes, and first beats released
    # together or 1 to 3 cycles apart, which bind the lanes in every phase of
    # the dispatcher's and the packer's cycles
    streams = []
    for _ in range(120):
        for lane in range(4):
            spacing = rng.choice((0, 1, 2, 3)) if lane < 3 else 0
            ident = 0x20 + len(streams) % 32
            streams.append(literal_run_stream(rng, ident, rng.randint(1, 64), 6144, spacing))
    assert all(stream.cause is None for stream in streams)
    write_case("literal_rate_eco3", streams, 33)


def failing_copy(rng, fmt):
    """A stream whose first element is a copy before the stream's first byte, or for Snappy also beyond the
    window, followed by 1 to 9 bytes that the lane drops."""
    length = rng.randint(4, 18)
    if fmt == LZ4:
        head = bytes([min(length - 4, 15)]) + rng.randint(1, 65535).to_bytes(2, "little")
        if length - 4 >= 15:
            head += bytes([length - 19])
    elif rng.randint(0, 1):
        head = varint(length) + bytes([(length - 1) << 2 | 2]) + rng.randint(1, 65535).to_bytes(2, "little")
    else:
        head = varint(length) + bytes([(length - 1) << 2 | 3]) + rng.randint(65537, 1 << 20).to_bytes(4, "little")
    return head + binary(rng, rng.randint(1, 9))


def case_lane_cases_eco3():
    rng = random.Random(34)
    # Chains of streams that run one after another on lane 0, each presented
    # right behind the in_last beat of the one before, so that it waits for
    # the lane to be freed and enters it at once. Each chain ends in a clean
    # stream whose first match byte is held to the same stream's figure on a
    # drained lane. The lone clean streams come first and give that figure.
    clean = {
        "one word": (bytes.fromhex("4f61626364030000206566"), LZ4, 4),
        "two words": (b"\xf2\x02" + text(rng, 17) + bytes.fromhex("050030") + text(rng, 3), LZ4, 17),
        "Snappy, two words": (varint(26) + bytes([16 << 2]) + text(rng, 17) + bytes([(6 - 4) << 2 | 1, 5]) + b"\x08" +
                              text(rng, 3), SNAPPY, 17),
    }

    # LZ4 streams that fail at a copy before the stream's first byte with
    # bytes after it in their word, one behind whole dropped words, and one
    # with a byte-less stream between
    copy_before_start = bytes.fromhex("05140001020304")
    lz4_chains = [("one word", [copy_before_start]), ("one word", [copy_before_start] * 2),
                  ("one word", [copy_before_start] * 3),
                  ("two words", [bytes.fromhex("00ffff") + binary(rng, 20)]),
                  ("one word", [bytes.fromhex("00ffff00010201010102"), b"\x00"])]

    # LZ4 streams cut at in_last inside a literal-length field, inside a
    # match-length field, and inside a long match-length field after output
    # bytes that have all been sent
    lz4_chains += [("two words", [bytes.fromhex("f0ffffffff")]), ("one word", [bytes.fromhex("f0ffffffff")]),
                   ("two words", [bytes.fromhex("0f0500") + b"\xff" * 6]),
                   ("two words", [b"\x4f" + text(rng, 4) + bytes.fromhex("0300") + b"\xff" * 40]),
                   ("two words", [bytes.fromhex("f0ffffffff"), bytes.fromhex("0f0500ffff")])]

    # Snappy streams cut inside a short literal's bytes, inside the varint
    # and inside a literal's length byte
    snappy_chains = [("Snappy, two words", [bytes.fromhex("0408")]), ("Snappy, two words", [bytes.fromhex("8081")]),
                     ("Snappy, two words", [bytes.fromhex("04f005")]),
                     ("Snappy, two words", [bytes.fromhex("0408"), bytes.fromhex("8081"), bytes.fromhex("04f005")])]

    # Random chains of one to six failing copies
    for _ in range(4):
        lz4_chains.append(("one word", [failing_copy(rng, LZ4) for _ in range(rng.randint(1, 6))]))
        snappy_chains.append(("Snappy, two words", [failing_copy(rng, SNAPPY) for _ in range(rng.randint(1, 6))]))

    streams = []
    lone = {}
    for name, (data, fmt, lead) in clean.items():
        lone[name] = len(streams)
        streams.append(Stream(0x60 + len(streams), data, fmt=fmt, lead=lead))
    for chains in (lz4_chains, snappy_chains):
        for name, failing in chains:
            data, fmt, lead = clean[name]
            for k, stream_data in enumerate(failing):
                streams.append(Stream(0x60 + len(streams) % 32, stream_data, fmt=fmt, chained=k > 0))
                assert streams[-1].cause in (1, 2, 3) or stream_data == b"\x00"
            streams.append(Stream(0x60 + len(streams) % 32, data, fmt=fmt, lead=lead, chained=True,
                                  reference=lone[name]))
            assert streams[-1].cause is None
    write_case("lane_cases_eco3", streams, 34)

def failed_behind_commands(rng, ident, input_bytes, short_tokens=12):
    """A 4,000-byte copy, short tokens enough to fill the lane's command queue, a zero offset, then filler.

    A lane that judges each copy as its parser issues it drops the rest of a
    stream as soon as the failing copy is issued. Behind the short tokens the
    failing copy waits in the parser until the long copy has nearly left, so
    the rest of the stream is queued in the input FIFO when the error end
    leaves and the lane is freed ahead of its discards.
    """
    items = [("lit", text(rng, 16)), ("copy", 16, 4000)]
    for _ in range(short_tokens):
        items += [("lit", text(rng, 1)), ("copy", rng.randint(1, 4), 4)]
    items += [("lit", text(rng, 8)), ("copy", 0, 8)]
    head = build_lz4(items)
    assert len(head) < 2 * LINE
    stream = Stream(ident, head + text(rng, input_bytes - len(head)))
    assert stream.cause == 0 and len(stream.output) == 4024 + 5 * short_tokens
    return stream


def case_freed_lane_eco3():
    rng = random.Random(35)
    streams = []
    # As case_freed_lane, with the failing copy behind the short tokens
    for input_bytes, first in ((2048, 0x10), (4096, 0x15)):
        streams.append(failed_behind_commands(rng, first, input_bytes))
        streams += [Stream(first + 1 + k, encode_lz4(binary(rng, 250))) for k in range(3)]
        streams.append(Stream(first + 4, encode_lz4(text(rng, 40))))
        assert len(streams[-1].data) <= 64 and streams[-1].cause is None
    write_case("freed_lane_eco3", streams, 35)


def main(folder=None):
    global FOLDER
    if folder is not None:
        FOLDER = pathlib.Path(folder)
    case_workload()
    case_rule()
    case_gaps()
    case_short_beat()
    case_early_error()
    case_core_reset()
    case_ring_reset()
    case_ring_frames()
    case_backpressure()
    case_formats()
    case_mixed()
    case_freed_lane()
    case_format_bind()
    case_status_latency()
    case_core_reset_config()
    case_short_tokens()
    case_late_free_eco2()
    case_literal_rate_eco2()
    case_relay_error_eco2()
    case_lane_cases_eco2()
    case_round_robin_eco3()
    case_literal_rate_eco3()
    case_lane_cases_eco3()
    case_freed_lane_eco3()


if __name__ == "__main__":
    main(*sys.argv[1:])
