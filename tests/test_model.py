import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ksd_model as model  # noqa: E402

EDGE_MODULI = [3, 5, (1 << 60) - 1, 0x0FFF_FFFF_FFFF_FFC5]


def residues_for(q, rng):
    values = [0, 1, q // 2, q // 2 + 1, q - 1, q, q + 1, model.MASK64]
    values += [rng.randrange(q) for _ in range(200)]
    values += [rng.getrandbits(64) for _ in range(50)]
    return values


# Digits

def test_example_of_the_digits_section():
    # The section's text says every digit is -1 here. Its three steps, and
    # c = d0 + d1 2^16 + d2 2^32 + d3 2^48, give d0 = -1 with zeros above.
    q = 0x0FFF_FFFF_FFFF_FFC5
    x = q - 1
    assert model.signed64(model.centered(x, q)) == -1
    assert model.digits(x, q) == [-1, 0, 0, 0]
    assert model.lane_word(x, q) == 0x0000_0000_0000_FFFF


@pytest.mark.parametrize("q", EDGE_MODULI + [random.Random(7).getrandbits(60) | 1])
def test_reconstruction_in_range(q):
    rng = random.Random(q)
    for x in residues_for(q, rng):
        if x >= q:
            continue
        c = model.signed64(model.centered(x, q))
        assert -q < 2 * c <= q
        d = model.digits(x, q)
        assert all(-(1 << 15) <= digit < (1 << 15) for digit in d)
        assert model.reconstruct(d) == c
        assert c % q == x


@pytest.mark.parametrize("q", EDGE_MODULI)
def test_out_of_range_follows_the_same_steps(q):
    rng = random.Random(q + 1)
    for x in residues_for(q, rng):
        d = model.digits(x, q)
        assert all(-(1 << 15) <= digit < (1 << 15) for digit in d)
        assert model.reconstruct(d) & model.MASK64 == model.centered(x, q)
        assert model.out_of_range(x, q) == (x >= q)


def test_edge_residues_of_modulus_three():
    assert model.digits(0, 3) == [0, 0, 0, 0]
    assert model.digits(1, 3) == [1, 0, 0, 0]
    assert model.digits(2, 3) == [-1, 0, 0, 0]
    # x = q: 3 > 1, so c = 0
    assert model.digits(3, 3) == [0, 0, 0, 0]
    # 2^64 - 1 - 3 = 2^64 - 4, read as -4
    assert model.digits(model.MASK64, 3) == [-4, 0, 0, 0]


def test_edge_residues_of_the_largest_modulus():
    q = (1 << 60) - 1
    assert model.signed64(model.centered(q // 2, q)) == q // 2
    assert model.signed64(model.centered(q // 2 + 1, q)) == -(q // 2)
    assert model.digits(q - 1, q) == [-1, 0, 0, 0]
    assert model.digits(q, q) == [0, 0, 0, 0]
    # 2^64 - 1 - q = 2^64 - 2^60, read as -2^60
    assert model.digits(model.MASK64, q) == [0, 0, 0, -4096]


def test_digit_boundaries_carry_into_the_next_digit():
    q = (1 << 60) - 1
    # 0x8000 is above the digit range, so it becomes -0x8000 plus a carry
    assert model.digits(0x8000, q) == [-0x8000, 1, 0, 0]
    assert model.digits(0x7FFF, q) == [0x7FFF, 0, 0, 0]
    assert model.digits(0xFFFF, q) == [-1, 1, 0, 0]


def test_lane_word_matches_the_digits():
    rng = random.Random(3)
    for _ in range(500):
        q = rng.getrandbits(60) | 1
        x = rng.getrandbits(64)
        word = model.lane_word(x, q)
        fields = [(word >> (16 * d)) & 0xFFFF for d in range(4)]
        assert [f - 0x10000 if f & 0x8000 else f for f in fields] == model.digits(x, q)


def test_valid_moduli():
    assert model.valid_modulus(3)
    assert model.valid_modulus((1 << 60) - 1)
    assert not model.valid_modulus(1)
    assert not model.valid_modulus(4)
    assert not model.valid_modulus(1 << 60)
    assert not model.valid_modulus((1 << 60) + 1)


# Mapping

def test_mapping_round_trip():
    for g in range(64 * model.MAX_LINES):
        s, k = model.slice_local(g)
        assert 0 <= s < model.SLICES
        assert 0 <= k < 8 * model.MAX_LINES
        assert model.global_coefficient(s, k) == g


def test_every_coefficient_lands_once():
    lines = 3
    seen = set()
    for s in range(model.SLICES):
        for k in range(8 * lines):
            seen.add(model.global_coefficient(s, k))
    assert seen == set(range(64 * lines))


def test_beat_to_slice_residues():
    rng = random.Random(11)
    lines = 2
    coefficients = [rng.getrandbits(64) for _ in range(64 * lines)]
    beats = model.tile_beats_from_coefficients(coefficients)
    assert len(beats) == 4 * lines
    for j, beat in enumerate(beats):
        assert model.beat_words(beat) == coefficients[16 * j:16 * j + 16]
    for s in range(model.SLICES):
        residues = model.slice_residues(beats, s)
        assert len(residues) == 8 * lines
        for k, x in enumerate(residues):
            assert x == coefficients[model.global_coefficient(s, k)]


def test_fill_last_on_the_last_beat_only():
    assert model.fill_last_flags(1) == [False, False, False, True]
    flags = model.fill_last_flags(128)
    assert len(flags) == 512 and flags[-1] and not any(flags[:-1])


# Framing

def tile(lines, seed):
    rng = random.Random(seed)
    q = rng.getrandbits(60) | 1
    return [rng.randrange(q) for _ in range(8 * lines)], q


@pytest.mark.parametrize("lines,passes", [(1, 1), (1, 3), (3, 2), (128, 1)])
def test_framing_accepts_legal_streams(lines, passes):
    residues, q = tile(lines, lines * 10 + passes)
    rng = random.Random(passes)
    counts = [rng.choice([2, 4, 6, 8]) for _ in range(8 * lines * passes)]
    beats = model.frame(residues, lines, passes, q, counts)
    model.check_stream(beats, residues, lines, passes, q)
    assert sum(count for count, _, _ in beats) == 8 * lines * passes
    assert sum(1 for _, last, _ in beats if last) == passes


def test_full_beats_take_one_cycle_per_line():
    residues, q = tile(128, 1)
    beats = model.frame(residues, 128, 1, q, [8] * 200)
    assert len(beats) == 128


def test_framing_rejects_a_beat_across_passes():
    residues, q = tile(1, 2)
    words = [model.lane_word(x, q) for x in residues]
    beats = [(6, False, words[:6] + [0, 0]),
             (4, False, words[6:8] + words[0:2] + [0] * 4)]
    with pytest.raises(model.FramingError, match="crosses"):
        model.check_stream(beats, residues, 1, 2, q)


def test_framing_rejects_a_missing_last():
    residues, q = tile(1, 3)
    beats = model.frame(residues, 1, 1, q, [8])
    count, _, lanes = beats[0]
    with pytest.raises(model.FramingError, match="last"):
        model.check_stream([(count, False, lanes)], residues, 1, 1, q)


def test_framing_rejects_odd_counts_and_dirty_lanes():
    residues, q = tile(1, 4)
    words = [model.lane_word(x, q) for x in residues]
    with pytest.raises(model.FramingError, match="count"):
        model.check_stream([(3, False, words[:3] + [0] * 5)], residues, 1, 1, q)
    with pytest.raises(model.FramingError, match="lane 6"):
        model.check_stream([(6, False, words[:7] + [0])], residues, 1, 1, q)


def test_framing_rejects_extra_and_short_streams():
    residues, q = tile(1, 5)
    beats = model.frame(residues, 1, 1, q, [8])
    with pytest.raises(model.FramingError, match="after the last pass"):
        model.check_stream(beats + beats, residues, 1, 1, q)
    with pytest.raises(model.FramingError, match="ends in pass"):
        model.check_stream(beats, residues, 1, 2, q)


# Vectors

def test_committed_vectors_match_the_model():
    path = ROOT / "tests" / "cases" / "digit_vectors.hex"
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by python3 model/ksd_model.py")
    rows = [line for line in lines if line and not line.startswith("//")]
    assert len(rows) == len(model.vectors(1))
    for row, (q, x, word) in zip(rows, model.vectors(1)):
        assert len(row) == 48
        assert int(row[0:16], 16) == q
        assert int(row[16:32], 16) == x
        assert int(row[32:48], 16) == word
        assert model.valid_modulus(q)


def test_vectors_cover_the_edges():
    rows = model.vectors(1)
    moduli = {q for q, _, _ in rows}
    assert {3, (1 << 60) - 1} <= moduli
    for q in moduli:
        residues = {x for m, x, _ in rows if m == q}
        assert {q - 1, q, q + 1, model.MASK64} <= residues


# Boundary tiles

def boundary_rows():
    path = ROOT / "tests" / "cases" / "boundary_vectors.hex"
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by python3 model/ksd_model.py")
    return [line for line in lines if line and not line.startswith("//")]


def test_committed_boundary_tiles_match_the_model():
    rows = boundary_rows()
    expected = [(q, x) for q, residues in model.boundary_tiles(1) for x in residues]
    assert len(rows) == len(expected)
    for row, (q, x) in zip(rows, expected):
        assert len(row) == 48
        assert int(row[0:16], 16) == q
        assert int(row[16:32], 16) == x
        assert int(row[32:48], 16) == model.lane_word(x, q)


def test_boundary_tiles_are_whole_and_on_one_side_of_q():
    tiles = model.boundary_tiles(1)
    assert len(tiles) * model.BOUNDARY_LINES <= 32 * 128
    for q, residues in tiles:
        assert model.valid_modulus(q)
        assert len(residues) == model.BOUNDARY_LINES
        assert len({x < q for x in residues}) == 1


def test_boundary_tiles_hold_every_boundary_residue():
    tiles = model.boundary_tiles(1)
    for q in {q for q, _ in tiles}:
        held = {x for m, residues in tiles if m == q for x in residues}
        assert set(model.boundary_residues(q)) <= held
        assert set(model.near(q)) <= held
        assert set(model.near(q // 2)) <= held


def test_boundary_residues_reach_every_carry_pattern():
    # For a modulus above 2^49 every pattern of the three low fields appears as a positive centered value,
    # as a negative one, and through x - q for a residue at or above q
    for q in (model.LARGEST_MODULUS, 0x0FFF_FFFF_FFFF_FFC5, 0x0400_8000_0000_7FFF):
        residues = model.boundary_residues(q)
        centered = {model.centered(x, q) for x in residues}
        above = {model.centered(x, q) & 0xFFFF_FFFF_FFFF for x in residues if x >= q}
        for c in model.field_patterns():
            assert c in centered
            assert (c - (1 << 48)) & model.MASK64 in centered
            assert c in above


def test_a_line_reaches_every_lane_of_every_slice():
    # Line l holds slice-local residues 8l to 8l + 7 of every slice, which a window of eight from p = 8l
    # puts on lanes 0 to 7
    for line in (0, 1, 77, model.MAX_LINES - 1):
        places = set()
        for g in range(64 * line, 64 * line + 64):
            s, k = model.slice_local(g)
            assert k // 8 == line
            places.add((s, k % 8))
        assert len(places) == 64
