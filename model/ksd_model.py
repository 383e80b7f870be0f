#!/usr/bin/env python3
"""Reference model of ksd_top as seen at its ports.

It gives the digits of a residue, the mapping between fill beats and the
slice-local residues of each slice, and the framing rules of a slice's digit
stream, as the *Interface of ksd_top* states them. Run as a script, it writes
the digit vectors and the boundary tiles that the testbench reads.
"""

import argparse
import random
import sys

SLICES = 8
RESIDUES_PER_BEAT = 16
LANES = 8
MAX_LINES = 128
MAX_PASSES = 255
MASK64 = (1 << 64) - 1
OFFSET = 0x8000_8000_8000_8000
LARGEST_MODULUS = (1 << 60) - 1


# Digits

def centered(x, q):
    """c of step 1, as a 64-bit word."""
    if x > q // 2:
        return (x - q) & MASK64
    return x


def lane_word(x, q):
    """The 64-bit lane of a digit beat: four digits, digit 0 in bits 15:0."""
    u = (centered(x, q) + OFFSET) & MASK64
    return u ^ OFFSET


def digits(x, q):
    """Four signed digits, least significant first."""
    word = lane_word(x, q)
    result = []
    for d in range(4):
        field = (word >> (16 * d)) & 0xFFFF
        result.append(field - 0x10000 if field & 0x8000 else field)
    return result


def reconstruct(digit_list):
    return sum(d << (16 * i) for i, d in enumerate(digit_list))


def signed64(word):
    return word - (1 << 64) if word >> 63 else word


def out_of_range(x, q):
    return x >= q


def valid_modulus(q):
    return 3 <= q <= LARGEST_MODULUS and q % 2 == 1


# Fill beats and slice-local residues

