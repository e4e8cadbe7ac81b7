"""Reference model of one decompression lane: LZ4 block and Snappy raw decoders
with the lane's error rules, plain compressors and directed stream builders.

The decoder returns the bytes that the lane writes before it stops. A token
with a bad offset (zero, above the window or above 65,536, or before the
stream's first byte) outputs its own literals and none of its match bytes. A window
above 65,536 acts as 65,536, the size of the history. A stream cut inside a
token outputs every literal byte that it still holds, because the lane streams
literals as they arrive. A token that is cut off is reported as truncated
even when its offset is also bad.
"""

from dataclasses import dataclass, field
from typing import NamedTuple

LZ4 = 0
SNAPPY = 1

OFFSET_ZERO = 0
OFFSET_ABOVE_WINDOW = 1
OFFSET_BEFORE_START = 2
TRUNCATED = 3

HISTORY_LIMIT = 65536
WINDOW_LIMIT = 0x1FFFF


class Token(NamedTuple):
    start: int
    end: int
    literals: int
    offset: int
    length: int


@dataclass
class Result:
    output: bytes = b""
    error: int | None = None
    tokens: list = field(default_factory=list)


class Truncated(Exception):
    pass


def _offset_cause(offset, window, produced):
    if offset == 0:
        return OFFSET_ZERO
    if offset > window or offset > HISTORY_LIMIT:
        return OFFSET_ABOVE_WINDOW
    if offset > produced:
        return OFFSET_BEFORE_START
    return None


def _copy(out, offset, length):
    if offset >= length:
        start = len(out) - offset
        out += out[start:start + length]
        return
    for _ in range(length):
        out.append(out[-offset])


class _Reader:
    def __init__(self, data):
        self.data = data
        self.pos = 0

    def left(self):
        return len(self.data) - self.pos

    def byte(self):
        if self.pos >= len(self.data):
            raise Truncated
        value = self.data[self.pos]
        self.pos += 1
        return value

    def little(self, size):
        if self.left() < size:
            raise Truncated
        value = int.from_bytes(self.data[self.pos:self.pos + size], "little")
        self.pos += size
        return value

    def literals(self, out, count):
        take = min(count, self.left())
        out += self.data[self.pos:self.pos + take]
        self.pos += take
        if take < count:
            raise Truncated


def _lz4_length(reader, base):
    if base != 15:
        return base
    total = base
    while True:
        extra = reader.byte()
        total += extra
        if extra != 255:
            return total


def _decode_lz4(reader, window, out, tokens):
    while reader.left():
        start = reader.pos
        token = reader.byte()
        literals = _lz4_length(reader, token >> 4)
        reader.literals(out, literals)
        if not reader.left():
            tokens.append(Token(start, reader.pos, literals, 0, 0))
            return None
        offset = reader.little(2)
        length = _lz4_length(reader, token & 15) + 4
        tokens.append(Token(start, reader.pos, literals, offset, length))
        cause = _offset_cause(offset, window, len(out))
        if cause is not None:
            return cause
        _copy(out, offset, length)
    return None


def _decode_snappy(reader, window, out, tokens):
    while reader.byte() & 0x80:
        pass
    while reader.left():
        start = reader.pos
        tag = reader.byte()
        kind = tag & 3
        if kind == 0:
            literals = tag >> 2
            if literals >= 60:
                literals = reader.little(literals - 59)
            literals += 1
            reader.literals(out, literals)
            tokens.append(Token(start, reader.pos, literals, 0, 0))
            continue
        if kind == 1:
            length = 4 + ((tag >> 2) & 7)
            offset = ((tag >> 5) << 8) | reader.byte()
        else:
            length = (tag >> 2) + 1
            offset = reader.little(2 if kind == 2 else 4)
        tokens.append(Token(start, reader.pos, 0, offset, length))
        cause = _offset_cause(offset, window, len(out))
        if cause is not None:
            return cause
        _copy(out, offset, length)
    return None


