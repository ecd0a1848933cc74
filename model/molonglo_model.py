#!/usr/bin/env python3
# Molonglo-FPC bit-exact reference model

import math
from collections import namedtuple

RATES = range(2, 9)
WIDTHS = range(8, 513, 8)
VALUES_PER_BEAT = 8
ROWS_PER_GROUP = 4
WORD_BITS = 64
HEADER_BITS = 9
PLANES = 16
SEQUENCY_ORDER = (0, 1, 4, 5, 2, 8, 6, 9, 3, 12, 10, 7, 13, 11, 14, 15)
NEGABINARY_MASK = 0xAAAA

# A block integer of 1 stands for 2^(emax - 140), because the largest
# significand (2^7 units of 2^(e - 134)) is aligned to bit 13.
SCALE_OFFSET = 140

BlockCode = namedtuple("BlockCode", "code exponent values coefficients digits complete_planes")
StreamCode = namedtuple("StreamCode", "words groups tensors")


class ModelError(Exception):
    pass


def block_bits(rate):
    return 16 * rate


# BF16 fields and conversion

def bf16_fields(half):
    return (half >> 15) & 1, (half >> 7) & 0xFF, half & 0x7F


def bf16_to_float(half):
    sign, exponent, mantissa = bf16_fields(half)
    if exponent == 0xFF:
        magnitude = math.nan if mantissa else math.inf
    elif exponent == 0:
        magnitude = math.ldexp(mantissa, -133)
    else:
        magnitude = math.ldexp(0x80 | mantissa, exponent - 134)
    return -magnitude if sign else magnitude


def float_to_bf16(value):
    if math.isnan(value):
        return 0x7FC0
    sign = 0x8000 if math.copysign(1.0, value) < 0 else 0
    magnitude = abs(value)
    if magnitude == 0:
        return sign
    if math.isinf(magnitude):
        return sign | 0x7F80

    _, power = math.frexp(magnitude)
    exponent = power + 126
    if exponent >= 1:
        significand = round(math.ldexp(magnitude, 8 - power))
        if significand == 0x100:
            significand = 0x80
            exponent += 1
        if exponent >= 0xFF:
            return sign | 0x7F80
        return sign | (exponent << 7) | (significand & 0x7F)

    # subnormal, a carry into bit 7 gives the smallest normal
    return sign | round(math.ldexp(magnitude, 133))


# Block-floating

def block_float(block):
    # Exponent 255 (infinity, NaN) is aligned like any other exponent, so such a
    # value is coded as (1 + m/128) * 2^128 and decodes to a large finite value
    # (infinity once rounded to BF16). NaN is not preserved.
    emax = max((half >> 7) & 0xFF for half in block)
    if emax == 0:
        return 0, [0] * 16

    values = []
    for half in block:
        sign, exponent, mantissa = bf16_fields(half)
        if exponent == 0:
            values.append(0)
            continue
        magnitude = ((0x80 | mantissa) << 6) >> (emax - exponent)
        values.append(-magnitude if sign else magnitude)
    return emax, values


# Lifting transform

def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def unbounded(value):
    return value


def lift(x, y, z, w, wrap=wrap16):
    x = wrap(x + w)
    x >>= 1
    w = wrap(w - x)

    z = wrap(z + y)
    z >>= 1
    y = wrap(y - z)

    x = wrap(x + z)
    x >>= 1
    z = wrap(z - x)

    w = wrap(w + y)
    w >>= 1
    y = wrap(y - w)

    w = wrap(w + (y >> 1))
    y = wrap(y - (w >> 1))
    return x, y, z, w


def inverse_lift(x, y, z, w):
    y += w >> 1
    w -= y >> 1

    y += w
    w <<= 1
    w -= y

    z += x
    x <<= 1
    x -= z

    y += z
    z <<= 1
    z -= y

    w += x
    x <<= 1
    x -= w
    return x, y, z, w


def forward_transform(values, wrap=wrap16):
    block = list(values)
    for j in range(4):
        block[4 * j:4 * j + 4] = lift(*block[4 * j:4 * j + 4], wrap=wrap)
    for i in range(4):
        block[i::4] = lift(*block[i::4], wrap=wrap)
    return block


# Inverse runs in unbounded integers because decoded coefficients can lie
# outside the 16-bit range when a plane was cut short.
def inverse_transform(block):
    block = list(block)
    for i in range(4):
        block[i::4] = inverse_lift(*block[i::4])
    for j in range(4):
        block[4 * j:4 * j + 4] = inverse_lift(*block[4 * j:4 * j + 4])
    return block


