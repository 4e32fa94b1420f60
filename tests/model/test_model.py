import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dru_model as model
import gen_cases
from dru_model import Literal, Match


def text_segment(seed):
    rng = random.Random(seed)
    return gen_cases.TextSource(rng).page()[1]


def random_segment(seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(model.SEGMENT_BYTES))


def stream_of(*tokens):
    return b"".join(model.token_bytes(token) for token in tokens)


def filler(length, seed=0):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def literals(length, seed=0):
    data = filler(length, seed)
    return [Literal(data[index:index + 128]) for index in range(0, length, 128)]


# TOKEN FORMAT

@pytest.mark.parametrize("token, expected", [
    (Literal(b"A"), b"\x00A"),
    (Literal(bytes(128)), b"\x7f" + bytes(128)),
    (Match(3, 1), b"\x80\x00"),
    (Match(34, 1024), b"\xff\xff"),
    (Match(10, 300), b"\x9d\x2b"),
])
def test_token_bytes(token, expected):
    assert model.token_bytes(token) == expected


@pytest.mark.parametrize("token", [Literal(b""), Literal(bytes(129)), Match(2, 1), Match(35, 1),
                                   Match(3, 0), Match(3, 1025)])
def test_token_limits(token):
    with pytest.raises(ValueError):
        model.check_token(token)


def test_overlapping_match_repeats():
    tail = literals(1024 - 10)
    decoded = model.decode(stream_of(Literal(b"ab"), Match(8, 2), *tail))
    assert decoded.error is None
    assert decoded.data[:10] == b"ababababab"


# ENCODER AND DECODER

@pytest.mark.parametrize("make, seed", [(text_segment, 1), (text_segment, 2), (random_segment, 3),
                                        (lambda seed: bytes(1024), 0),
                                        (lambda seed: gen_cases.record_data(random.Random(seed)), 4),
                                        (lambda seed: gen_cases.run_data(random.Random(seed)), 5)])
@pytest.mark.parametrize("limits", [{}, {"min_match": 8, "min_distance": 8}])
def test_round_trip(make, seed, limits):
    data = make(seed)
    tokens = model.compress(data, **limits)
    stream = model.pack_tokens(tokens)
    decoded = model.decode(stream)
    assert decoded.error is None
    assert decoded.data == data
    assert decoded.tokens == tokens
    assert decoded.stream_used == len(stream)
    for token in tokens:
        if isinstance(token, Match):
            assert token.length >= limits.get("min_match", 3)
            assert limits.get("min_distance", 1) <= token.distance <= 1024


def test_encoder_is_greedy():
    data = bytearray(filler(1024, 7))
    data[100:134] = data[10:44]
    data[200:210] = data[150:160]
    tokens = model.compress(bytes(data))
    matches = [token for token in tokens if isinstance(token, Match)]
    assert Match(34, 90) in matches
    assert Match(10, 50) in matches


def test_zero_segment_fits_one_chunk():
    stored = model.store_segment(bytes(1024))
    assert not stored.raw
    assert stored.chunks == 1


def test_incompressible_segment_is_raw():
    stored = model.store_segment(random_segment(9))
    assert stored.raw
    assert stored.chunks == 16


def test_padding_is_ignored():
    stream = stream_of(*literals(1024)) + b"\x80\xff\x05"
    decoded = model.decode(stream)
    assert decoded.error is None
    assert decoded.stream_used == len(stream) - 3


# MALFORMED STREAMS

def reach(position):
    """Tokens that produce exactly position bytes, ending with a literal run."""
    if position == 0:
        return []
    return literals(position, position)


