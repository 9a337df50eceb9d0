#!/usr/bin/env python3
"""Worst slacks of the hand-off SDC of one mode, read alone, against the sign-off's, and its unconstrained endpoints."""

import argparse
import csv
import json
import sys

CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
# The router's timer and the sign-off's read some multi-input cells differently: an OA332x1 on the worst shift path
# took 77.7 ps here and 66.4 ps there on the thirty-second full pass (18.9 ps over a 4.42 ns path, 0.43%), and four
# OA332x1 and AO332x1 cells on the worst shift path of the thirty-third took 5.0 to 6.0 ps more each here (23.8 ps
# over a 4.51 ns path, 0.53%). The share below is about twice the larger, and the constant covers the rounding of
# both reports. A constraint fault that moves a worst slack by less than the tolerance (12.3 ps for setup in func at SS) would
# pass here unseen; the sign-off's own checks of the constraints still see it.
ENGINE_SHARE = 0.01
ROUNDING_PS = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--report', required=True, help="the sign-off's report.json")
    parser.add_argument('--offsets', required=True, help="the SDC writer's reference pin offsets")
    parser.add_argument('figures', nargs='+', help='sdc.MODE.CORNER.tsv of each corner')
    args = parser.parse_args()

    with open(args.report) as stream:
        signoff = json.load(stream)['figures']
    offsets = {}
    with open(args.offsets) as stream:
        for row in csv.DictReader(stream, delimiter='\t'):
            offsets[row['corner']] = max(offsets.get(row['corner'], 0.0), abs(float(row['offset_ps'])))
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {args.mode}, {detail}")

    seen = set()
    for path in args.figures:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter='\t'))
        if len(rows) != 1 or rows[0]['mode'] != args.mode or rows[0]['corner'] not in CORNERS:
            result('figures', False, f'{path} holds no single row of this mode')
            continue
        row = rows[0]
        corner = row['corner']
        seen.add(corner)
        unconstrained = int(row['unconstrained'])
        result(f'constrained {corner}', unconstrained == 0,
               f'{unconstrained} unconstrained endpoints, {row["bounded_chain_heads"]} chain heads bounded from scan_in')
        # An SDC without reference pins has no offsets at all.
        if offsets and corner not in offsets:
            result(f'offsets {corner}', False, f'{args.offsets} has no reference pin offset at {corner}')
            continue
        for side in ('setup', 'hold'):
            tolerance = ROUNDING_PS + offsets.get(corner, 0.0) + ENGINE_SHARE * abs(float(row[f'{side}_arrival_ps']))
            key = f'{side}_slack_{args.mode}_{CORNERS[corner]}_ns'
            if key not in signoff:
                result(f'{side} {corner}', False, f'the sign-off report has no {key}')
                continue
            theirs = 1000.0 * signoff[key]
            ours = float(row[f'{side}_ps'])
            result(f'{side} {corner}', abs(ours - theirs) <= tolerance,
                   f'worst slack {ours:.2f} ps, sign-off {theirs:.2f} ps, {ours - theirs:+.2f} ps '
                   f'(tolerance {tolerance:.2f} ps)')
    missing = sorted(set(CORNERS) - seen)
    if missing:
        result('corners', False, f'no figures at {" ".join(missing)}')

    print(f'check_handoff_sdc {args.mode}: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
