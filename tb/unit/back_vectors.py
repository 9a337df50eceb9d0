#!/usr/bin/env python3
"""Writes lane, command and output vectors for the coder and store testbench.

The run mode's measure and body below are written apart from the reference
model's. They stand in for it with --own, or where the model has no zero groups,
so that the two can be compared word for word.
"""

import argparse
import os
import sys

import numpy as np

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)
import gen_cases as scenes  # noqa: E402
import rce_model as model  # noqa: E402

# run mode
GROUP_ORDER_MAX = np.array([4, 3, 2, 1, 1])


def run_mode_trace(q):
    """Bits of every coefficient, counted the coder's way and the estimator's way.

    q is (..., level, 512) in band layout. Returns the coder's flag bits
    (-1 where no group opens, else the flag), a silent mask for coefficients
    inside zero groups, the k before every coefficient, and the estimator's
    causal count per coefficient.
    """
    shape = q.shape[:-1]
    order_max = np.broadcast_to(GROUP_ORDER_MAX, shape)
    nonzero = np.concatenate([np.zeros(shape + (1,), dtype=np.int64),
                              np.cumsum(q != 0, axis=-1)], axis=-1)
    k = np.full(shape, 2, dtype=np.int64)
    order = np.ones(shape, dtype=np.int64)
    open_group = np.zeros(shape, dtype=bool)
    zero_group = np.zeros(shape, dtype=bool)
    all_zero = np.zeros(shape, dtype=bool)
    flags = np.full(q.shape, -1, dtype=np.int64)
    silent = np.zeros(q.shape, dtype=bool)
    k_trace = np.empty(q.shape, dtype=np.int64)
    causal = np.zeros(q.shape, dtype=np.int64)
    for t in range(512):
        valid = model.BAND_VALID[:, t]
        qt = q[..., t]
        size = 1 << order
        index = t & (size - 1)
        opening = valid & ~open_group & (k == 0) & (index == 0)
        end = np.minimum(t + size, 512)
        window = np.take_along_axis(nonzero, end[..., None], axis=-1)[..., 0] - nonzero[..., t]
        flag = opening & (window > 0)
        inside = open_group | opening
        zero_group = np.where(opening, ~flag, zero_group)
        all_zero = np.where(opening, True, all_zero)
        length, k_next = model.rice_step(qt, k)

        flags[..., t] = np.where(opening, flag.astype(np.int64), -1)
        silent[..., t] = valid & inside & zero_group
        k_trace[..., t] = k
        deferred = np.where(inside & all_zero & (qt != 0), index + length, length)
        deferred = np.where(inside & all_zero & (qt == 0), 0, deferred)
        causal[..., t] = np.where(valid, opening + deferred, 0)

        close = inside & (index == size - 1)
        all_zero = all_zero & (qt == 0)
        order = np.where(valid & close, np.where(zero_group, np.minimum(order + 1, order_max),
                                                 np.maximum(order - 1, 1)), order)
        open_group = valid & inside & ~close
        k = np.where(valid, k_next, k)
    return flags, silent, k_trace, causal


def run_measure(lanes, bases, weights):
    """The model's measure with zero groups, from the causal count."""
    magnitude = np.abs(lanes)[:, :, model.BAND_POSITION]
    steps = model.band_steps(weights, bases)
    q = model.quantize(magnitude[:, None], steps[:, :, :, None, :, None])
    flags, silent, k_trace, causal = run_mode_trace(q)
    return causal.sum(axis=(2, 3, 4, 5)), q, k_trace


