# Tests of the Molonglo-FPC reference model and its bench vectors

import random
import shutil
from fractions import Fraction

import numpy as np
import pytest

import make_cases
import molonglo_model as model

# Forward then inverse transform with no coding loss moves a value by at most
# 14 units, from the floors of the two lifting passes (affine bound 14.1875).
PAIR_ERROR = 14

# Every output of the 2-D inverse has a gain of 3.75 * 3.75 on coefficient errors.
INVERSE_GAIN = Fraction(225, 16)

MAXIMUM = 16320


# Round-trip bounds in units of 2^(emax - 140), for the block-floating
# values (subnormals as zero, exponent 255 as an ordinary exponent).
#
# Planes 15 to p that are coded completely are decoded exactly, so every
# coefficient is off by less than 2^p and every value by less than
# 1 (truncation) + PAIR_ERROR + INVERSE_GAIN * (2^p - 1).
def block_bound(lowest_plane):
    return 1 + PAIR_ERROR + INVERSE_GAIN * (2 ** lowest_plane - 1)


# Coding planes 15 to p takes at most 16 * (16 - p) + 15 bits (16 per plane,
# one group test per coefficient that turns significant, less the implied
# one at position 15). With 16 * RATE - 9 bits this guarantees RATE - 2
# complete planes, so p <= 18 - RATE and block_bound(18 - RATE) < 2^(22 - RATE).
# The guarantee is max |error| < 2^(emax - 118 - RATE).
def rate_bound(rate):
    return 2 ** (22 - rate)


def guaranteed_planes(rate):
    planes = 0
    while 16 * (planes + 1) + 15 <= model.block_bits(rate) - model.HEADER_BITS:
        planes += 1
    return planes


def exact_units(half, emax):
    sign, exponent, mantissa = model.bf16_fields(half)
    if exponent == 0:
        return Fraction(0)
    magnitude = (0x80 | mantissa) * Fraction(2) ** (exponent - emax + 6)
    return -magnitude if sign else magnitude


def round_trip_error(block, rate):
    coded = model.code_block(block, rate)
    emax, integers = model.decode_block(coded.code, rate)
    assert emax == coded.exponent
    error = max(abs(integers[index] - exact_units(half, emax)) for index, half in enumerate(block))
    return error, coded.complete_planes


def random_block(rng, spread):
    emax = rng.randint(spread + 1, 254)
    return [rng.choice((0, 0x8000)) | ((emax - rng.randint(0, spread)) << 7) | rng.randint(0, 0x7F) for _ in range(16)]


# Closed form against the loop

def test_plane_length_matches_loop_exhaustively():
    for count in range(17):
        for word in range(1 << 16):
            full, new_count, _ = model.code_plane(word, count, 200)
            length, closed_count = model.plane_length(word, count)
            assert (len(full), new_count) == (length, closed_count), (word, count)

            # the budget cuts the plane's code to a prefix
            if word % 5 == count % 5:
                budget = (word * 37 + count * 11) % (length + 2)
                cut, _, left = model.code_plane(word, count, budget)
                assert cut == full[:min(length, budget)], (word, count, budget)
                assert left == budget - len(cut)


def test_closed_form_check_catches_a_wrong_length(monkeypatch):
    block = [0x3F80 + 7 * index for index in range(16)]
    model.code_block(block, 8)
    monkeypatch.setattr(model, "plane_length", lambda word, count: (count + 17, count))
    with pytest.raises(model.ModelError):
        model.code_block(block, 8)


# Transform range and inversion

def checked_16bit(value):
    assert np.all(value >= -32768) and np.all(value <= 32767)
    return value


def extreme_blocks():
    patterns = np.arange(1 << 16, dtype=np.int64)
    signs = [(patterns >> index) & 1 for index in range(16)]
    corners = [np.where(sign == 1, -MAXIMUM, MAXIMUM) for sign in signs]
    rng = np.random.default_rng(7)
    noise = [rng.integers(-MAXIMUM, MAXIMUM + 1, size=1 << 19) for _ in range(16)]
    return [np.concatenate((corner, values)) for corner, values in zip(corners, noise)]


