#!/usr/bin/env python3
"""Bit-exact, untimed reference model of the Cepheus-RCE encoder.

The model splits the Bayer planes, runs the vertical and the four horizontal
5/3 levels, puts every plane row into the lane order of the hardware, and then
measures, chooses and codes each precinct the way the rate controller and the
coder do. The band state machine (Rice parameter and zero groups) runs
vectorized over all bands and candidates of a pair of precincts, because the
ladder of precinct n depends on the choice of precinct n-2 only.
"""

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

import numpy as np

COLUMNS = 2048
PLANE_WIDTH = 1024
LEVELS = 5
BAND_LENGTHS = (512, 256, 128, 64, 64)
BAND_OFFSETS = (0, 512, 768, 896, 960)
POSITIONS = 4096
GROUP_ORDER_LIMIT = np.array([4, 3, 2, 1, 1], dtype=np.int64)
MANTISSA = np.array([32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867], dtype=np.int64)
HEADER_MARK = 0xA5
FILLER_WORD = 0x5A00_0000_0000_0000
DEFAULT_REGISTERS = (0x0000, 0x0001, 32, 0x1000, 0x0000, 0x2804,
                     0x0608, 0x0204, 0x0C00, 0x080A, 0x0406, 0, 0, 0, 0, 0)


# Settings

@dataclass
class Settings:
    enable: int = 1
    height: int = 32
    target: int = 0x1000
    delta: int = 4
    base: int = 40
    weights: list = field(default_factory=lambda: [8, 6, 4, 2, 0, 12, 10, 8, 6, 4])

    @classmethod
    def from_registers(cls, values):
        weights = []
        for register in values[6:11]:
            weights.append(register & 0x3F)
            weights.append((register >> 8) & 0x3F)
        return cls(enable=values[1] & 1,
                   height=values[2] & 0x1FFF,
                   target=(values[3] & 0xFFFF) | ((values[4] & 0x3F) << 16),
                   delta=values[5] & 0xF,
                   base=(values[5] >> 8) & 0x7F,
                   weights=weights)

    def registers(self):
        values = [0] * 16
        values[1] = self.enable & 1
        values[2] = self.height
        values[3] = self.target & 0xFFFF
        values[4] = (self.target >> 16) & 0x3F
        values[5] = (self.delta & 0xF) | ((self.base & 0x7F) << 8)
        for index in range(5):
            values[6 + index] = self.weights[2 * index] | (self.weights[2 * index + 1] << 8)
        return values

    @property
    def precincts(self):
        return self.height // 4

    def check(self, candidates):
        # the register block refuses any of these, so a frame never sees them
        if self.height % 4 or not 8 <= self.height <= 8188:
            raise ValueError(f"illegal height {self.height}")
        if not self.precincts <= self.target <= 2048 * self.precincts:
            raise ValueError(f"target {self.target} outside {self.precincts}..{2048 * self.precincts}")
        if self.delta == 0 or (candidates - 1) * self.delta > 127:
            raise ValueError(f"illegal ladder delta {self.delta} for {candidates} candidates")
        if any(not 0 <= weight <= 63 for weight in self.weights):
            raise ValueError("weight out of range")


# Wavelet

def lift_forward(x, axis):
    """One 5/3 level along an axis of even length, symmetric extension."""
    x = np.moveaxis(x, axis, -1)
    even = x[..., 0::2]
    odd = x[..., 1::2]
    next_even = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    high = odd - ((even + next_even) >> 1)
    previous_high = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    low = even + ((previous_high + high + 2) >> 2)
    return np.moveaxis(low, -1, axis), np.moveaxis(high, -1, axis)


def split_planes(pixels):
    """Level-shifted planes R, Gr, Gb, B, each (H/2, 1024)."""
    samples = pixels.astype(np.int64) - 2048
    return np.stack([samples[0::2, 0::2], samples[0::2, 1::2],
                     samples[1::2, 0::2], samples[1::2, 1::2]])


def vertical(planes):
    """Returns (lanes, planes, precincts, columns): lane 0 is s[n], lane 1 is d[n]."""
    low, high = lift_forward(planes, axis=1)
    return np.stack([low, high])