def run_code_body(lanes, q, k_trace):
    """Body words of one precinct with zero groups, written the coder's way."""
    flags, silent, k_trace, _ = run_mode_trace(q)
    negative = (lanes[:, model.BAND_POSITION] < 0) & (q != 0)
    value, length = model.codewords(q, negative, k_trace)
    value = np.where(silent, np.uint64(0), value)
    length = np.where(silent, 0, length)
    value = np.where(flags == 1, value | (np.uint64(1) << length.astype(np.uint64)), value)
    length = np.where(flags >= 0, length + 1, length)
    length = np.where(model.BAND_VALID, length, 0)
    lane_value = np.zeros((2, model.POSITIONS), dtype=np.uint64)
    lane_length = np.zeros((2, model.POSITIONS), dtype=np.int64)
    valid = np.broadcast_to(model.BAND_VALID, q.shape[1:])
    for lane in range(2):
        lane_value[lane, model.BAND_POSITION[valid]] = value[lane][valid]
        lane_length[lane, model.BAND_POSITION[valid]] = length[lane][valid]
    order_value = lane_value.T.reshape(-1)
    order_length = lane_length.T.reshape(-1)
    assert order_length.max() <= 56
    return model.pack_bits(order_value, order_length), int(order_length.sum())


class Unused:
    """Stands in for the model's traces that our body does not need."""

    def __getitem__(self, index):
        return None


def use_run_mode(own=False):
    """Takes the model's run mode, or ours where it has none or own is set.

    A precinct of zeros costs at least 8,192 bits without zero groups.
    """
    lanes = np.zeros((1, 2, model.POSITIONS), dtype=np.int64)
    result = model.measure(lanes, np.zeros((1, 1), dtype=np.int64), [0] * 10)
    if int(result[0][0, 0]) < model.POSITIONS * 2 and not own:
        return "model"
    padding = (Unused(),) * (len(result) - 3)
    model.measure = lambda *args: run_measure(*args) + padding
    model.code_body = lambda lanes, q, k_trace, *traces: run_code_body(lanes, q, k_trace)
    return "own"


def frames(height):
    precincts = height // 4
    settings = lambda **changes: scenes.default_settings(height=height, **changes)  # noqa: E731
    return [
        (scenes.natural(101, height), settings(target=precincts * 1024)),
        (scenes.noise(505, height), settings(target=precincts * 4)),
        (scenes.flat(0, height), settings(target=precincts * 700)),
        (scenes.mixed(1201, height), settings(target=precincts * 350)),
        (scenes.noise(506, 8), scenes.default_settings(height=8, target=2 * 2000)),
        (scenes.natural(102, height), settings(target=precincts * 300)),
        (scenes.noise(507, height), settings(target=precincts)),
        (scenes.natural(103, 12), scenes.default_settings(height=12, target=3 * 600)),
    ]


def dense_frames(height):
    """Noise at the finest steps, the densest body that the rate control lets through."""
    precincts = height // 4
    settings = scenes.default_settings(height=height, target=precincts * 2048, base=0, delta=1,
                                       weights=[0] * 10)
    return [(scenes.noise(seed, height), settings) for seed in (701, 702)]