MALFORMED = [
    # distance beyond the bytes produced
    ("distance at 0", stream_of(Match(3, 1)), model.ERROR_DISTANCE, 0),
    ("distance at 63", stream_of(*reach(63), Match(5, 64)), model.ERROR_DISTANCE, 63),
    ("distance at 64", stream_of(*reach(64), Match(5, 65)), model.ERROR_DISTANCE, 64),
    ("distance 1024 at 1000", stream_of(*reach(1000), Match(5, 1024)), model.ERROR_DISTANCE, 1000),
    ("distance at 1023", stream_of(*reach(1023), Match(3, 1024)), model.ERROR_DISTANCE, 1023),
    # token past 1,024 bytes
    ("literal past the end", stream_of(*reach(1000), Literal(bytes(25))), model.ERROR_OVERRUN, 1000),
    ("literal one past", stream_of(*reach(897), Literal(bytes(128))), model.ERROR_OVERRUN, 897),
    ("match one past", stream_of(*reach(1022), Match(3, 5)), model.ERROR_OVERRUN, 1022),
    ("match past at 960", stream_of(*reach(960), Match(34, 5), Match(34, 5), Match(34, 5)),
     model.ERROR_OVERRUN, 1028 - 34),
    # stream ends early
    ("empty stream", b"", model.ERROR_TRUNCATED, 0),
    ("ends at a token boundary", stream_of(*reach(192)), model.ERROR_TRUNCATED, 192),
    ("ends inside a literal", stream_of(*reach(60), Literal(bytes(20)))[:-12], model.ERROR_TRUNCATED, 68),
    ("ends after a literal header", stream_of(*reach(128))[:-128], model.ERROR_TRUNCATED, 0),
    ("ends inside a match", stream_of(*reach(130), Match(3, 1))[:-1], model.ERROR_TRUNCATED, 130),
]


@pytest.mark.parametrize("name, stream, error, position", MALFORMED, ids=[case[0] for case in MALFORMED])
def test_malformed_position(name, stream, error, position):
    decoded = model.decode(stream)
    assert decoded.error == error
    assert decoded.position == position
    assert decoded.poison_line == position // 64


def test_malformed_keeps_good_lines():
    good = stream_of(*reach(200))
    decoded = model.decode(good + stream_of(Match(4, 201)))
    assert decoded.poison_line == 3
    assert decoded.data[:200] == b"".join(token.data for token in reach(200))


@pytest.mark.parametrize("position, line", [(0, 0), (63, 0), (64, 1), (65, 1), (959, 14), (960, 15),
                                            (1023, 15)])
def test_poison_line_boundaries(position, line):
    decoded = model.decode(stream_of(*reach(position), Match(3, position + 1)))
    assert decoded.poison_line == line


@pytest.mark.parametrize("position", [1, 64, 1000])
def test_distance_equal_to_position_is_good(position):
    decoded = model.decode(stream_of(*reach(position), Match(3, position), *literals(1021 - position)))
    assert decoded.error is None


def test_token_ending_at_1024_is_good():
    assert model.decode(stream_of(*reach(990), Match(34, 990))).error is None
    assert model.decode(stream_of(*reach(896), Literal(bytes(128)))).error is None


# METADATA ENTRY

def test_entry_fields():
    entry = model.Entry(0x2_8765_4321, (1, 16, 31, 0), (False, True, False, True), 0x2A)
    value = model.pack_entry(entry)
    assert value & (1 << 34) - 1 == 0x2_8765_4321
    assert value >> 34 & 0x1F == 1
    assert value >> 39 & 0x1F == 16
    assert value >> 44 & 0x1F == 31
    assert value >> 49 & 0x1F == 0
    assert value >> 54 & 0xF == 0b1010
    assert value >> 58 == 0x2A
    assert model.unpack_entry(value) == entry


def test_entry_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        value = rng.getrandbits(64)
        assert model.pack_entry(model.unpack_entry(value)) == value


def test_segment_address_uses_the_fields_as_written():
    entry = model.Entry(1000, (0, 20, 16, 3), (False, False, True, False))
    assert [model.segment_address(entry, seg) for seg in range(4)] == [1000, 1000, 1020, 1036]
    assert [model.segment_chunks(entry, seg) for seg in range(4)] == [1, 16, 16, 3]


def test_raw_segment_reads_16_chunks():
    entry = model.Entry(0, (0, 5, 31, 16), (True, True, True, True))
    assert [model.segment_chunks(entry, seg) for seg in range(4)] == [16] * 4


def test_segment_address_wraps():
    entry = model.Entry((1 << 34) - 4, (3, 2, 1, 1))
    assert [model.segment_address(entry, seg) for seg in range(4)] == [(1 << 34) - 4, (1 << 34) - 1, 1, 2]


def test_table_address():
    assert model.table_unit(0x7000, 0) == 0x7000
    assert model.table_unit(0x7000, 8191) == 0x73FF
    assert model.table_unit((1 << 34) - 1, 8) == 0
    dram = model.Dram()
    entry = model.Entry(0x123, (1, 2, 3, 4))
    dram.write_entry(0x7000, 13, entry)
    unit = dram.read(0x7001)
    assert int.from_bytes(unit[40:48], "little") == model.pack_entry(entry)
    assert dram.read_entry(0x7000, 13) == entry
    assert dram.read_entry(0x7000, 12) == model.Entry(0)