def test_transform_never_wraps_within_range():
    values = extreme_blocks()
    wide = model.forward_transform(values, wrap=checked_16bit)
    narrow = model.forward_transform(values)
    for a, b in zip(wide, narrow):
        assert np.array_equal(a, b)
        assert np.abs(a).max() <= MAXIMUM + 3


def test_inverse_transform_pair_error():
    values = extreme_blocks()
    back = model.inverse_transform(model.forward_transform(values))
    worst = max(int(np.abs(a - b).max()) for a, b in zip(back, values))
    assert worst <= PAIR_ERROR


def test_negabinary_round_trip():
    for value in range(-32768, 32768):
        digits = model.to_negabinary(value)
        if -0xAAAA <= value <= 0x5555:
            assert model.from_negabinary(digits) == value


# Round trip through the decoder

@pytest.mark.parametrize("rate", model.RATES)
def test_round_trip_within_bounds(rate):
    rng = random.Random(100 + rate)
    blocks = [random_block(rng, spread) for spread in (0, 1, 3, 8, 15) for _ in range(60)]
    blocks += [[rng.choice((0x7F7F, 0xFF7F)) for _ in range(16)] for _ in range(60)]
    blocks += [row for row in make_cases.act_rows(rng, 16, 60)]
    worst = 0
    for block in blocks:
        if not any((half >> 7) & 0xFF for half in block):
            continue
        error, complete = round_trip_error(block, rate)
        assert complete >= guaranteed_planes(rate)
        assert error < block_bound(16 - complete)
        assert error < rate_bound(rate)
        worst = max(worst, error)
    assert worst > 0


def test_rate_bound_follows_from_plane_guarantee():
    for rate in model.RATES:
        assert guaranteed_planes(rate) == rate - 2
        assert block_bound(16 - guaranteed_planes(rate)) < rate_bound(rate)


# Zero blocks and special values

def test_zero_block():
    for rate in model.RATES:
        for block in ([0] * 16, [0x8000] * 16, [0x0001, 0x807F, 0x8000, 0x0040] * 4):
            assert model.encode_block(block, rate) == 0
            assert model.decode_block(0, rate) == (0, [0] * 16)
            assert model.decode_block_bf16(0, rate) == [0] * 16


def test_block_floating_special_values():
    emax, values = model.block_float([0x7F80, 0xFF80, 0x7FC0, 0x3F80] + [0] * 12)
    assert emax == 255
    assert values[:4] == [8192, -8192, 12288, 0]

    emax, values = model.block_float([0x7F7F, 0x0080, 0x0001, 0x8000] + [0] * 12)
    assert emax == 254
    assert values[:4] == [MAXIMUM, 0, 0, 0]

    emax, values = model.block_float([(140 << 7) | 0x7F, (127 << 7) | 0x7F, (126 << 7) | 0x7F, 0x8000 | (125 << 7) | 0x7F] + [0] * 12)
    assert emax == 140
    assert values[:4] == [MAXIMUM, 1, 0, 0]

    emax, values = model.block_float([0x8080, 0x0081, 0x007F] + [0] * 13)
    assert emax == 1
    assert values[:3] == [-8192, 8256, 0]


def test_infinity_and_nan_decode_as_infinity():
    block = [0x7F80, 0xFFC0] + [0] * 14
    decoded = model.decode_block_bf16(model.encode_block(block, 8), 8)
    assert decoded[0] == 0x7F80
    assert decoded[1] == 0xFF80


def test_bf16_conversion_round_trip():
    for half in range(1 << 16):
        value = model.bf16_to_float(half)
        if value != value:
            continue
        assert model.float_to_bf16(value) == half
    assert model.float_to_bf16(2.0 ** 128) == 0x7F80
    assert model.float_to_bf16(1.0 + 2.0 ** -8) == 0x3F80
    assert model.float_to_bf16(1.0 + 3 * 2.0 ** -8) == 0x3F82


# Stream layout