def global_coefficient(slice_index, k):
    """Global coefficient of slice-local residue k in slice slice_index."""
    return 16 * (k // 2) + 2 * slice_index + (k % 2)


def slice_local(g):
    """(slice, k) that holds global coefficient g."""
    beat, position = divmod(g, RESIDUES_PER_BEAT)
    return position // 2, 2 * beat + (position % 2)


def beat_words(beat):
    """Sixteen residues of a 1024-bit fill beat, residue c in bits [64c +: 64]."""
    return [(beat >> (64 * c)) & MASK64 for c in range(RESIDUES_PER_BEAT)]


def pack_beat(words):
    beat = 0
    for c, word in enumerate(words):
        beat |= (word & MASK64) << (64 * c)
    return beat


def slice_residues(beats, slice_index):
    """Slice-local residues of one slice, in order k = 0, 1, ..., from the beats of a tile."""
    residues = []
    for beat in beats:
        words = beat_words(beat)
        residues.append(words[2 * slice_index])
        residues.append(words[2 * slice_index + 1])
    return residues


def tile_beats_from_coefficients(coefficients):
    """Fill beats of a tile from its coefficients in global order."""
    if len(coefficients) % RESIDUES_PER_BEAT:
        raise ValueError("a tile holds whole beats")
    return [pack_beat(coefficients[j:j + RESIDUES_PER_BEAT])
            for j in range(0, len(coefficients), RESIDUES_PER_BEAT)]


def fill_last_flags(lines):
    beats = 4 * lines
    return [j == beats - 1 for j in range(beats)]


# Framing of a slice's digit stream

class FramingError(Exception):
    pass


def expected_stream(residues, lines, passes, modulus):
    """Lane words of a slice's whole stream, pass after pass."""
    if len(residues) != 8 * lines:
        raise ValueError("a slice holds 8 L residues of a tile")
    words = [lane_word(x, modulus) for x in residues]
    return [words[:] for _ in range(passes)]


def check_stream(beats, residues, lines, passes, modulus):
    """Check a slice's beats of one tile.

    Each beat is (count, last, lanes), with lanes a list of eight 64-bit
    words. Raises FramingError at the first beat that breaks a rule.
    """
    pass_length = 8 * lines
    expected = [lane_word(x, modulus) for x in residues]
    pass_number = 0
    pointer = 0
    for number, (count, last, lanes) in enumerate(beats):
        if pass_number >= passes:
            raise FramingError(f"beat {number}: after the last pass")
        if count % 2 or count < 2 or count > LANES:
            raise FramingError(f"beat {number}: count {count}")
        if pointer + count > pass_length:
            raise FramingError(f"beat {number}: crosses the end of pass {pass_number}")
        for lane in range(LANES):
            want = expected[pointer + lane] if lane < count else 0
            if lanes[lane] != want:
                raise FramingError(f"beat {number}: lane {lane} is {lanes[lane]:#x}, expected {want:#x}")
        pointer += count
        ends_pass = pointer == pass_length
        if bool(last) != ends_pass:
            raise FramingError(f"beat {number}: last is {int(bool(last))} at residue {pointer}")
        if ends_pass:
            pass_number += 1
            pointer = 0
    if pass_number != passes or pointer:
        raise FramingError(f"stream ends in pass {pass_number} at residue {pointer}")


def frame(residues, lines, passes, modulus, counts):
    """Beats of one slice's stream for a sequence of window counts.

    A count is cut at the end of a pass, as the block does, so any count
    sequence gives a legal stream. Used by the tests to build streams.
    """
    pass_length = 8 * lines
    words = [lane_word(x, modulus) for x in residues]
    beats = []
    source = iter(counts)
    for _ in range(passes):
        pointer = 0
        while pointer < pass_length:
            count = min(next(source), pass_length - pointer)
            lanes = [words[pointer + i] if i < count else 0 for i in range(LANES)]
            pointer += count
            beats.append((count, pointer == pass_length, lanes))
    return beats


# Test vectors

def edge_residues(q, rng):
    half = q // 2
    values = [0, 1, 2, half - 1, half, half + 1, q - 2, q - 1, q, q + 1, q + 2,
              2 * q - 1, (1 << 60) - 1, 1 << 60, (1 << 63) - 1, 1 << 63,
              MASK64 - 1, MASK64, 0x7FFF, 0x8000, 0xFFFF, 0x1_0000,
              0x7FFF_7FFF_7FFF_7FFF & MASK64, 0x8000_8000_8000_8000]
    values = [v & MASK64 for v in values if v >= 0]
    while len(values) < 48:
        values.append(rng.randrange(q))
    while len(values) < 64:
        values.append(rng.getrandbits(64))
    return values[:64]


def vector_moduli(rng):
    moduli = [3, LARGEST_MODULUS, 0x0FFF_FFFF_FFFF_FFC5, 5, (1 << 32) + 15, 0xFFFF_FFFF]
    while len(moduli) < 8:
        moduli.append(rng.getrandbits(60) | 1 | (1 << 40))
    return moduli


def vectors(seed):
    """Groups of 64 (modulus, residue, lane word), one group per one-line tile."""
    rng = random.Random(seed)
    rows = []
    for q in vector_moduli(rng):
        for x in edge_residues(q, rng):
            rows.append((q, x, lane_word(x, q)))
    return rows


# Boundary tiles
# Each row of a boundary tile fills one whole line, so every slice carries it on every lane when the tile
# streams with no fill pending (line l holds residues 8l to 8l + 7 of every slice).

BOUNDARY_LINES = MAX_LINES
FIELD_PATTERNS = (0x0000, 0x7FFF, 0x8000, 0xFFFF)
TOP_PATTERNS = (0x0000, 0x07FF, 0x7FFF, 0x8000, 0xEFFF)


def boundary_moduli(rng):
    return [3, (1 << 32) + 15, LARGEST_MODULUS, 0x0FFF_FFFF_FFFF_FFC5, 0x0400_8000_0000_7FFF,
            rng.getrandbits(60) | 1 | (1 << 59), rng.getrandbits(45) | 1 | (1 << 44)]


def near(value):
    """value plus or minus one in each 16-bit field, with and without a step in the bits below."""
    return [(value + step * (1 << (16 * field)) + below) & MASK64
            for field in range(4) for step in (-1, 0, 1) for below in (-1, 0, 1)]


def field_patterns():
    """Centered values whose three low fields take every pattern of FIELD_PATTERNS."""
    return [(high << 32) | (middle << 16) | low
            for high in FIELD_PATTERNS for middle in FIELD_PATTERNS for low in FIELD_PATTERNS]


def boundary_residues(q):
    """Residues at every compare, borrow and carry boundary of modulus q, in a fixed order."""
    half = q // 2
    values = near(q) + near(half)
    for number, c in enumerate(field_patterns()):
        if c <= half:
            values.append(c)
        distance = (1 << 48) - c
        if 1 <= distance <= half:
            values.append(q - distance)
        wide = (TOP_PATTERNS[number % len(TOP_PATTERNS)] << 48) | c
        if q + wide <= MASK64:
            values.append(q + wide)
    values += [0, 1, q - 1, q, q + 1, LARGEST_MODULUS, 1 << 60, (1 << 63) - 1, 1 << 63, MASK64 - 1, MASK64]
    unique = []
    for x in values:
        if x not in unique:
            unique.append(x)
    return unique


def boundary_tiles(seed):
    """Tiles of BOUNDARY_LINES rows as (q, residues), with every residue of a tile below q or every one at
    or above it, so that ERROR.RANGE can be judged per tile. Short tiles are padded with random residues."""
    rng = random.Random(seed)
    tiles = []
    for q in boundary_moduli(rng):
        residues = boundary_residues(q)
        for below in (True, False):
            chosen = [x for x in residues if (x < q) == below]
            while chosen:
                rows = chosen[:BOUNDARY_LINES]
                chosen = chosen[BOUNDARY_LINES:]
                while len(rows) < BOUNDARY_LINES:
                    rows.append(rng.randrange(q) if below else q + rng.randrange(MASK64 - q + 1))
                tiles.append((q, rows))
    return tiles


def write_boundary(path, seed, command):
    tiles = boundary_tiles(seed)
    with open(path, "w") as handle:
        handle.write(f"// Generated by {command}; do not edit.\n")
        handle.write(f"// Each line: modulus, residue, lane word; {BOUNDARY_LINES} lines per tile, "
                     "one line of the tile per row.\n")
        for q, rows in tiles:
            for x in rows:
                handle.write(f"{q:016x}{x:016x}{lane_word(x, q):016x}\n")
    return len(tiles)


def write_vectors(path, seed, command):
    rows = vectors(seed)
    with open(path, "w") as handle:
        handle.write(f"// Generated by {command}; do not edit.\n")
        handle.write("// Each line: modulus, residue, lane word (digit 0 in bits 15:0), 64 lines per modulus.\n")
        for q, x, word in rows:
            handle.write(f"{q:016x}{x:016x}{word:016x}\n")
    return len(rows)


def main(argv=None):
    parser = argparse.ArgumentParser(description="digit vectors and boundary tiles for the ksd_top testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases/digit_vectors.hex")
    parser.add_argument("--boundary", default="tests/cases/boundary_vectors.hex")
    options = parser.parse_args(argv)
    command = (f"python3 model/ksd_model.py --seed {options.seed} --out {options.out} "
               f"--boundary {options.boundary}")
    count = write_vectors(options.out, options.seed, command)
    print(f"{count} vectors written to {options.out}")
    count = write_boundary(options.boundary, options.seed, command)
    print(f"{count} boundary tiles written to {options.boundary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