# Reorder and negabinary

def to_negabinary(value):
    return ((value + NEGABINARY_MASK) ^ NEGABINARY_MASK) & 0xFFFF


def from_negabinary(digits):
    return (digits ^ NEGABINARY_MASK) - NEGABINARY_MASK


def sequency_digits(block):
    return [to_negabinary(block[index]) for index in SEQUENCY_ORDER]


def spatial_from_digits(digits):
    block = [0] * 16
    for k, index in enumerate(SEQUENCY_ORDER):
        block[index] = from_negabinary(digits[k])
    return block


# Bit-plane coder

def plane_word(digits, plane):
    word = 0
    for k in range(16):
        word |= ((digits[k] >> plane) & 1) << k
    return word


def plane_length(word, count):
    top = word.bit_length() - 1
    new_count = max(count, top + 1)
    above = bin(word >> count).count("1")
    length = new_count + above
    if new_count < 16:
        length += 1
    if top == 15 and count < 16:
        length -= 1
    return length, new_count


def code_plane(word, count, budget):
    bits = []
    verbatim = min(count, budget)
    for k in range(verbatim):
        bits.append((word >> k) & 1)
    budget -= verbatim
    word >>= verbatim
    if verbatim < count:
        return bits, count, budget

    while count < 16 and budget > 0:
        budget -= 1
        bits.append(1 if word else 0)
        if not word:
            break
        while count < 15 and budget > 0:
            budget -= 1
            bits.append(word & 1)
            if word & 1:
                break
            word >>= 1
            count += 1
        word >>= 1
        count += 1
    return bits, count, budget


def code_planes(digits, budget):
    bits = []
    count = 0
    complete = 0
    for plane in range(PLANES - 1, -1, -1):
        if budget <= 0:
            break
        word = plane_word(digits, plane)
        length, closed_count = plane_length(word, count)
        plane_bits, count, left = code_plane(word, count, budget)

        # loop against closed form
        if len(plane_bits) != min(length, budget):
            raise ModelError(f"plane {plane}: loop emitted {len(plane_bits)} bits, closed form {min(length, budget)}")
        if len(plane_bits) == length and count != closed_count:
            raise ModelError(f"plane {plane}: loop count {count}, closed form {closed_count}")

        bits.extend(plane_bits)
        budget = left
        if len(plane_bits) < length:
            break
        complete += 1
    return bits, complete


def code_block(block, rate):
    if rate not in RATES:
        raise ModelError(f"rate {rate} out of range")
    emax, values = block_float(block)
    if emax == 0:
        return BlockCode(0, 0, values, [0] * 16, [0] * 16, PLANES)

    coefficients = forward_transform(values)
    digits = sequency_digits(coefficients)
    bits, complete = code_planes(digits, block_bits(rate) - HEADER_BITS)
    code = 1 | (emax << 1)
    for position, bit in enumerate(bits, HEADER_BITS):
        code |= bit << position
    return BlockCode(code, emax, values, coefficients, digits, complete)


def encode_block(block, rate):
    return code_block(block, rate).code


# Decoder

def decode_planes(code, budget, position):
    digits = [0] * 16
    count = 0
    for plane in range(PLANES - 1, -1, -1):
        if budget <= 0:
            break
        verbatim = min(count, budget)
        word = (code >> position) & ((1 << verbatim) - 1)
        position += verbatim
        budget -= verbatim
        if verbatim < count:
            break

        # a run cut by the budget leaves its one at the current position
        while count < 16 and budget > 0:
            budget -= 1
            bit = (code >> position) & 1
            position += 1
            if not bit:
                break
            while count < 15 and budget > 0:
                budget -= 1
                bit = (code >> position) & 1
                position += 1
                if bit:
                    break
                count += 1
            word |= 1 << count
            count += 1

        for k in range(16):
            digits[k] |= ((word >> k) & 1) << plane
    return digits


def decode_block(code, rate):
    if not code & 1:
        return 0, [0] * 16
    emax = (code >> 1) & 0xFF
    digits = decode_planes(code, block_bits(rate) - HEADER_BITS, HEADER_BITS)
    return emax, inverse_transform(spatial_from_digits(digits))


