#!/usr/bin/env python3
"""Model runs outside the testbench: a full-height flat frame and other candidate counts."""

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rce_model as model  # noqa: E402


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
    # --short leaves out the two 8,188-row frames, which take minutes each
    if "--short" not in argv:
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
