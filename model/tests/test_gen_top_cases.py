import pathlib

import gen_top_cases
from lzd_model import SNAPPY, build_snappy, decode

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def test_case_files_match_their_generator(tmp_path):
    saved = gen_top_cases.FOLDER
    try:
        gen_top_cases.main(tmp_path)
    finally:
        gen_top_cases.FOLDER = saved
    written = sorted(path.name for path in tmp_path.glob("top_*.hex"))
    assert written == sorted(path.name for path in CASES.glob("top_*.hex"))
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_snappy_items_give_the_size_asked_for():
    rng = gen_top_cases.random.Random(5)
    for size in (1, 4, 17, 300, 1500):
        items = gen_top_cases.snappy_items(rng, size, 3000)
        result = decode(build_snappy(items), SNAPPY, 3000)
        assert result.error is None
        assert len(result.output) == size