def test_tensor_ends_and_group_indices():
    beats = [(k + 1, 1 if k == 31 else 0) for k in range(32)]
    short = [(7, 0)] * 12 + [(9, 1)]
    stream = model.encode_stream([(3, 8, beats), (2, 40, short)])

    # 96-bit groups start at bit 0, 96, 192 and so on
    first_words = [bit // 64 for bit in range(0, 8 * 96, 96)]
    assert stream.groups[:8] == [(4 * g + 3, first_words[g]) for g in range(8)]
    assert stream.tensors[0] == (3, 8, 0, 32, 0, 12)

    # 13 beats of WIDTH 40 fill one padded group of ten 32-bit blocks
    assert stream.groups[8] == (44, 12)
    assert stream.tensors[1] == (2, 40, 32, 13, 12, 5)
    assert [last for _, last in stream.words] == [0] * 11 + [1] + [0] * 4 + [1]


def test_padding_matches_explicit_zeros():
    rng = random.Random(3)
    rows = make_cases.act_rows(rng, 40, 3)
    beats = model.beats_from_rows(rows)[:13]
    padded = model.beats_from_rows([rows[0], rows[1], rows[2][:24] + [0] * 16, [0] * 40])
    cut = model.encode_stream([make_cases.tensor(4, 40, beats)])
    full = model.encode_stream([make_cases.tensor(4, 40, padded)])
    assert cut.words == full.words


def test_last_flag_must_end_the_tensor():
    with pytest.raises(model.ModelError):
        model.encode_stream([(4, 8, [(1, 1), (2, 1)])])
    with pytest.raises(model.ModelError):
        model.encode_stream([(9, 8, [(1, 1)])])


# A constant block has only a DC coefficient, so RATE 8 codes it exactly and
# any misplaced block shows up as a wrong value.
def test_decode_tensor_places_blocks():
    width = 24
    blocks = [[0x3F80 + 0x1D * b + (0x8000 if b % 3 else 0)] * 16 for b in range(2 * width // 4)]
    rows = model.rows_from_blocks(width, blocks)
    beats = model.beats_from_rows(rows)[:-4]
    stream = model.encode_stream([make_cases.tensor(8, width, beats)])
    values = model.decode_tensor(stream.words, 8, width, len(beats))
    expected = [half for row in rows for half in row][:len(beats) * 8]
    assert [model.float_to_bf16(value) for value in values] == expected


# Bench vectors

@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_files_parse_and_match_model(name):
    case = make_cases.read_case(make_cases.CASE_DIR, name)
    assert case["count"] == (len(case["tensor"]), len(case["in"]), len(case["out"]), len(case["group"]))
    assert make_cases.verify_case(make_cases.CASE_DIR, name) == []


def test_case_files_are_reproducible(tmp_path):
    for name in make_cases.CASES:
        make_cases.write_case(tmp_path, name, make_cases.build_case(name))
        for kind in make_cases.FIELDS:
            file_name = f"{name}_{kind}.hex"
            assert (tmp_path / file_name).read_bytes() == (make_cases.CASE_DIR / file_name).read_bytes(), file_name


def corrupt(directory, file_name, line, digit):
    path = directory / file_name
    lines = path.read_text().splitlines()
    text = lines[line]
    flipped = f"{int(text[digit], 16) ^ 1:x}"
    lines[line] = text[:digit] + flipped + text[digit + 1:]
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("file_name, line, digit", [
    ("short_out.hex", 5, 16),
    ("short_out.hex", 20, 0),
    ("short_count.hex", 1, 23),
    ("short_group.hex", 3, 9),
    ("short_tensor.hex", 2, 0),
    ("short_in.hex", 1, 0),
])
def test_flipped_bit_is_detected(tmp_path, file_name, line, digit):
    for kind in make_cases.FIELDS:
        shutil.copy(make_cases.CASE_DIR / f"short_{kind}.hex", tmp_path)
    assert make_cases.verify_case(tmp_path, "short") == []
    corrupt(tmp_path, file_name, line, digit)
    assert make_cases.verify_case(tmp_path, "short") != []
