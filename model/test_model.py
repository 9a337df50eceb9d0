#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rce_model as model  # noqa: E402

BAND_LENGTHS = (512, 256, 128, 64, 64)
BOUND = 27700


# Independent wavelet, written from the formulas in plain Python

def lift_list(x):
    size = len(x)
    half = size // 2
    high = []
    for n in range(half):
        right = x[2 * n + 2] if 2 * n + 2 < size else x[size - 2]
        high.append(x[2 * n + 1] - (x[2 * n] + right) // 2)
    low = []
    for n in range(half):
        left = high[n - 1] if n > 0 else high[0]
        low.append(x[2 * n] + (left + high[n] + 2) // 4)
    return low, high


def reference_lanes(pixels):
    """Lane order (precincts, 2, 4096), built without the model's code."""
    height = pixels.shape[0]
    samples = pixels.astype(int) - 2048
    planes = [samples[0::2, 0::2], samples[0::2, 1::2], samples[1::2, 0::2], samples[1::2, 1::2]]
    count = height // 4

    # bands[lane][plane][n] = [H1, H2, H3, H4, L4]
    bands = [[[None] * count for _ in range(4)] for _ in range(2)]
    for plane in range(4):
        columns = [lift_list(list(planes[plane][:, c])) for c in range(1024)]
        for n in range(count):
            for lane in range(2):
                row = [columns[c][lane][n] for c in range(1024)]
                levels = []
                for _ in range(4):
                    row, high = lift_list(row)
                    levels.append(high)
                levels.append(row)
                bands[lane][plane][n] = levels

    slots = reference_slots()
    lanes = np.zeros((count, 2, 4096), dtype=np.int64)
    for n in range(count):
        for lane in range(2):
            for half in range(2):
                for parity in range(2):
                    plane = 2 * half + parity
                    for slot, (level, index) in enumerate(slots):
                        lanes[n, lane, 2048 * half + 2 * slot + parity] = bands[lane][plane][n][level][index]
    return lanes


def reference_slots():
    """Slot -> (level, index) from the band positions listed per band."""
    slots = [None] * 1024
    for g in range(64):
        slots[16 * g] = (4, g)
        slots[16 * g + 8] = (3, g)
        for j in range(8):
            slots[16 * g + 2 * j + 1] = (0, 8 * g + j)
        for j in range(4):
            slots[16 * g + 4 * j + 2] = (1, 4 * g + j)
        for j in range(2):
            slots[16 * g + 8 * j + 4] = (2, 2 * g + j)
    return slots


# Test-only inverse

def lift_inverse(low, high, axis):
    low = np.moveaxis(low, axis, -1)
    high = np.moveaxis(high, axis, -1)
    previous_high = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    even = low - ((previous_high + high + 2) >> 2)
    next_even = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    odd = high + ((even + next_even) >> 1)
    x = np.empty(even.shape[:-1] + (2 * even.shape[-1],), dtype=even.dtype)
    x[..., 0::2] = even
    x[..., 1::2] = odd
    return np.moveaxis(x, -1, axis)


def inverse_transform(packed):
    """(lanes, planes, precincts, 1024) packed bands -> pixels."""
    offsets = model.BAND_OFFSETS
    low = packed[..., offsets[4]:offsets[4] + 64]
    for level in (3, 2, 1, 0):
        high = packed[..., offsets[level]:offsets[level] + BAND_LENGTHS[level]]
        low = lift_inverse(low, high, axis=-1)
    planes = lift_inverse(low[0], low[1], axis=1)
    height = 2 * planes.shape[1]
    pixels = np.empty((height, model.COLUMNS), dtype=np.int64)
    pixels[0::2, 0::2] = planes[0]
    pixels[0::2, 1::2] = planes[1]
    pixels[1::2, 0::2] = planes[2]
    pixels[1::2, 1::2] = planes[3]
    return pixels + 2048


def forward_packed(pixels):
    return model.horizontal(model.vertical(model.split_planes(pixels)))


# Independent encoder and decoder of one precinct body

GROUP_LIMIT = (4, 3, 2, 1, 1)


def rice_codeword(q, negative, k):
    """Bits of one coefficient and the next k, from the codeword rules."""
    u = q >> k
    if u <= 10:
        bits = "1" * u + "0" + (format(q & ((1 << k) - 1), f"0{k}b") if k else "")
        bits += ("1" if negative else "0") if q else ""
    else:
        bits = "1" * 11 + format(q, "015b") + ("1" if negative else "0")
    return bits, next_k(q, k)


def next_k(q, k):
    if q >> k >= 2:
        return min(k + 1, 14)
    if k >= 1 and q < (1 << (k - 1)):
        return k - 1
    return k


def position_bands():
    slots = reference_slots()
    table = []
    for position in range(4096):
        plane = 2 * (position >> 11) + (position & 1)
        level, index = slots[(position & 2047) >> 1]
        table.append((plane, level, index))
    return table


POSITION_BANDS = position_bands()
BAND_MEMBERS = {}
for _position, (_plane, _level, _index) in enumerate(POSITION_BANDS):
    BAND_MEMBERS.setdefault((_plane, _level), []).append(_position)


class Band:
    """Code state of one band in one plane row."""

    def __init__(self, level):
        self.limit = GROUP_LIMIT[level]
        self.k = 2
        self.order = 1
        self.size = 0
        self.zero = False

    def opens(self, index):
        return not self.size and self.k == 0 and index % (1 << self.order) == 0

    def close_after(self, index):
        if self.size and index % self.size == self.size - 1:
            if self.zero:
                self.order = min(self.order + 1, self.limit)
            else:
                self.order = max(self.order - 1, 1)
            self.size = 0


def encode_body(q, negative, groups=True):
    """(lane, plane, level, bits) of every position and lane, in lane order."""
    state = {}
    pieces = []
    for position, (plane, level, index) in enumerate(POSITION_BANDS):
        for lane in range(2):
            key = (lane, plane, level)
            if index == 0:
                state[key] = Band(level)
            band = state[key]
            bits = ""
            if groups and band.opens(index):
                band.size = 1 << band.order
                members = BAND_MEMBERS[plane, level][index:index + band.size]
                band.zero = all(q[lane, member] == 0 for member in members)
                bits = "0" if band.zero else "1"
            codeword, band.k = rice_codeword(int(q[lane, position]), bool(negative[lane, position]), band.k)
            if not (band.size and band.zero):
                bits += codeword
            band.close_after(index)
            pieces.append((key, bits))
    return pieces


def encode_body_bits(q, negative):
    return "".join(bits for _, bits in encode_body(q, negative))


def causal_bits(q):
    """Bits of every band as the estimator adds them, without looking ahead, and the largest addition."""
    totals = {}
    largest = 0
    for (plane, level), members in BAND_MEMBERS.items():
        for lane in range(2):
            band = Band(level)
            zeros_so_far = False
            total = 0
            for index, position in enumerate(members):
                value = int(q[lane, position])
                added = 0
                if band.opens(index):
                    band.size = 1 << band.order
                    zeros_so_far = True
                    added = 1
                length = len(rice_codeword(value, False, band.k)[0])
                if band.size and zeros_so_far:
                    if value:
                        added += index % band.size + length
                        zeros_so_far = False
                else:
                    added += length
                band.zero = zeros_so_far
                band.k = next_k(value, band.k)
                band.close_after(index)
                total += added
                largest = max(largest, added)
            totals[lane, plane, level] = total
    return totals, largest


def words_to_bits(words):
    return "".join(format(int(word), "064b") for word in words)


def decode_body(bits):
    """Quantized magnitudes and signs of a body, from its bits alone, and a log of its groups."""
    q = np.zeros((2, 4096), dtype=np.int64)
    sign = np.zeros((2, 4096), dtype=bool)
    written = np.zeros((2, 4096), dtype=bool)
    groups = []
    escapes_in_groups = 0
    state = {}
    at = 0

    def take(count):
        nonlocal at
        if at + count > len(bits):
            raise AssertionError("body ends inside a codeword")
        value = bits[at:at + count]
        at += count
        return value

    def ones(limit):
        count = 0
        while count < limit and take(1) == "1":
            count += 1
        return count

    for position, (plane, level, index) in enumerate(POSITION_BANDS):
        for lane in range(2):
            key = (lane, plane, level)
            if index == 0:
                state[key] = Band(level)
            band = state[key]
            begin = at
            if band.opens(index):
                band.size = 1 << band.order
                band.zero = take(1) == "0"
                last = BAND_MEMBERS[plane, level][index + band.size - 1]
                groups.append((lane, plane, level, position, last, band.size, band.zero))
            k = band.k
            if band.size and band.zero:
                value = 0
                negative = False
            else:
                u = ones(11)
                if u == 11:
                    value = int(take(15), 2)
                    escapes_in_groups += bool(band.size)
                else:
                    value = (u << k) | (int(take(k), 2) if k else 0)
                negative = take(1) == "1" if value else False
            band.k = next_k(value, k)
            band.close_after(index)
            q[lane, position] = value
            sign[lane, position] = negative
            written[lane, position] = at > begin
    if set(bits[at:]) - {"0"} or len(bits) - at >= 64:
        raise AssertionError("body padding is wrong")
    for lane, plane, level, position, last, size, zero in groups:
        members = BAND_MEMBERS[plane, level]
        group = members[members.index(position):members.index(last) + 1]
        if not zero and not q[lane, group].any():
            raise AssertionError(f"coded group at lane {lane} position {position} holds only zeros")
    return q, sign, {"groups": groups, "written": written, "escapes_in_groups": escapes_in_groups}


def quantize_lanes(lanes, base, weights):
    step = np.minimum(np.asarray(weights).reshape(2, 5)[:, model.POSITION_LEVEL] + base, 127)
    magnitude = (np.abs(lanes) * np.array(model.MANTISSA)[step & 7]) >> (15 + (step >> 3))
    return magnitude, (lanes < 0) & (magnitude != 0)


def decode_stream(words, last, settings):
    """Walk a frame's words with nothing but its settings, check the framing, decode every body."""
    count = settings.precincts
    budget = settings.target // count
    slack = settings.target - count * budget
    cap = settings.target // 64
    at = 0
    precincts = []
    for n in range(count):
        if at >= len(words):
            raise AssertionError(f"frame ends before precinct {n}")
        header = int(words[at])
        if header >> 56 != 0xA5 or (header >> 48) & 0x1F or (header >> 31) & 1 or (header >> 16) & 0xFF:
            raise AssertionError(f"precinct {n}: bad header {header:016x}")
        escape = bool((header >> 55) & 1)
        if (header >> 54) & 1 != (n == 0) or (header >> 53) & 1 != (n == count - 1):
            raise AssertionError(f"precinct {n}: frame flags wrong")
        if (header >> 32) & 0xFFFF != n:
            raise AssertionError(f"precinct {n}: number {(header >> 32) & 0xFFFF}")
        base = (header >> 24) & 0x7F
        body_words = header & 0xFFFF
        if escape:
            if body_words:
                raise AssertionError(f"precinct {n}: escape with a body")
            q = np.zeros((2, 4096), dtype=np.int64)
            sign = np.zeros((2, 4096), dtype=bool)
            log = None
        else:
            q, sign, log = decode_body(words_to_bits(words[at + 1:at + 1 + body_words]))
        cost = 1 + body_words
        if cost > budget + slack:
            raise AssertionError(f"precinct {n}: cost {cost} over {budget + slack}")
        slack += budget - cost
        filler = max(slack - cap, 0)
        slack = min(slack, cap)
        at += cost
        if any(int(word) != model.FILLER_WORD for word in words[at:at + filler]):
            raise AssertionError(f"precinct {n}: filler words wrong")
        at += filler
        precincts.append((base, escape, q, sign, log))
    if at != len(words):
        raise AssertionError(f"{len(words) - at} words after the last precinct")
    if list(np.nonzero(last)[0]) != [len(words) - 1]:
        raise AssertionError("out_last not only on the last word")
    return precincts


def decode_frame(words, last, settings, lanes):
    """Decoded coefficients against the quantized lanes at each header's base index."""
    decoded = decode_stream(words, last, settings)
    for n, (base, escape, q, sign, _) in enumerate(decoded):
        if escape:
            continue
        expected, negative = quantize_lanes(lanes[n], base, settings.weights)
        if not np.array_equal(q, expected) or not np.array_equal(sign, negative):
            wrong = np.argwhere((q != expected) | (sign != negative))
            raise AssertionError(f"precinct {n}: {len(wrong)} coefficients differ, first {wrong[0]}")
    return decoded


# Checks

def check_inverse(packed, pixels):
    recovered = inverse_transform(packed)
    if not np.array_equal(recovered, pixels.astype(np.int64)):
        raise AssertionError(f"{np.count_nonzero(recovered != pixels)} pixels differ after the inverse")


def column_state_form(planes):
    """Vertical step from the line store's column state, as the hardware keeps it."""
    rows = planes.shape[1]
    low = []
    high = []
    previous = None
    for n in range(rows // 2):
        even = planes[:, 2 * n]
        partial = 4 * even + 2 if previous is None else 4 * even + previous + 2
        odd_state = 2 * planes[:, 2 * n + 1] - even
        following = planes[:, 2 * n + 2] if 2 * n + 2 < rows else even
        detail = (odd_state - following + 1) >> 1
        if previous is None:
            partial = partial + detail
        low.append((partial + detail) >> 2)
        high.append(detail)
        previous = detail
    return np.stack([np.stack(low, axis=1), np.stack(high, axis=1)])


def check_column_state(planes, coefficients):
    if not np.array_equal(column_state_form(planes), coefficients):
        raise AssertionError("column-state form differs from the lifting formulas")


def check_range(packed):
    largest = int(np.abs(packed).max())
    if largest > BOUND:
        raise AssertionError(f"coefficient {largest} exceeds {BOUND}")
    return largest


def check_window(result):
    low = result.target - result.target // 64
    if not low <= result.size <= result.target:
        raise AssertionError(f"frame of {result.size} words outside {low}..{result.target}")


def check_costs(pixels, settings, result, precinct_numbers):
    """Every candidate's cost equals the independent encoder's body length plus the header."""
    lanes = model.transform(pixels)
    for n in precinct_numbers:
        precinct = result.precincts[n]
        for base, cost in zip(precinct.bases, precinct.costs):
            q, negative = quantize_lanes(lanes[n], base, settings.weights)
            bits = encode_body_bits(q, negative)
            if cost != 1 + -(-len(bits) // 64):
                raise AssertionError(f"precinct {n} base {base}: cost {cost}, body {len(bits)} bits")


def check_body_bits(words, pixels, settings, result):
    """The chosen bodies are bit-exact against the independent encoder."""
    lanes = model.transform(pixels)
    at = 0
    for precinct in result.precincts:
        at += 1
        body = words[at:at + precinct.body_words]
        if not precinct.escape:
            q, negative = quantize_lanes(lanes[precinct.number], precinct.base, settings.weights)
            bits = encode_body_bits(q, negative)
            bits += "0" * (-len(bits) % 64)
            if words_to_bits(body) != bits:
                raise AssertionError(f"precinct {precinct.number}: body differs from the independent encoder")
        at += precinct.body_words + precinct.filler_words


def worst_case_frames():
    """Frames that drive single coefficients to their largest linear response."""
    height = 32
    count = height // 4
    identity = np.eye(1024)
    horizontal_matrix = float_horizontal(identity)
    vertical_low, vertical_high = float_lift(np.eye(2 * count))
    frames = []
    for lane, vertical_matrix in enumerate((vertical_low, vertical_high)):
        for level in range(5):
            offset = model.BAND_OFFSETS[level]
            for index in (0, BAND_LENGTHS[level] // 2, BAND_LENGTHS[level] - 1):
                for n in (0, count // 2, count - 1):
                    column = vertical_matrix[n]
                    row = horizontal_matrix[:, offset + index]
                    weight = np.outer(column, row)
                    for polarity in (1, -1):
                        plane = np.where(polarity * weight >= 0, 2047, -2048)
                        pixels = np.full((height, model.COLUMNS), 2048, dtype=np.int64)
                        pixels[0::2, 0::2] = plane + 2048
                        frames.append(pixels.astype(np.uint16))
    return frames


def float_lift(x):
    """Linear 5/3 along axis 0 without rounding, for the worst-case signs."""
    even = x[0::2]
    odd = x[1::2]
    next_even = np.concatenate([even[1:], even[-1:]])
    high = odd - (even + next_even) / 2
    previous_high = np.concatenate([high[:1], high[:-1]])
    low = even + (previous_high + high) / 4
    return low, high


def float_horizontal(matrix):
    """Inputs along axis 0, packed band outputs along axis 1."""
    bands = []
    low = matrix.T
    for _ in range(4):
        low_t, high_t = float_lift(low)
        bands.append(high_t)
        low = low_t
    bands.append(low)
    return np.concatenate(bands, axis=0).T


# Test data

def sample_frames():
    return [
        ("natural", gen_cases.natural(11), model.Settings()),
        ("noise", gen_cases.noise(12), model.Settings(target=3000)),
        ("mixed", gen_cases.mixed(13), model.Settings(target=1400)),
        ("black", gen_cases.flat(0), model.Settings(target=6144)),
        ("short", gen_cases.natural(14, height=8), model.Settings(height=8, target=700)),
        ("odd target", gen_cases.natural(15, height=36),
         model.Settings(height=36, target=4999, delta=7, base=90)),
        ("runs", run_frame(), run_settings()),
    ]


def test_inverse():
    rng = np.random.default_rng(1)
    for height in (8, 32, 36):
        pixels = rng.integers(0, 4096, size=(height, model.COLUMNS)).astype(np.uint16)
        check_inverse(forward_packed(pixels), pixels)
    for pixels in worst_case_frames()[::7]:
        check_inverse(forward_packed(pixels), pixels)


def test_column_state():
    rng = np.random.default_rng(4)
    for height in (8, 32, 36):
        pixels = rng.integers(0, 4096, size=(height, model.COLUMNS)).astype(np.uint16)
        planes = model.split_planes(pixels)
        check_column_state(planes, model.vertical(planes))


def test_range():
    rng = np.random.default_rng(2)
    largest = 0
    for _ in range(4):
        pixels = rng.integers(0, 4096, size=(32, model.COLUMNS)).astype(np.uint16)
        largest = max(largest, check_range(forward_packed(pixels)))
    for pixels in worst_case_frames():
        largest = max(largest, check_range(forward_packed(pixels)))
    return f"largest coefficient {largest}, linear bound {linear_bound():.0f}"


def linear_bound():
    """Largest coefficient of the lifting without rounding: 2048 times the largest L1 gain."""
    horizontal_gain = np.abs(float_horizontal(np.eye(1024))).sum(axis=0).max()
    vertical_gain = max(np.abs(matrix).sum(axis=1).max() for matrix in float_lift(np.eye(32)))
    return 2048 * horizontal_gain * vertical_gain


def test_lane_order():
    pixels = gen_cases.natural(21, height=16)
    expected = reference_lanes(pixels)
    if not np.array_equal(model.transform(pixels), expected):
        raise AssertionError("lane order differs from the independent transform")


def test_decode():
    for name, pixels, settings in sample_frames():
        for candidates in (4, 8, 12):
            result = model.encode_frame(pixels, settings, candidates)
            decode_frame(result.words, result.last, settings, model.transform(pixels))


def test_window():
    for name, pixels, settings in sample_frames():
        for candidates in (4, 8, 12):
            check_window(model.encode_frame(pixels, settings, candidates))


def test_costs():
    frames = sample_frames()
    for name, pixels, settings in frames[:3] + frames[-1:]:
        result = model.encode_frame(pixels, settings, 8)
        check_costs(pixels, settings, result, (0, settings.precincts - 1))
        check_body_bits(result.words, pixels, settings, result)


def check_causal(q, pieces):
    """The estimator's causal additions give every band's coded bits exactly, each addition within 6 bits."""
    totals, largest = causal_bits(q)
    coded = {}
    for key, bits in pieces:
        coded[key] = coded.get(key, 0) + len(bits)
    wrong = [key for key in totals if totals[key] != coded.get(key)]
    if wrong:
        lane, plane, level = wrong[0]
        raise AssertionError(f"{len(wrong)} bands differ, first lane {lane} plane {plane} level {level}: "
                             f"counted {totals[wrong[0]]}, coded {coded.get(wrong[0])}")
    if largest >= 64:
        raise AssertionError(f"an addition of {largest} bits does not fit 6 bits")
    return largest


def causal_inputs():
    """Quantized precincts of the sample frames at their chosen base indices, run frame first."""
    frames = sample_frames()
    inputs = []
    for name, pixels, settings in frames[-1:] + frames[:3]:
        lanes = model.transform(pixels)
        result = model.encode_frame(pixels, settings, 8)
        for precinct in result.precincts:
            if not precinct.escape:
                inputs.append(quantize_lanes(lanes[precinct.number], precinct.base, settings.weights))
    return inputs


def test_causal():
    largest = 0
    for q, negative in causal_inputs():
        largest = max(largest, check_causal(q, encode_body(q, negative)))
    return f"largest addition {largest} bits"


# Frames built for the groups

def run_settings():
    return model.Settings(height=16, target=1024, delta=1, base=0, weights=[0] * 10)


def put(packed, lane, plane, precinct, level, index, value):
    packed[lane, plane, precinct, model.BAND_OFFSETS[level] + index] = value


def run_packed(escape=True, swap=False):
    """Four precincts in band layout: 0, 2 and 3 mostly zero, 1 too dense to code.

    With run_settings() every step is 0 up to base index 7, so most of these
    coefficients are their own quantized values.
    """
    packed = np.zeros((2, 4, 4, 1024), dtype=np.int64)
    rng = np.random.default_rng(6)
    for n in (0, 2, 3):
        # row 0: lane H writes throughout, lane L sits in groups, and the reverse in row 1
        for busy, quiet, planes in ((1, 0, (0, 1)), (0, 1, (2, 3))):
            for plane in planes:
                packed[busy, plane, n, 512:768] = rng.integers(-6, 7, 256)
                # in odd planes an escape after 15 zeros gives the estimator its largest addition
                index, value = (111, 40) if plane & 1 else (100, 4)
                put(packed, quiet, plane, n, 0, index, value)
                put(packed, quiet, plane, n, 1, 50, -40)
                put(packed, quiet, plane, n, 2, 62, 2)
                put(packed, quiet, plane, n, 3, 31, -2)
                put(packed, quiet, plane, n, 4, 30, 6)

        # coded groups ending at the plane-row end (lane L) and the precinct end (lane H)
        put(packed, 0, 1, n, 0, 505, 2)
        put(packed, 1, 3, n, 0, 511, -4)
    if escape:
        packed[:, :, 1] = rng.integers(30, 81, (2, 4, 1024)) * rng.choice([-1, 1], (2, 4, 1024))
    return packed[::-1].copy() if swap else packed


def run_frame(escape=True, swap=False):
    pixels = inverse_transform(run_packed(escape, swap))
    if pixels.min() < 0 or pixels.max() > 4095:
        raise AssertionError("the run frame leaves the pixel range")
    return pixels.astype(np.uint16)


def run_features(decoded):
    """Names of the group situations found in a decoded frame."""
    found = set()
    for n, (_, escape, _, _, log) in enumerate(decoded):
        if escape:
            around = [decoded[m] for m in (n - 1, n + 1) if 0 <= m < len(decoded)]
            if len(around) == 2 and all(not other[1] and other[4]["groups"] for other in around):
                found.add("escaped precinct between run-mode precincts")
            continue
        previous = decoded[n - 1] if n else None
        if (previous and not previous[1] and any(group[4] == 4095 for group in previous[4]["groups"])
                and any(group[3] < 64 for group in log["groups"])):
            found.add("back-to-back precincts with groups at the boundary")
        for lane, plane, level, first, last, size, zero in log["groups"]:
            kind = "zero" if zero else "coded"
            if log["written"][1 - lane, first + 1:last].any():
                found.add(f"{kind} group in lane {'LH'[lane]} while lane {'HL'[lane]} writes")
            if size == 1 << GROUP_LIMIT[level]:
                found.add(f"largest {kind} group of level {level}")
            if last == 2047:
                found.add(f"{kind} group ending at the plane-row end")
            if last == 4095:
                found.add(f"{kind} group ending at the precinct end")
        if log["escapes_in_groups"]:
            found.add("escape codeword in a coded group")
    return found


REQUIRED_FEATURES = {f"{kind} group in lane {lane} while lane {other} writes"
                     for kind in ("zero", "coded") for lane, other in (("L", "H"), ("H", "L"))}
REQUIRED_FEATURES |= {f"largest {kind} group of level {level}" for kind in ("zero", "coded") for level in range(5)}
REQUIRED_FEATURES |= {f"{kind} group ending at the {end} end" for kind in ("zero", "coded")
                      for end in ("plane-row", "precinct")}
REQUIRED_FEATURES |= {"escape codeword in a coded group", "escaped precinct between run-mode precincts",
                      "back-to-back precincts with groups at the boundary"}


def check_features(frames):
    """The run frames, decoded from their own words, show every situation of the group rules."""
    found = set()
    for pixels in frames:
        result = model.encode_frame(pixels, run_settings(), 8)
        found |= run_features(decode_frame(result.words, result.last, run_settings(), model.transform(pixels)))
    missing = REQUIRED_FEATURES - found
    if missing:
        raise AssertionError(f"{len(missing)} situations missing: " + "; ".join(sorted(missing)))
    return len(found)


def test_features():
    return f"{check_features([run_frame(), run_frame(swap=True)])} situations"


def unique_frames():
    """Sparse frames, in which most bands sit at k = 0, first the pair that a run count at the run's end could not tell apart."""
    count = 8
    frames = []
    for lane in (0, 1):
        packed = np.zeros((2, 4, count, 1024), dtype=np.int64)
        packed[lane, 0, 0, 2] = 20 + 10 * lane
        frames.append(inverse_transform(packed).astype(np.uint16))
    rng = np.random.default_rng(5)
    for share in (0.002, 0.02):
        packed = np.zeros((2, 4, count, 1024), dtype=np.int64)
        chosen = rng.random(packed.shape) < share
        packed[chosen] = rng.integers(-600, 601, size=int(chosen.sum()))
        frames.append(np.clip(inverse_transform(packed), 0, 4095).astype(np.uint16))
    return frames


def check_unique(frames, streams, settings=None):
    """Each stream decodes, from the settings alone, to its own frame's coefficients."""
    settings = settings or model.Settings()
    for number, (pixels, (words, last)) in enumerate(zip(frames, streams)):
        try:
            decode_frame(words, last, settings, model.transform(pixels))
        except AssertionError as error:
            raise AssertionError(f"frame {number}: {error}")


def test_unique_decoding():
    frames = unique_frames()
    results = [model.encode_frame(pixels, model.Settings(), 8) for pixels in frames]
    for result, pixels, lane in zip(results, frames, (0, 1)):
        q = quantize_lanes(model.transform(pixels)[0], result.precincts[0].base, model.Settings().weights)[0]
        if q.sum() != 1 or q[lane, 10] != 1:
            raise AssertionError("the first two frames do not quantize to the intended single coefficients")
    check_unique(frames, [(result.words, result.last) for result in results])

    # the run frames and their lane-swapped twin, in which every group changes lane
    runs = [run_frame(), run_frame(swap=True)]
    streams = [model.encode_frame(pixels, run_settings(), 8) for pixels in runs]
    check_unique(runs, [(result.words, result.last) for result in streams], run_settings())
    return f"{len(frames) + len(runs)} frames"


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_case(name):
    folder = os.path.join(CASES, name)
    settings = model.read_settings(os.path.join(folder, "settings.hex"))
    pixels = model.read_hex(os.path.join(folder, "pixels.hex"), np.uint16)
    with open(os.path.join(folder, "words.hex")) as stream:
        lines = stream.read().split()
    meta = model.read_hex(os.path.join(folder, "meta.hex"))
    return settings, pixels, lines, meta


def check_case(settings, pixels, lines, meta):
    """A case's files agree with each other, with the model and with the decoder."""
    if any(len(line) != 17 or line[0] not in "01" for line in lines):
        raise AssertionError("words.hex line not 17 digits with out_last first")
    if meta[0] != len(settings) or meta[1] != pixels.size or meta[2] != len(lines):
        raise AssertionError(f"meta.hex header {list(meta[:3])} disagrees with the files")
    if len(meta) != 3 + len(settings) or sum(meta[3:]) != len(lines):
        raise AssertionError("meta.hex frame sizes disagree with the words")
    words = np.array([int(line[1:], 16) for line in lines], dtype=np.uint64)
    last = np.array([int(line[0]) for line in lines])
    decoded = []
    pixel_at = word_at = 0
    for frame, frame_settings in enumerate(settings):
        size = frame_settings.height * model.COLUMNS
        image = pixels[pixel_at:pixel_at + size].reshape(frame_settings.height, model.COLUMNS)
        count = int(meta[3 + frame])
        result = model.encode_frame(image, frame_settings, gen_cases.BUILT_CANDIDATES)
        if not np.array_equal(result.words, words[word_at:word_at + count]):
            raise AssertionError(f"frame {frame}: words differ from the model")
        decoded.append(decode_frame(words[word_at:word_at + count], last[word_at:word_at + count],
                                    frame_settings, model.transform(image)))
        check_window(result)
        pixel_at += size
        word_at += count
    return decoded


def code_coverage(pixels, settings, result):
    """Largest k used and escape codewords in a frame's chosen bodies."""
    lanes = model.transform(pixels)
    largest = escapes = 0
    for precinct in result.precincts:
        if precinct.escape:
            continue
        _, q, k, _ = model.measure(lanes[[precinct.number]], np.array([[precinct.base]]), settings.weights)
        valid = np.broadcast_to(model.BAND_VALID, q.shape)
        largest = max(largest, int(k[valid].max()))
        escapes += int(((q >> k.astype(np.int64)) >= 11)[valid].sum())
    return largest, escapes


def test_cases():
    names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    if not names:
        raise AssertionError("no cases found")
    largest = escapes = 0
    groups = {True: 0, False: 0}
    for name in names:
        settings, pixels, lines, meta = read_case(name)
        decoded = check_case(settings, pixels, lines, meta)
        at = 0
        for frame_settings, frame in zip(settings, decoded):
            size = frame_settings.height * model.COLUMNS
            image = pixels[at:at + size].reshape(frame_settings.height, model.COLUMNS)
            at += size
            frame_k, frame_escapes = code_coverage(image, frame_settings, model.encode_frame(image, frame_settings, gen_cases.BUILT_CANDIDATES))
            largest = max(largest, frame_k)
            escapes += frame_escapes
            for precinct in frame:
                for group in (precinct[4]["groups"] if precinct[4] else []):
                    groups[group[6]] += 1
    return f"largest k {largest}, {escapes} escape codewords, {groups[True]} zero and {groups[False]} coded groups"


def last_position_choice(pixels, settings, candidates, cut):
    """Precinct 0's candidate from its costs, and from the same costs with candidate cut's leaving out the
    bits of the last position (4,095), as a cost register that missed the precinct's last addition gives."""
    lanes = model.transform(pixels)
    first = model.ladder_start(settings.base, candidates, settings.delta)
    bases = np.array([[first + j * settings.delta for j in range(candidates)]])
    bits, _, _, _, last = model.measure(lanes[:1], bases, settings.weights, last_position=True)
    available = settings.target // settings.precincts + settings.target % settings.precincts
    costs = 1 + (bits[0] + 63) // 64
    short = costs.copy()
    short[cut] = 1 + (bits[0, cut] - last[0, cut] + 63) // 64

    def finest(values):
        fits = np.nonzero(values <= available)[0]
        return int(fits[0]) if fits.size else -1

    return finest(costs), finest(short)


def check_last_position(pixels, settings, cut):
    chosen, short = last_position_choice(pixels, settings, gen_cases.BUILT_CANDIDATES, cut)
    result = model.encode_frame(pixels, settings, gen_cases.BUILT_CANDIDATES)
    if result.precincts[0].choice != chosen:
        raise AssertionError(f"precinct 0 picks candidate {result.precincts[0].choice}, the costs give {chosen}")
    if chosen == short:
        raise AssertionError(f"precinct 0 picks candidate {chosen} with or without the last position's bits "
                             f"in candidate {cut}'s cost")
    return f"precinct 0 picks candidate {chosen}, and {short} without the last position's bits in candidate {cut}'s cost"


def test_last_position():
    # frame 4 of the smalltarget case, built for candidate 1
    pixels, settings = gen_cases.case_list()["smalltarget"][4]
    return check_last_position(pixels, settings, 1)


# Broken inputs: every check must fail on its own

def bad_inputs():
    rng = np.random.default_rng(3)
    pixels = rng.integers(0, 4096, size=(32, model.COLUMNS)).astype(np.uint16)
    packed = forward_packed(pixels)
    natural = gen_cases.natural(11)
    settings = model.Settings()
    result = model.encode_frame(natural, settings, 8)

    def inverse():
        broken = packed.copy()
        broken[1, 2, 3, 700] += 1
        check_inverse(broken, pixels)

    def column_state():
        planes = model.split_planes(pixels)
        broken = model.vertical(planes)
        broken[1, 0, 0, 0] += 1
        check_column_state(planes, broken)

    def range_():
        # the worst pattern again, with 14-bit pixels
        frames = worst_case_frames()
        largest = [np.abs(forward_packed(frame)).max() for frame in frames]
        check_range(forward_packed(frames[int(np.argmax(largest))].astype(np.int64) * 4))

    def lane_order():
        swapped = natural.copy()
        expected = reference_lanes(swapped)
        expected[0, 0, [5, 7]] = expected[0, 0, [7, 5]]
        if not np.array_equal(model.transform(swapped), expected):
            raise AssertionError("lane order differs")

    def decode():
        words = result.words.copy()
        words[5] ^= np.uint64(1 << 40)
        decode_frame(words, result.last, settings, model.transform(natural))

    def window():
        longer = model.FrameResult(np.concatenate([result.words, result.words[:100]]),
                                   np.zeros(result.size + 100), result.precincts, result.target)
        check_window(longer)

    def costs():
        precincts = [model.Precinct(**vars(p)) for p in result.precincts]
        precincts[0].costs = list(precincts[0].costs)
        precincts[0].costs[3] += 1
        broken = model.FrameResult(result.words, result.last, precincts, result.target)
        check_costs(natural, settings, broken, (0,))

    def body_bits():
        words = result.words.copy()
        words[3] ^= np.uint64(1)
        check_body_bits(words, natural, settings, result)

    def unique():
        # the first frame's words for both frames, as a run count at the run's end gave them
        frames = unique_frames()[:2]
        first = model.encode_frame(frames[0], settings, 8)
        check_unique(frames, [(first.words, first.last)] * 2)

    def causal():
        # the body without groups, as the old code wrote it
        q, negative = causal_inputs()[0]
        check_causal(q, encode_body(q, negative, groups=False))

    def features():
        check_features([run_frame(escape=False), run_frame(escape=False, swap=True)])

    def unique_runs():
        # the run frame's words given for its lane-swapped twin
        runs = [run_frame(), run_frame(swap=True)]
        first = model.encode_frame(runs[0], run_settings(), 8)
        check_unique(runs, [(first.words, first.last)] * 2, run_settings())

    def last_position():
        # frame 2 of the smalltarget case, whose choice does not rest on the last position
        frame_pixels, frame_settings = gen_cases.case_list()["smalltarget"][2]
        check_last_position(frame_pixels, frame_settings, 1)

    def case():
        settings_list, case_pixels, lines, meta = read_case("workload")
        lines = list(lines)
        lines[-1] = "0" + lines[-1][1:]
        check_case(settings_list, case_pixels, lines, meta)

    return {"inverse": inverse, "column state": column_state, "range": range_,
            "lane order": lane_order, "decode": decode, "window": window, "costs": costs,
            "body bits": body_bits, "causal count": causal, "case": case, "unique decoding": unique,
            "unique decoding, run frames": unique_runs, "run situations": features,
            "last position": last_position}


TESTS = {"inverse": test_inverse, "column state": test_column_state, "range": test_range,
         "lane order": test_lane_order, "decode": test_decode, "window": test_window,
         "costs": test_costs, "causal count": test_causal, "cases": test_cases,
         "unique decoding": test_unique_decoding, "run situations": test_features,
         "last position": test_last_position}


def main(argv):
    # with --bad every check gets a broken input and must fail on it
    failures = 0
    if "--bad" in argv:
        for name, run in bad_inputs().items():
            try:
                run()
            except AssertionError as error:
                print(f"FAILS AS EXPECTED  {name}: {error}")
            else:
                print(f"NOT CAUGHT         {name}")
                failures += 1
    else:
        for name, run in TESTS.items():
            try:
                value = run()
            except AssertionError as error:
                print(f"FAIL  {name}: {error}")
                failures += 1
            else:
                print(f"PASS  {name}" + (f" ({value})" if value else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
