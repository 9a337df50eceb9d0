#!/usr/bin/env python3
"""Writes lane, command and output vectors for the coder and store testbench."""

import argparse
import os
import sys

import numpy as np

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)
import gen_cases as scenes  # noqa: E402
import rce_model as model  # noqa: E402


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
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    position = np.arange(model.POSITIONS)
    weights = None
    counts = [0, 0, 0]
    starts = []
    with open(os.path.join(args.out, "lanes.hex"), "w") as lanes_file, \
            open(os.path.join(args.out, "commands.hex"), "w") as command_file, \
            open(os.path.join(args.out, "words.hex"), "w") as word_file:
        scenes_list = dense_frames(args.height) if args.dense else frames(args.height)
        for pixels, settings in scenes_list:
            if weights is None:
                weights = settings.weights
            assert settings.weights == weights, "one weight set a run"
            result = model.encode_frame(pixels, settings, keep_lanes=True)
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