def horizontal(rows):
    """Four levels along the last axis, bands packed as H1, H2, H3, H4, L4."""
    bands = []
    low = rows
    for _ in range(4):
        low, high = lift_forward(low, axis=-1)
        bands.append(high)
    bands.append(low)
    return np.concatenate(bands, axis=-1)


# Slot order and lane positions

def slot_map():
    level = np.zeros(PLANE_WIDTH, dtype=np.int64)
    index = np.zeros(PLANE_WIDTH, dtype=np.int64)
    for slot in range(PLANE_WIDTH):
        group, phase = divmod(slot, 16)
        if phase == 0:
            level[slot], index[slot] = 4, group
        elif phase & 1:
            level[slot], index[slot] = 0, 8 * group + (phase - 1) // 2
        elif phase in (2, 6, 10, 14):
            level[slot], index[slot] = 1, 4 * group + (phase - 2) // 4
        elif phase in (4, 12):
            level[slot], index[slot] = 2, 2 * group + (phase - 4) // 8
        else:
            level[slot], index[slot] = 3, group
    return level, index


SLOT_LEVEL, SLOT_INDEX = slot_map()
SLOT_SOURCE = np.array(BAND_OFFSETS)[SLOT_LEVEL] + SLOT_INDEX

POSITION = np.arange(POSITIONS)
POSITION_PLANE = 2 * (POSITION >> 11) + (POSITION & 1)
POSITION_SLOT = (POSITION & 2047) >> 1
POSITION_LEVEL = SLOT_LEVEL[POSITION_SLOT]
POSITION_INDEX = SLOT_INDEX[POSITION_SLOT]
POSITION_BAND_FIRST = POSITION_INDEX == 0
POSITION_BAND_LAST = POSITION_INDEX == np.array(BAND_LENGTHS)[POSITION_LEVEL] - 1

# band gather: (plane, level, index) -> lane position, padded to 512
BAND_POSITION = np.zeros((4, LEVELS, 512), dtype=np.int64)
BAND_POSITION[POSITION_PLANE, POSITION_LEVEL, POSITION_INDEX] = POSITION
BAND_VALID = np.arange(512)[None, :] < np.array(BAND_LENGTHS)[:, None]


def lane_order(bands):
    """(lanes, planes, precincts, 1024) packed bands -> (precincts, lanes, 4096)."""
    slots = bands[..., SLOT_SOURCE]
    lanes, _, precincts, _ = slots.shape
    slots = slots.reshape(lanes, 2, 2, precincts, PLANE_WIDTH)
    return slots.transpose(3, 0, 1, 4, 2).reshape(precincts, lanes, POSITIONS)


def transform(pixels):
    return lane_order(horizontal(vertical(split_planes(pixels))))


# Quantizer

def quantize(magnitude, step):
    step = np.minimum(step, 127)
    return (magnitude * MANTISSA[step & 7]) >> (15 + (step >> 3))


def band_steps(weights, bases):
    """Step per (..., lane, level) for base indices of any shape."""
    weights = np.asarray(weights, dtype=np.int64).reshape(2, LEVELS)
    return np.minimum(weights + np.asarray(bases)[..., None, None], 127)


# Rice code

def rice_step(q, k):
    """Codeword length and next k of one coefficient in every band at once."""
    unary = q >> k
    length = np.where(unary >= 11, 27, unary + 1 + k + (q != 0))
    shrink = (k >= 1) & (q < (1 << np.maximum(k - 1, 0)))
    k_next = np.where(unary >= 2, np.minimum(k + 1, 14), np.where(shrink, k - 1, k))
    return length, k_next