def decode(data: bytes, fmt: int, window: int = 65535) -> Result:
    """Decode one stream as the lane does, with cfg_window = window."""
    if fmt not in (LZ4, SNAPPY):
        raise ValueError(f"unknown format {fmt}")
    if not 0 <= window <= WINDOW_LIMIT:
        raise ValueError(f"window {window} is not a 17-bit value")
    reader = _Reader(bytes(data))
    out = bytearray()
    tokens = []
    try:
        if fmt == LZ4:
            error = _decode_lz4(reader, window, out, tokens)
        else:
            error = _decode_snappy(reader, window, out, tokens)
    except Truncated:
        error = TRUNCATED
    return Result(bytes(out), error, tokens)


# Directed builders

def _lz4_extension(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def _lz4_sequence(literals, offset=None, length=None):
    out = bytearray()
    literal_nibble = min(len(literals), 15)
    match_nibble = 0
    if offset is not None:
        if length < 4:
            raise ValueError(f"LZ4 match length {length} is below 4")
        if not 0 <= offset <= 0xFFFF:
            raise ValueError(f"LZ4 offset {offset} does not fit two bytes")
        match_nibble = min(length - 4, 15)
    out.append(literal_nibble << 4 | match_nibble)
    if literal_nibble == 15:
        out += _lz4_extension(len(literals) - 15)
    out += literals
    if offset is not None:
        out += offset.to_bytes(2, "little")
        if match_nibble == 15:
            out += _lz4_extension(length - 19)
    return out


def build_lz4(seq) -> bytes:
    """LZ4 block from ("lit", bytes), ("copy", offset, length) and ("raw", bytes).

    Literals gather into the next copy's sequence. Trailing literals become a
    literals-only last sequence; a list that ends with a copy ends on that
    match, and an empty list gives the one-byte empty block. Raw bytes are
    appended as they stand, after any gathered literals as their own sequence.
    """
    out = bytearray()
    pending = bytearray()
    emitted = False
    for item in seq:
        if item[0] == "lit":
            pending += item[1]
        elif item[0] == "copy":
            out += _lz4_sequence(pending, item[1], item[2])
            pending = bytearray()
            emitted = True
        elif item[0] == "raw":
            if pending:
                out += _lz4_sequence(pending)
                pending = bytearray()
            out += item[1]
            emitted = True
        else:
            raise ValueError(f"unknown item {item[0]!r}")
    if pending or not emitted:
        out += _lz4_sequence(pending)
    return bytes(out)


def varint(value):
    out = bytearray()
    while True:
        low = value & 0x7F
        value >>= 7
        if value:
            out.append(low | 0x80)
        else:
            out.append(low)
            return bytes(out)


def _snappy_literal(literals, extra=None):
    count = len(literals) - 1
    if count < 0:
        raise ValueError("a Snappy literal holds at least one byte")
    if extra is None:
        extra = 0 if count < 60 else (count.bit_length() + 7) // 8
    if extra == 0:
        if count >= 60:
            raise ValueError(f"literal of {count + 1} bytes needs length bytes")
        return bytes([count << 2]) + literals
    if not 1 <= extra <= 4 or count >= 1 << (8 * extra):
        raise ValueError(f"literal of {count + 1} bytes in {extra} length bytes")
    return bytes([(59 + extra) << 2]) + count.to_bytes(extra, "little") + literals


def _snappy_copy(offset, length, kind):
    if kind == 1:
        if not 4 <= length <= 11 or not 0 <= offset < 2048:
            raise ValueError(f"tag 01 cannot hold offset {offset}, length {length}")
        return bytes([(offset >> 8) << 5 | (length - 4) << 2 | 1, offset & 0xFF])
    if not 1 <= length <= 64:
        raise ValueError(f"copy length {length} outside 1 to 64")
    if kind == 2:
        if not 0 <= offset <= 0xFFFF:
            raise ValueError(f"tag 10 cannot hold offset {offset}")
        return bytes([(length - 1) << 2 | 2]) + offset.to_bytes(2, "little")
    if kind == 3:
        return bytes([(length - 1) << 2 | 3]) + offset.to_bytes(4, "little")
    raise ValueError(f"unknown copy kind {kind}")


def _snappy_copies(offset, length, kind=None):
    out = bytearray()
    while length > 0:
        if kind is not None:
            piece = length if kind == 1 else min(length, 64)
            piece_kind = kind
        else:
            piece = min(length, 64)
            if length - piece and length - piece < 4:
                piece = length - 4
            if 4 <= piece <= 11 and offset < 2048:
                piece_kind = 1
            elif offset <= 0xFFFF:
                piece_kind = 2
            else:
                piece_kind = 3
        out += _snappy_copy(offset, piece, piece_kind)
        length -= piece
    return out


def build_snappy(seq, length=None) -> bytes:
    """Snappy raw stream from ("lit", bytes[, extra]), ("copy", offset, length[, kind])
    and ("raw", bytes).

    extra forces the number of literal length bytes (0 to 4) and kind the copy
    tag (1, 2 or 3); otherwise the shortest form is used and copies longer than
    64 bytes are split. The preamble holds length, or by default the decoded
    length that the items describe.
    """
    body = bytearray()
    total = 0
    for item in seq:
        if item[0] == "lit":
            if item[1]:
                body += _snappy_literal(bytes(item[1]), item[2] if len(item) > 2 else None)
            total += len(item[1])
        elif item[0] == "copy":
            body += _snappy_copies(item[1], item[2], item[3] if len(item) > 3 else None)
            total += item[2]
        elif item[0] == "raw":
            body += item[1]
        else:
            raise ValueError(f"unknown item {item[0]!r}")
    return varint(total if length is None else length) + bytes(body)


# Compressors

def _matches(data, max_offset, min_match, limit):
    """Greedy matcher: yields (literal start, match start, offset, length)."""
    table = {}
    pos = 0
    anchor = 0
    end = len(data)
    while pos + min_match <= limit:
        key = data[pos:pos + min_match]
        candidate = table.get(key)
        table[key] = pos
        if candidate is None or pos - candidate > max_offset:
            pos += 1
            continue
        length = min_match
        while pos + length < end and data[candidate + length] == data[pos + length]:
            length += 1
        yield anchor, pos, pos - candidate, length
        for index in range(pos + 1, min(pos + length, limit)):
            table[data[index:index + min_match]] = index
        pos += length
        anchor = pos


def encode_lz4(data: bytes, max_offset: int = 65535, min_match: int = 4) -> bytes:
    """Plain greedy LZ4 block compressor that keeps the format's end-of-block rules."""
    data = bytes(data)
    seq = []
    anchor = 0
    # a match starts at least 12 bytes and ends at least 5 bytes before the end
    if len(data) >= 13:
        limit = len(data) - 12
        for anchor_at, pos, offset, length in _matches(data, max_offset, min_match, limit + min_match):
            length = min(length, len(data) - 5 - pos)
            if length < 4:
                break
            seq.append(("lit", data[anchor_at:pos]))
            seq.append(("copy", offset, length))
            anchor = pos + length
            if anchor > limit:
                break
    seq.append(("lit", data[anchor:]))
    return build_lz4(seq)


def encode_snappy(data: bytes, max_offset: int = 65535, min_match: int = 4) -> bytes:
    """Plain greedy Snappy raw compressor."""
    data = bytes(data)
    seq = []
    anchor = 0
    for anchor_at, pos, offset, length in _matches(data, max_offset, min_match, len(data)):
        seq.append(("lit", data[anchor_at:pos]))
        seq.append(("copy", offset, length))
        anchor = pos + length
    seq.append(("lit", data[anchor:]))
    return build_snappy(seq)


def stream_length(seq) -> int:
    """Decoded length that a builder list describes, ignoring raw items."""
    return sum(len(item[1]) if item[0] == "lit" else item[2] for item in seq if item[0] != "raw")
