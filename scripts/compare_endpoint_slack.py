#!/usr/bin/env python3
"""Endpoints whose slack an ECO made worse, from two sign-off timing folders.

Usage: compare_endpoint_slack.py BEFORE_SIGNOFF_DIR AFTER_SIGNOFF_DIR [--worse-ps N] [--below-ps N]

Reads timing/MODE/CORNER/sta.tsv of both runs (the sign-off's slack of every endpoint) and prints, for
each mode, corner and check, the endpoints that both layouts have and whose slack fell by more than
--worse-ps (default 1) to below --below-ps (default 100), worst first, with the count of every
endpoint that fell at all. It fails if a folder lacks a corner that the other has, or holds no slack.
"""

import argparse
import pathlib
import sys


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) < 6:
            sys.exit(f'compare_endpoint_slack: unparsed line in {path}: {line.strip()}')
        key = (fields[1], fields[2], fields[5])
        value = float(fields[4]) * 1000.0
        slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        sys.exit(f'compare_endpoint_slack: no slack in {path}')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--worse-ps', type=float, default=1.0)
    parser.add_argument('--below-ps', type=float, default=100.0)
    options = parser.parse_args()
    before_root = pathlib.Path(options.before) / 'timing'
    after_root = pathlib.Path(options.after) / 'timing'
    scenes = sorted(str(path.parent.relative_to(before_root)) for path in before_root.glob('*/*/sta.tsv'))
    after_scenes = sorted(str(path.parent.relative_to(after_root)) for path in after_root.glob('*/*/sta.tsv'))
    if not scenes or scenes != after_scenes:
        sys.exit(f'compare_endpoint_slack: scenes differ or are missing: {scenes} against {after_scenes}')
    for scene in scenes:
        before = read_slacks(before_root / scene / 'sta.tsv')
        after = read_slacks(after_root / scene / 'sta.tsv')
        common = set(before) & set(after)
        fell = [key for key in common if after[key] < before[key]]
        listed = sorted((key for key in fell
                         if before[key] - after[key] > options.worse_ps and after[key] < options.below_ps),
                        key=lambda key: after[key])
        worst_before = min(before.values())
        worst_after = min(after.values())
        print(f'{scene}: {len(common)} endpoints in both, {len(fell)} fell, {len(listed)} by more than '
              f'{options.worse_ps:g} ps to below {options.below_ps:g} ps; worst {worst_before:.1f} -> {worst_after:.1f} ps')
        for key in listed:
            print(f'  {key[0]} {key[1]} {key[2]}: {before[key]:.1f} -> {after[key]:.1f} ps')


if __name__ == '__main__':
    main()