def block_to_floats(emax, integers):
    return [math.ldexp(value, emax - SCALE_OFFSET) for value in integers]


def decode_block_bf16(code, rate):
    emax, integers = decode_block(code, rate)
    return [float_to_bf16(value) for value in block_to_floats(emax, integers)]


# Beats, rows and groups

def beat_values(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(VALUES_PER_BEAT)]


def beat_data(values):
    data = 0
    for i, half in enumerate(values):
        data |= (half & 0xFFFF) << (16 * i)
    return data


def beats_from_rows(rows):
    beats = []
    for row in rows:
        for start in range(0, len(row), VALUES_PER_BEAT):
            beats.append(beat_data(row[start:start + VALUES_PER_BEAT]))
    return beats


def rows_from_blocks(width, blocks):
    per_group = width // 4
    rows = []
    for start in range(0, len(blocks), per_group):
        group_rows = [[0] * width for _ in range(ROWS_PER_GROUP)]
        for b, block in enumerate(blocks[start:start + per_group]):
            for index, half in enumerate(block):
                group_rows[index // 4][4 * b + index % 4] = half
        rows.extend(group_rows)
    return rows


def group_count(width, beat_count):
    beats_per_group = ROWS_PER_GROUP * width // VALUES_PER_BEAT
    return -(-beat_count // beats_per_group)


# Padding reaches the end of the last four-row group.
def tensor_groups(width, beats):
    values = []
    for data in beats:
        values.extend(beat_values(data))
    group_values = ROWS_PER_GROUP * width
    values.extend([0] * (group_count(width, len(beats)) * group_values - len(values)))

    groups = []
    for start in range(0, len(values), group_values):
        rows = [values[start + j * width:start + (j + 1) * width] for j in range(ROWS_PER_GROUP)]
        blocks = []
        for b in range(width // 4):
            blocks.append([rows[j][4 * b + i] for j in range(4) for i in range(4)])
        groups.append(blocks)
    return groups


def check_tensor(rate, width, beats):
    if rate not in RATES:
        raise ModelError(f"rate {rate} out of range")
    if width not in WIDTHS:
        raise ModelError(f"width {width} out of range")
    if not beats:
        raise ModelError("tensor without beats")
    flags = [last for _, last in beats]
    if flags[-1] != 1 or any(flags[:-1]):
        raise ModelError("last flag must mark exactly the final beat of a tensor")


# Packing

# Takes tensors as (rate, width, [(data, last), ...]) and returns the output
# words as (data, last), one (last beat index, first bit word index) pair per
# group and the tensor table, all indices counted over the whole list.
def encode_stream(tensors):
    words = []
    groups = []
    table = []
    beat_base = 0
    for rate, width, beats in tensors:
        check_tensor(rate, width, beats)
        beats_per_group = ROWS_PER_GROUP * width // VALUES_PER_BEAT
        word_base = len(words)
        stream = 0
        offset = 0
        for g, blocks in enumerate(tensor_groups(width, [data for data, _ in beats])):
            last_beat = min((g + 1) * beats_per_group, len(beats)) - 1
            groups.append((beat_base + last_beat, word_base + offset // WORD_BITS))
            for block in blocks:
                stream |= encode_block(block, rate) << offset
                offset += block_bits(rate)

        word_count = -(-offset // WORD_BITS)
        for k in range(word_count):
            data = (stream >> (WORD_BITS * k)) & ((1 << WORD_BITS) - 1)
            words.append((data, 1 if k == word_count - 1 else 0))
        table.append((rate, width, beat_base, len(beats), word_base, word_count))
        beat_base += len(beats)
    return StreamCode(words, groups, table)


def decode_tensor(words, rate, width, beat_count):
    stream = 0
    for k, (data, _) in enumerate(words):
        stream |= data << (WORD_BITS * k)
    bits = block_bits(rate)
    blocks_per_group = width // 4

    values = []
    for g in range(group_count(width, beat_count)):
        rows = [[0.0] * width for _ in range(ROWS_PER_GROUP)]
        for b in range(blocks_per_group):
            offset = (g * blocks_per_group + b) * bits
            code = (stream >> offset) & ((1 << bits) - 1)
            emax, integers = decode_block(code, rate)
            for index, value in enumerate(block_to_floats(emax, integers)):
                rows[index // 4][4 * b + index % 4] = value
        for row in rows:
            values.extend(row)
    return values[:beat_count * VALUES_PER_BEAT]