def measure(lanes, bases, weights, last_position=False):
    """Body bits of each precinct at each base index, counted causally.

    lanes is (precincts, 2, 4096), bases (precincts, candidates). Returns the
    bits, the quantized magnitudes, the k before every coefficient and the size
    of the group that opens at it (0 where none opens), the last three in band
    layout (precincts, candidates, lane, plane, level, 512). With last_position,
    it also returns the bits that both lanes' last position (4,095: plane 3,
    level 0, index 511) adds, as (precincts, candidates).
    """
    magnitude = np.abs(lanes)[:, :, BAND_POSITION]
    steps = band_steps(weights, bases)
    q = quantize(magnitude[:, None], steps[:, :, :, None, :, None])
    shape = q.shape[:-1]
    k = np.full(shape, 2, dtype=np.int64)
    order = np.ones(shape, dtype=np.int64)
    limit = np.broadcast_to(GROUP_ORDER_LIMIT, shape)
    inside = np.zeros(shape, dtype=bool)
    zeros_so_far = np.zeros(shape, dtype=bool)
    k_trace = np.empty(q.shape, dtype=np.int8)
    group_trace = np.zeros(q.shape, dtype=np.int8)
    bits = np.zeros(shape, dtype=np.int64)
    for t in range(512):
        valid = BAND_VALID[:, t]
        value = q[..., t]
        size = 1 << order
        k_trace[..., t] = k

        # opening
        opening = valid & ~inside & (k == 0) & (t % size == 0)
        group_trace[..., t] = np.where(opening, size, 0)
        inside |= opening
        zeros_so_far |= opening

        # a coded group pays for its earlier zeros at its first nonzero
        length, k_next = rice_step(value, k)
        earlier = t & (size - 1)
        in_group = np.where(zeros_so_far, np.where(value == 0, 0, earlier + length), length)
        cost = np.where(inside, in_group, length) + opening
        bits += np.where(valid, cost, 0)
        if t == 511:
            last_bits = np.where(valid, cost, 0)[..., 3, 0].sum(axis=-1)
        zeros_so_far &= value == 0
        k = np.where(valid, k_next, k)

        # closing
        closing = valid & inside & (earlier == size - 1)
        grown = np.where(zeros_so_far, np.minimum(order + 1, limit), np.maximum(order - 1, 1))
        order = np.where(closing, grown, order)
        inside &= ~closing
    if last_position:
        return bits.sum(axis=(2, 3, 4)), q, k_trace, group_trace, last_bits
    return bits.sum(axis=(2, 3, 4)), q, k_trace, group_trace


def codewords(q, negative, k):
    """Value and length of every codeword, arrays of one shape."""
    q = q.astype(np.int64)
    k = k.astype(np.int64)
    sign = negative.astype(np.int64)
    nonzero = q != 0
    unary = q >> k
    escape = unary >= 11
    plain_unary = np.where(escape, 0, unary)
    value_plain = ((((1 << plain_unary) - 1) << 1) << k) | (q & ((1 << k) - 1))
    value_plain = np.where(nonzero, (value_plain << 1) | sign, value_plain)
    value_escape = (((0x7FF << 15) | q) << 1) | sign
    value = np.where(escape, value_escape, value_plain)
    length = np.where(escape, 27, unary + 1 + k + nonzero)
    return value.astype(np.uint64), length