def test_read_segment_through_dram():
    dram = model.Dram()
    data = text_segment(4)
    stored = model.store_segment(data)
    short = stored.chunks - 2
    dram.write(0x100, stored.stream)
    dram.write(0x100 + short, stored.stream)
    dram.write_entry(0x7000, 5, model.Entry(0x100 - short, (short, short, 16, 0), (False, False, True, False)))
    whole = model.read_segment(dram, 0x7000, 5, 2)
    cut = model.read_segment(dram, 0x7000, 5, 1)
    assert whole.raw and whole.address == 0x100 + short and whole.chunks == 16
    assert cut.address == 0x100 and cut.chunks == short
    assert cut.error == model.ERROR_TRUNCATED
    assert cut.data[:64 * cut.poison_line] == data[:64 * cut.poison_line]


# METADATA CACHE

def test_cache_victim_rule():
    cache = model.MetadataCache()
    pages = [0x5A + 0x100 * index for index in range(6)]
    assert [cache.fill(page, model.Entry(page)) for page in pages[:4]] == [0, 1, 2, 3]
    assert all(cache.lookup(page) == model.Entry(page) for page in pages[:4])
    assert cache.fill(pages[4], model.Entry(pages[4])) == 0
    assert cache.lookup(pages[0]) is None
    cache.invalidate(pages[2])
    assert cache.fill(pages[5], model.Entry(pages[5])) == 2
    assert cache.fill(pages[0], model.Entry(pages[0])) == 1


def test_cache_never_holds_a_page_twice():
    cache = model.MetadataCache()
    cache.fill(7, model.Entry(1))
    with pytest.raises(AssertionError):
        cache.fill(7, model.Entry(2))


def test_unit_counts_hits_and_misses():
    dram = model.Dram()
    unit = model.ReferenceUnit(dram, 0x7000)
    for page in [0x5A + 0x100 * index for index in range(5)] + [0x5A, 0x15A, 0x45A]:
        unit.request(page, 0)
    assert unit.counters == dict(req=8, hit=1, miss=7, err=8, line=128)


# RESPONSE ORDER

def beats_of(tag, poison_line=16):
    result = model.SegmentResult(0, 0, 0, 1, False, bytes(1024), None, 1024, [])
    if poison_line < 16:
        result.error, result.position = model.ERROR_DISTANCE, 64 * poison_line
    return model.segment_beats(tag, result)


def interleave(first, second):
    out = []
    for line in range(16):
        out += first[2 * line:2 * line + 2] + second[2 * line:2 * line + 2]
    return out


def test_response_order_accepts_interleaved_lines():
    assert model.check_response_order(interleave(beats_of(1), beats_of(2, 5))) == []


@pytest.mark.parametrize("damage", ["split line", "line order", "last", "poison", "beat order"])
def test_response_order_rejects(damage):
    beats = interleave(beats_of(1), beats_of(2))
    if damage == "split line":
        beats[1], beats[2] = beats[2], beats[1]
    elif damage == "line order":
        beats[0:2], beats[4:6] = beats[4:6], beats[0:2]
    elif damage == "last":
        beats[-1] = model.Beat(**{**beats[-1].__dict__, "last": False})
    elif damage == "poison":
        beats[1] = model.Beat(**{**beats[1].__dict__, "poison": True})
    else:
        beats[0], beats[1] = beats[1], beats[0]
    assert model.check_response_order(beats) != []


# ENGINE RATE RULE

def test_segment_cycles():
    assert model.segment_cycles([], raw=True) == 32
    assert model.segment_cycles([Literal(bytes(8))] * 128, raw=False) == 128
    # tail and head share a piece: 3 + 5, then 3 + 5 again
    assert model.segment_cycles([Literal(bytes(3)), Literal(bytes(5))] * 2, raw=False) == 2
    # a third token waits for the next piece
    assert model.segment_cycles([Literal(bytes(2))] * 3, raw=False) == 2
    # short-distance matches come from the bypass and share pieces
    assert model.segment_cycles([Literal(bytes(4)), Match(3, 1), Match(5, 4)] * 2, raw=False) == 4
    # two far matches never share a piece
    tokens = [Literal(bytes(128)), Literal(bytes(96)), Match(4, 200), Match(4, 200)]
    assert model.segment_cycles(tokens, raw=False) == 16 + 12 + 2
    # a far match after a literal still shares the piece
    assert model.segment_cycles([Literal(bytes(128)), Literal(bytes(100)), Literal(bytes(4)), Match(4, 200)], raw=False) == 30