def crafted_lanes(seed, precincts, kinds=(0, 1, 2, 3)):
    """Lane coefficients made for the zero groups, four kinds of precinct in turn.

    Sparse precincts have the same coefficients in both lanes, so that an escape
    that opens a group meets another one and a position writes 56 bits. Tail
    precincts are zero but for the last coefficients of every band, zero
    precincts let every band reach its largest group and end the body on an
    empty position, with one coefficient that makes the body a whole number of
    words at the finest step, and burst precincts put single nonzeros on and off the
    group boundaries, where k has just fallen back to zero.
    """
    rng = np.random.default_rng(seed)
    lengths = np.array(model.BAND_LENGTHS)
    bands = np.zeros((precincts, 2, 4, model.LEVELS, 512), dtype=np.int64)
    for n in range(precincts):
        kind = kinds[n % len(kinds)]
        if kind == 0:
            values = rng.choice([1, 1, 2, 3, 15, 40, 300, 11000], size=(4, model.LEVELS, 512))
            values *= rng.random((4, model.LEVELS, 512)) < 0.04
            values *= rng.choice([-1, 1], size=values.shape)
            bands[n, 0] = values
            bands[n, 1] = values
        elif kind == 1:
            for level in range(model.LEVELS):
                bands[n, :, :, level, lengths[level] - 1] = 5
                bands[n, :, 2:, level, lengths[level] - 2] = -1
        elif kind == 3:
            for lane in range(2):
                for plane in range(4):
                    for level in range(model.LEVELS):
                        spots = rng.integers(0, lengths[level], size=lengths[level] // 12)
                        bands[n, lane, plane, level, spots] = rng.choice([1, -2, 7, 60], size=spots.size)
    bands = np.where(model.BAND_VALID, bands, 0)
    lanes = np.zeros((precincts, 2, model.POSITIONS), dtype=np.int64)
    valid = np.broadcast_to(model.BAND_VALID, (4, model.LEVELS, 512))
    zero_precinct = None
    for n in range(precincts):
        for lane in range(2):
            lanes[n, lane, model.BAND_POSITION[valid]] = bands[n, lane][valid]
        if kinds[n % len(kinds)] == 2:
            if zero_precinct is None:
                whole_words(lanes[n])
                zero_precinct = lanes[n].copy()
            lanes[n] = zero_precinct
    return lanes


def whole_words(lanes):
    """Sets the first coefficients of H1 and H2 of plane R in lane L so that the
    body's bits fill whole words, with the rest of the precinct as it is."""
    values = np.arange(0, 2048)
    first = model.BAND_POSITION[0, :2, 0]
    lanes[0, first] = 0
    band = np.abs(lanes[0][model.BAND_POSITION[0]])
    rest = int(model.measure(lanes[None], np.zeros((1, 1), dtype=np.int64), [0] * 10)[0][0, 0])
    rest -= int(run_mode_trace(band[None])[3].sum())
    counts = []
    for level in range(2):
        trial = np.repeat(band[None], values.size, axis=0)
        trial[:, level, 0] = values
        counts.append(run_mode_trace(trial)[3][:, level].sum(axis=1)
                      - run_mode_trace(band[None])[3][0, level].sum())
    base = int(run_mode_trace(band[None])[3].sum())
    total = rest + base + counts[0][:, None] + counts[1][None, :]
    fits = np.argwhere(total % 64 == 0)
    assert fits.size, "no first coefficients give whole words"
    lanes[0, first] = values[fits[0]]
    bits = model.measure(lanes[None], np.zeros((1, 1), dtype=np.int64), [0] * 10)[0]
    assert int(bits[0, 0]) % 64 == 0


def crafted_frames(height):
    """Crafted lanes at the finest steps.

    The first frame has a budget that every candidate fits. The second has zero
    precincts alone and a target of exactly their cost, so that no filler follows
    the last body and its last word, which ends on empty positions, carries out_last.
    """
    precincts = height // 4
    settings = scenes.default_settings(height=height, target=precincts * 2048, base=0, delta=1,
                                       weights=[0] * 10)
    zeros = crafted_lanes(0, precincts, kinds=(2,))
    cost = encode(zeros, settings).precincts[0].costs[0]
    exact = scenes.default_settings(height=height, target=precincts * cost, base=0, delta=1, weights=[0] * 10)
    return [(crafted_lanes(801, precincts), settings), (zeros, exact)]


def encode(pixels, settings, candidates=8):
    """The model's frame, from pixels or from crafted lanes in their place."""
    if pixels.shape[1] == model.COLUMNS:
        return model.encode_frame(pixels, settings, candidates, keep_lanes=True)
    transform = model.transform
    model.transform = lambda image: pixels
    try:
        return model.encode_frame(np.zeros((settings.height, model.COLUMNS), dtype=np.uint16), settings,
                                  candidates, keep_lanes=True)
    finally:
        model.transform = transform


def estimator_dump(folder, candidates, height=32):
    """Settings and model tables of the crafted frames for the estimator bench."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "settings.hex"), "w") as settings_file:
        for frame, (lanes, settings) in enumerate(crafted_frames(height)):
            result = encode(lanes, settings, candidates)
            model.dump_frame(folder, frame, np.zeros((height, model.COLUMNS), dtype=np.uint16), result, settings)
            settings_file.writelines(f"{value:04x}\n" for value in settings.registers())
            print(f"crafted frame {frame}: {result.size} words, bases {[p.base for p in result.precincts]}")


def command(precinct, count):
    fields = ((precinct.base, 7), (int(precinct.escape), 1), (precinct.body_words, 16),
              (precinct.filler_words, 13), (precinct.number, 16),
              (int(precinct.number == 0), 1), (int(precinct.number == count - 1), 1))
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--dense", action="store_true", help="dense noise frames only")
    parser.add_argument("--crafted", action="store_true", help="crafted lanes only")
    parser.add_argument("--own", action="store_true", help="our run mode in place of the model's")
    parser.add_argument("--estimator", type=int, metavar="CANDIDATES",
                        help="write the estimator bench's settings and tables of the crafted frames instead")
    args = parser.parse_args(argv)
    print(f"run mode: {use_run_mode(args.own)}")
    if args.estimator:
        estimator_dump(args.out, args.estimator)
        return 0
    os.makedirs(args.out, exist_ok=True)

    position = np.arange(model.POSITIONS)
    weights = None
    counts = [0, 0, 0]
    starts = []
    with open(os.path.join(args.out, "lanes.hex"), "w") as lanes_file, \
            open(os.path.join(args.out, "commands.hex"), "w") as command_file, \
            open(os.path.join(args.out, "words.hex"), "w") as word_file:
        if args.crafted:
            scenes_list = crafted_frames(args.height)
        elif args.dense:
            scenes_list = dense_frames(args.height)
        else:
            scenes_list = frames(args.height)
        for pixels, settings in scenes_list:
            if weights is None:
                weights = settings.weights
            assert settings.weights == weights, "one weight set a run"
            result = encode(pixels, settings)
            starts.append((counts[0], counts[1]))
            count = settings.precincts
            for number in range(count):
                flags = ((number == count - 1) << 3) | ((number == 0) << 2) \
                    | ((position == model.POSITIONS - 1) << 1) | (position == 0)
                coef_l = result.lanes[number, 0] & 0xFFFF
                coef_h = result.lanes[number, 1] & 0xFFFF
                value = (flags.astype(np.uint64) << np.uint64(32)) \
                    | (coef_l.astype(np.uint64) << np.uint64(16)) | coef_h.astype(np.uint64)
                lanes_file.write("\n".join(f"{int(v):09x}" for v in value) + "\n")
            for precinct in result.precincts:
                command_file.write(f"{command(precinct, count):014x}\n")
            model.write_words(word_file, result)
            counts[0] += count
            counts[1] += result.size
            counts[2] += 1
            escapes = sum(p.escape for p in result.precincts)
            filler = sum(p.filler_words for p in result.precincts)
            print(f"frame: {count} precincts, {result.size} words, {escapes} escapes, {filler} filler")

    packed = 0
    for band in reversed(range(len(weights))):
        packed = (packed << 6) | weights[band]
    with open(os.path.join(args.out, "meta.hex"), "w") as meta_file:
        meta_file.writelines(f"{value:08x}\n" for value in counts)
        meta_file.write(f"{packed:016x}\n")
    with open(os.path.join(args.out, "tags.hex"), "w") as tag_file:
        tags = (model.POSITION_BAND_FIRST.astype(np.int64) << 4) | (model.POSITION_LEVEL << 1) | (position & 1)
        tag_file.writelines(f"{int(tag):02x}\n" for tag in tags)
    with open(os.path.join(args.out, "frames.hex"), "w") as frame_file:
        frame_file.writelines(f"{precinct:08x}{word:08x}\n" for precinct, word in starts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
