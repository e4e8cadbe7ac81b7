import random

import lz4.block
import snappy

from lzd_model import LZ4, SNAPPY, decode, encode_lz4, encode_snappy


def sample(size, seed):
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < size:
        if rng.random() < 0.3 and len(out) > 8:
            start = rng.randrange(len(out) - 4)
            out += out[start:start + rng.randrange(4, 40)]
        else:
            out.append(rng.randrange(256))
    return bytes(out[:size])


def test_decoder_reads_library_streams():
    for seed, size in enumerate((1, 15, 300, 5000, 66000)):
        data = sample(size, seed)
        assert decode(lz4.block.compress(data, store_size=False), LZ4).output == data
        assert decode(lz4.block.compress(data, store_size=False, mode="high_compression"), LZ4).output == data
        assert decode(snappy.compress(data), SNAPPY).output == data


def test_library_reads_compressor_streams():
    for seed, size in enumerate((1, 13, 300, 5000, 66000)):
        data = sample(size, seed + 10)
        assert lz4.block.decompress(encode_lz4(data), uncompressed_size=len(data)) == data
        assert snappy.uncompress(encode_snappy(data)) == data
