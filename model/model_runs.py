#!/usr/bin/env python3
"""Model runs outside the testbench: precinct costs of three scenes, a full-height flat frame and other candidate counts."""

import argparse
import importlib.util
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rce_model as model  # noqa: E402

BASES = np.arange(128)
BUDGETS = (512, 128, 32)
SHOWN_BASES = (0, 20, 40)


def load_model(path):
    spec = importlib.util.spec_from_file_location("compared_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def gradient(seed, height=gen_cases.ROWS):
    """Smooth ramp with a little sensor noise."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:model.COLUMNS].astype(np.float64)
    image = 900 + 0.6 * x + 3 * y + rng.normal(0, 1.5, (height, model.COLUMNS))
    return np.clip(np.rint(image), 0, 4095).astype(np.uint16)


def costs(code, pixels, settings):
    """Cost in words of every precinct at every base index, (precincts, 128)."""
    lanes = code.transform(pixels)
    table = []
    for n in range(settings.precincts):
        bits = code.measure(lanes[[n]], BASES[None, :], settings.weights)[0]
        table.append(1 + (bits[0] + 63) // 64)
    return np.array(table)


def cost_table(code, label):
    scenes = [("workload scene", gen_cases.natural(101)), ("mid-grey flat", gen_cases.flat(2048)),
              ("smooth gradient", gradient(7))]
    for name, pixels in scenes:
        table = costs(code, pixels, model.Settings())
        means = "  ".join(f"{table[:, base].mean():7.1f}" for base in SHOWN_BASES)
        finest = []
        for budget in BUDGETS:
            fits = np.nonzero((table <= budget).all(axis=0))[0]
            finest.append(str(fits[0]) if fits.size else "-")
        print(f"{label:4s} {name:16s} mean cost at bases {SHOWN_BASES}: {means}  "
              f"finest base within {BUDGETS} words: {' '.join(finest)}  cheapest {table.min()}")


def run(name, pixels, settings, candidates):
    begin = time.time()
    result = model.encode_frame(pixels, settings, candidates)
    elapsed = time.time() - begin
    escapes = sum(p.escape for p in result.precincts)
    filler = sum(p.filler_words for p in result.precincts)
    bases = " ".join("E" if p.escape else str(p.base) for p in result.precincts[:8])
    print(f"{name:28s} C={candidates:2d}  {result.size:8d} of {settings.target:8d} words  "
          f"{result.percent:6.2f}%  escapes {escapes:4d}  filler {filler:8d}  {elapsed:6.1f} s  "
          f"bases {bases}")


def main(argv):
    parser = argparse.ArgumentParser(description="Model runs outside the testbench.")
    parser.add_argument("--short", action="store_true", help="leave out the two 8,188-row frames")
    parser.add_argument("--compare", help="another copy of rce_model.py whose precinct costs are listed too")
    args = parser.parse_args(argv)

    cost_table(model, "new" if args.compare else "")
    if args.compare:
        cost_table(load_model(args.compare), "old")

    # the two 8,188-row frames take minutes each
    if not args.short:
        tall = 8188
        generous = (tall // 4) * 768
        run("black, 8188 rows", gen_cases.flat(0, tall), model.Settings(height=tall, target=generous), 8)
        run("mid-grey, 8188 rows", gen_cases.flat(2048, tall), model.Settings(height=tall, target=generous), 8)
    for candidates in (4, 8, 12):
        run("workload scene, 32 rows", gen_cases.natural(101), model.Settings(), candidates)
        run("noise after ladder reset", gen_cases.noise(505), model.Settings(), candidates)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