def pack_bits(values, lengths):
    """Concatenate codewords MSB first and pad with zeros to 64-bit words."""
    shifts = np.arange(31, -1, -1, dtype=np.uint64)
    matrix = ((values[:, None] >> shifts[None, :]) & np.uint64(1)).astype(np.uint8)
    keep = np.arange(32)[None, :] >= (32 - lengths)[:, None]
    bits = matrix[keep]
    padded = np.zeros(-(-bits.size // 64) * 64, dtype=np.uint8)
    padded[:bits.size] = bits
    return np.packbits(padded).view(">u8").astype(np.uint64)


def code_body(lanes, q, k_trace, group_trace):
    """Body words of one precinct from its chosen candidate's traces.

    A group's flag looks ahead over its own coefficients, which the coder finds
    in the 60 positions of each lane that it holds after the one it codes.
    """
    negative = (lanes[:, BAND_POSITION] < 0) & (q != 0)
    value, length = codewords(q, negative, k_trace)
    length = np.where(BAND_VALID, length, 0)

    # flags, and the members of zero groups
    size = group_trace.astype(np.int64)
    opening = size > 0
    nonzero = np.concatenate([np.zeros(q.shape[:-1] + (1,), dtype=np.int64),
                              np.cumsum(q != 0, axis=-1)], axis=-1)
    end = np.minimum(np.arange(512) + size, 512)
    flag = opening & (np.take_along_axis(nonzero, end, axis=-1) > nonzero[..., :-1])
    silent = np.zeros(q.shape, dtype=bool)
    for group in (2, 4, 8, 16):
        start = opening & (size == group) & ~flag
        for offset in range(group):
            silent[..., offset:] |= start[..., :512 - offset]
    length = np.where(silent, 0, length)
    value = np.where(silent, np.uint64(0), value)
    value = np.where(opening, (flag.astype(np.uint64) << length.astype(np.uint64)) | value, value)
    length = length + opening

    lane_value = np.zeros((2, POSITIONS), dtype=np.uint64)
    lane_length = np.zeros((2, POSITIONS), dtype=np.int64)
    valid = np.broadcast_to(BAND_VALID, q.shape[1:])
    for lane in range(2):
        lane_value[lane, BAND_POSITION[valid]] = value[lane][valid]
        lane_length[lane, BAND_POSITION[valid]] = length[lane][valid]

    # lane L before lane H at each position
    order_value = lane_value.T.reshape(-1)
    order_length = lane_length.T.reshape(-1)
    return pack_bits(order_value, order_length), int(order_length.sum())


# Rate control and framing

@dataclass
class Precinct:
    number: int
    first_base: int
    bases: list
    costs: list
    choice: int
    base: int
    escape: bool
    body_words: int
    filler_words: int
    slack: int


@dataclass
class FrameResult:
    words: np.ndarray
    last: np.ndarray
    precincts: list
    target: int
    lanes: np.ndarray = None

    @property
    def size(self):
        return len(self.words)

    @property
    def percent(self):
        return 100.0 * self.size / self.target


def header_word(escape, first, last, number, base, body_words):
    return ((HEADER_MARK << 56) | (int(escape) << 55) | (int(first) << 54) | (int(last) << 53)
            | (number << 32) | (base << 24) | body_words)


def ladder_start(reference, candidates, delta):
    return min(max(reference - (candidates // 2) * delta, 0), 127 - (candidates - 1) * delta)


def encode_frame(pixels, settings, candidates=8, keep_lanes=False):
    settings.check(candidates)
    height = settings.height
    if pixels.shape != (height, COLUMNS):
        raise ValueError(f"frame is {pixels.shape}, expected ({height}, {COLUMNS})")
    count = settings.precincts
    delta = settings.delta
    lanes = transform(pixels)

    budget = settings.target // count
    slack = settings.target - count * budget
    cap = settings.target // 64
    reference = {-2: settings.base, -1: settings.base}
    words = []
    precincts = []

    # two precincts at a time: their ladders rest on n-2 and n-1 only
    for start in range(0, count, 2):
        batch = list(range(start, min(start + 2, count)))
        first_bases = [ladder_start(reference[n - 2], candidates, delta) for n in batch]
        bases = np.array([[b + j * delta for j in range(candidates)] for b in first_bases])
        bits, q, k_trace, group_trace = measure(lanes[batch], bases, settings.weights)
        costs = 1 + (bits + 63) // 64

        for slot, n in enumerate(batch):
            fits = np.nonzero(costs[slot] <= budget + slack)[0]
            escape = fits.size == 0
            if escape:
                choice = -1
                base = int(bases[slot, -1])
                cost = 1
                reference[n] = base + (candidates // 2 + 1) * delta
                body = np.zeros(0, dtype=np.uint64)
            else:
                choice = int(fits[0])
                base = int(bases[slot, choice])
                cost = int(costs[slot, choice])
                reference[n] = base
                body, body_bits = code_body(lanes[n], q[slot, choice], k_trace[slot, choice],
                                            group_trace[slot, choice])
                if body_bits != bits[slot, choice] or len(body) != cost - 1:
                    raise AssertionError(f"precinct {n}: coded length differs from the measured one")

            slack += budget - cost
            filler = 0
            if slack > cap:
                filler = slack - cap
                slack = cap
            words.append(header_word(escape, n == 0, n == count - 1, n, base, len(body)))
            words.extend(int(word) for word in body)
            words.extend([FILLER_WORD] * filler)
            precincts.append(Precinct(n, first_bases[slot], [int(b) for b in bases[slot]],
                                      [int(c) for c in costs[slot]], choice, base, escape,
                                      len(body), filler, slack))

    words = np.array(words, dtype=np.uint64)
    last = np.zeros(len(words), dtype=np.uint8)
    last[-1] = 1
    return FrameResult(words, last, precincts, settings.target, lanes if keep_lanes else None)


# Files

def read_hex(path, dtype=np.int64):
    with open(path) as stream:
        return np.array([int(line, 16) for line in stream if line.strip()], dtype=dtype)


def read_settings(path):
    values = read_hex(path)
    if values.size % 16:
        raise ValueError(f"{path}: {values.size} lines, not a multiple of 16")
    return [Settings.from_registers(list(values[i:i + 16])) for i in range(0, values.size, 16)]


def write_words(stream, result):
    for last, word in zip(result.last, result.words):
        stream.write(f"{int(last):x}{int(word):016x}\n")


def dump_frame(directory, frame, pixels, result, settings):
    """Intermediate results of one frame, as text tables."""
    os.makedirs(directory, exist_ok=True)
    count = settings.precincts
    columns = np.arange(PLANE_WIDTH)

    coefficients = vertical(split_planes(pixels))
    with open(os.path.join(directory, f"frame{frame}_vertical.txt"), "w") as stream:
        stream.write("# precinct plane column s d\n")
        for n in range(count):
            for plane in range(4):
                block = np.column_stack([np.full(PLANE_WIDTH, n), np.full(PLANE_WIDTH, plane), columns,
                                         coefficients[0, plane, n], coefficients[1, plane, n]])
                np.savetxt(stream, block, fmt="%d")

    lanes = result.lanes if result.lanes is not None else transform(pixels)
    with open(os.path.join(directory, f"frame{frame}_lanes.txt"), "w") as stream:
        stream.write("# precinct position coef_l coef_h odd level band_first band_last "
                     "first last frame_first frame_last\n")
        for n in range(count):
            block = np.column_stack([
                np.full(POSITIONS, n), POSITION, lanes[n, 0], lanes[n, 1], POSITION & 1,
                POSITION_LEVEL, POSITION_BAND_FIRST, POSITION_BAND_LAST,
                POSITION == 0, POSITION == POSITIONS - 1,
                np.full(POSITIONS, n == 0), np.full(POSITIONS, n == count - 1)]).astype(np.int64)
            np.savetxt(stream, block, fmt="%d")

    with open(os.path.join(directory, f"frame{frame}_costs.txt"), "w") as stream:
        candidates = len(result.precincts[0].costs)
        names = " ".join(f"cost{j}" for j in range(candidates))
        stream.write(f"# precinct first_base {names} choice base escape body_words filler_words slack\n")
        for p in result.precincts:
            fields = [p.number, p.first_base, *p.costs, p.choice, p.base, int(p.escape),
                      p.body_words, p.filler_words, p.slack]
            stream.write(" ".join(str(value) for value in fields) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Encode raw Bayer frames with the reference model.")
    parser.add_argument("pixels", help="pixel file, one 3-digit hex pixel a line, frames in order")
    parser.add_argument("--settings", help="settings file, 16 register lines a frame")
    parser.add_argument("--height", type=int, default=32, help="frame height without a settings file")
    parser.add_argument("--frames", type=int, default=1, help="frame count without a settings file")
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--words", help="output words file (out_last digit, then 16 hex digits)")
    parser.add_argument("--dump", help="directory for vertical, lane and cost tables")
    args = parser.parse_args(argv)

    if args.settings:
        frames = read_settings(args.settings)
    else:
        frames = [Settings(height=args.height) for _ in range(args.frames)]
    pixels = read_hex(args.pixels, np.uint16)
    expected = sum(s.height * COLUMNS for s in frames)
    if pixels.size != expected:
        parser.error(f"{pixels.size} pixels, settings need {expected}")

    output = open(args.words, "w") if args.words else None
    offset = 0
    for frame, settings in enumerate(frames):
        size = settings.height * COLUMNS
        image = pixels[offset:offset + size].reshape(settings.height, COLUMNS)
        offset += size
        begin = time.time()
        result = encode_frame(image, settings, args.candidates, keep_lanes=bool(args.dump))
        elapsed = time.time() - begin
        bases = " ".join("E" if p.escape else str(p.base) for p in result.precincts[:16])
        print(f"frame {frame}: {result.size} words of {settings.target} "
              f"({result.percent:.2f}%), {elapsed:.1f} s, bases {bases}")
        if output:
            write_words(output, result)
        if args.dump:
            dump_frame(args.dump, frame, image, result, settings)
    if output:
        output.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