# CASE FILES

def read_hex(path, width):
    words = {}
    address = 0
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        if len(line) != width // 4:
            raise ValueError(f"{path.name}: word of {len(line)} digits")
        words[address] = int(line, 16)
        address += 1
    return words


CASES = [name for name, _, _ in gen_cases.CASES]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    for name, build, seed in gen_cases.CASES:
        build(random.Random(seed)).write(directory)
    return directory


@pytest.mark.parametrize("name", CASES)
def test_case_files_are_current(name, regenerated):
    for suffix in ("mem", "req", "exp"):
        committed = ROOT / "tests" / "cases" / f"{name}.{suffix}"
        assert committed.read_text() == (regenerated / f"{name}.{suffix}").read_text(), committed.name


@pytest.mark.parametrize("name", CASES)
def test_case_files_agree_with_the_model(name):
    folder = ROOT / "tests" / "cases"
    for suffix in ("mem", "req", "exp"):
        assert (folder / f"{name}.{suffix}").read_text().startswith("// generated by model/gen_cases.py\n")
    dram = model.Dram()
    for unit, word in read_hex(folder / f"{name}.mem", 512).items():
        assert unit < 32768
        dram.units[unit] = word.to_bytes(64, "little")
    requests = read_hex(folder / f"{name}.req", 64)
    lines = read_hex(folder / f"{name}.exp", 512)
    count = min(index for index, word in requests.items() if word >> 63)
    assert len(lines) == 16 * count
    for index in range(count):
        word = requests[index]
        result = model.read_segment(dram, 0x7000, word & 0xFFFFFFFF, word >> 32 & 3)
        assert word >> 34 & 0x1F == result.poison_line
        assert word >> 39 & 1 == result.raw
        for line in range(16):
            expected = result.line(line) if line < result.poison_line else bytes(64)
            assert lines[16 * index + line].to_bytes(64, "little") == expected


def case_results(name):
    _, build, seed = next(entry for entry in gen_cases.CASES if entry[0] == name)
    case = build(random.Random(seed))
    return case, case.results()


def test_workload_mix():
    case, results = case_results("workload")
    assert len(results) == 96 and len({page for page, _ in case.requests}) == 24
    assert sum(result.raw for result in results) == 24
    for result in results:
        assert result.error is None
        for token in result.tokens:
            if isinstance(token, Match) and not result.raw:
                assert 8 <= token.length <= 34 and 8 <= token.distance <= 1024


def test_sweep_covers_every_distance_and_alignment():
    _, results = case_results("sweep")
    seen = set()
    pairs = set()
    after_literal = set()
    for result in results:
        position = 0
        previous = None
        for token in result.tokens:
            if isinstance(token, Match):
                if token.distance <= 32:
                    seen.add((token.distance, position % 8))
                if isinstance(previous, Match) and previous.length in (3, 4) and token.length in (3, 4):
                    pairs.add(position % 8)
                if isinstance(previous, Literal) and token.length in (3, 4):
                    after_literal.add(position % 8)
            previous = token
            position += token.length
    assert seen == {(distance, alignment) for distance in range(1, 33) for alignment in range(8)}
    assert pairs == set(range(8))
    assert after_literal == set(range(8))


def test_malformed_covers_every_kind_at_line_boundaries():
    _, results = case_results("malformed")
    found = {(result.error, result.position) for result in results if result.error}
    kinds = {error for error, _ in found}
    assert kinds == {model.ERROR_DISTANCE, model.ERROR_OVERRUN, model.ERROR_TRUNCATED}
    for position in (0, 63, 64, 65, 128, 1023):
        assert (model.ERROR_DISTANCE, position) in found
    for position in (64, 128, 1023):
        assert (model.ERROR_TRUNCATED, position) in found
    assert sum(result.error is None for result in results) >= 10


def test_random_collides_in_one_set():
    case, results = case_results("random")
    assert len(results) == 128
    first = [page for page, _ in case.requests[:17]]
    assert len(set(first)) == 17 and len({page & 0xFF for page in first}) == 1
    assert len(set(case.requests)) < len(case.requests)
    assert all(result.error is None for result in results)
