#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rce_model as model  # noqa: E402

ROWS = 32


# Scenes

# the count the block is built with (CANDIDATES of the top)
BUILT_CANDIDATES = 11

def natural(seed, height=ROWS):
    """Gradient, edges, texture and mild noise, with Bayer channel gains."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:model.COLUMNS].astype(np.float64)
    tilt = rng.uniform(0.3, 1.0)
    image = 600 + tilt * x + rng.uniform(-8, 8) * y

    for _ in range(6):
        left = rng.integers(0, model.COLUMNS - 200)
        width = rng.integers(40, 400)
        top = rng.integers(0, height)
        image[top:, left:left + width] += rng.uniform(-700, 900)

    period_x = rng.uniform(6, 40)
    period_y = rng.uniform(3, 12)
    texture = np.sin(x / period_x + rng.uniform(0, 6)) * np.cos(y / period_y)
    band = (x > rng.integers(200, 900)) & (x < rng.integers(1100, 1900))
    image += np.where(band, 260 * texture, 40 * texture)

    gains = rng.uniform(0.7, 1.3, size=(2, 2))
    image *= np.tile(gains, (height // 2, model.COLUMNS // 2))
    image += rng.normal(0, 12, image.shape)
    return np.clip(np.rint(image), 0, 4095).astype(np.uint16)


def flat(value, height=ROWS):
    return np.full((height, model.COLUMNS), value, dtype=np.uint16)


def noise(seed, height=ROWS):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 4096, size=(height, model.COLUMNS)).astype(np.uint16)


def sparse(seed, height=8):
    """Mid-grey with scattered impulses, so that most bands code in groups."""
    rng = np.random.default_rng(seed)
    image = np.full((height, model.COLUMNS), 2048, dtype=np.int64)
    chosen = rng.random(image.shape) < 0.002
    chosen[:, -320:] = False
    image[chosen] += rng.integers(20, 300, int(chosen.sum())) * rng.choice([-1, 1], int(chosen.sum()))

    # a few large impulses for escape codewords
    for row, column in zip(rng.integers(0, height, 6), rng.integers(0, model.COLUMNS - 320, 6)):
        image[row, column] += 1500 if image[row, column] < 2048 else -1500

    # Gr impulses end the first R/Gr row and B impulses the last Gb/B row with coded groups,
    # while the other rows end in empty ones
    image[2, [2043, 2045]] += 150
    image[height - 1, [2043, 2045]] -= 150
    return np.clip(image, 0, 4095).astype(np.uint16)


def mixed(seed, height=ROWS):
    """Smooth precincts and full-scale noise precincts, alternating by eight rows."""
    image = natural(seed, height)
    rough = noise(seed + 1, height)
    for top in range(8, height, 16):
        image[top:top + 8] = rough[top:top + 8]
    return image


# Cases

def intact_scene(seed, height=ROWS):
    """Mid-grey rows with noise in rows 24 on, so that the last precincts escape at a tight target."""
    image = flat(2048, height)
    image[24:] = noise(seed, height)[24:]
    return image


def default_settings(**changes):
    settings = model.Settings(height=ROWS)
    for name, value in changes.items():
        setattr(settings, name, value)
    return settings


def case_list():
    precincts = ROWS // 4
    generous = precincts * 768
    four_bits = precincts * 512
    return {
        "workload": [(natural(101), default_settings())],
        "linerate": [(natural(202), default_settings())],
        "backtoback": [
            (natural(303), default_settings()),
            (natural(304), default_settings(target=3000, delta=3, base=60,
                                            weights=[12, 9, 6, 3, 1, 16, 13, 11, 8, 5])),
        ],
        "flat": [
            (flat(0), default_settings(target=generous)),
            (flat(2048), default_settings(target=generous)),
            (sparse(1301), default_settings(height=8, target=800)),
        ],
        "noise": [
            (flat(0), default_settings(target=four_bits)),
            (noise(505), default_settings(target=four_bits)),
        ],
        "smalltarget": [
            (natural(606), default_settings(target=precincts)),
            (natural(607), default_settings()),
            (natural(1, 12), default_settings(height=12, target=260, delta=6, base=60)),
            (natural(1, 12), default_settings(height=12, target=570, delta=8, base=60)),
            # Precinct 0 gets 286 words, one under candidate 1's cost of 287, and candidate 1's last
            # position (4,095) adds bits that cross a word boundary: had candidate 1's cost left
            # them out, it would fit and be picked for candidate 2 (test_model.py, "last position").
            (natural(46, 8), default_settings(height=8, target=571)),
        ],
        "markers": [(natural(701), default_settings())],
        "toggle": [(natural(801), default_settings())],
        "resets": [(natural(901), default_settings(target=3500, delta=3, base=50, weights=[10, 7, 5, 3, 1, 14, 12, 9, 7, 5])),
                   (natural(902), default_settings(target=3500, delta=3, base=50, weights=[10, 7, 5, 3, 1, 14, 12, 9, 7, 5])),
                   (natural(903), default_settings())],
        "gaps": [(natural(1001), default_settings())],
        "ring": [(natural(1101), default_settings()), (natural(1102), default_settings())],
        "escape": [(mixed(1201), default_settings(target=1400))],
        "drop": [(noise(1401 + frame), default_settings(target=16384)) for frame in range(6)],
        "intact": [(intact_scene(1501), default_settings(target=2000)), (flat(0), default_settings())],
    }


def write_case(root, name, frames, candidates):
    folder = os.path.join(root, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    results = []
    with open(os.path.join(folder, "settings.hex"), "w") as settings_file, \
            open(os.path.join(folder, "pixels.hex"), "w") as pixel_file, \
            open(os.path.join(folder, "words.hex"), "w") as word_file:
        for pixels, settings in frames:
            result = model.encode_frame(pixels, settings, candidates)
            results.append(result)
            settings_file.writelines(f"{value:04x}\n" for value in settings.registers())
            pixel_file.write("\n".join(f"{value:03x}" for value in pixels.ravel()) + "\n")
            model.write_words(word_file, result)

    total_pixels = sum(pixels.size for pixels, _ in frames)
    total_words = sum(result.size for result in results)
    with open(os.path.join(folder, "meta.hex"), "w") as meta_file:
        lines = [len(frames), total_pixels, total_words] + [result.size for result in results]
        meta_file.writelines(f"{value:08x}\n" for value in lines)

    with open(os.path.join(folder, "README"), "w") as readme:
        readme.write(f"Generated by model/gen_cases.py ({name}, {candidates} candidates); do not edit.\n")
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--candidates", type=int, default=BUILT_CANDIDATES)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args(argv)

    cases = case_list()
    names = args.cases or list(cases)
    for name in names:
        results = write_case(args.out, name, cases[name], args.candidates)
        for frame, result in enumerate(results):
            bases = " ".join("E" if p.escape else str(p.base) for p in result.precincts)
            print(f"{name} frame {frame}: {result.size} of {result.target} words "
                  f"({result.percent:.2f}%), bases {bases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
