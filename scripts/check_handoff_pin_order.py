#!/usr/bin/env python3
"""The pin order table against the LEF abstract: every signal pin once, on its edge, layer and place, in order from north."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(sys.path[0], '..', 'flow'))
sys.path.insert(0, sys.path[1])
import handoff_def
import handoff_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True)
    parser.add_argument('--lef', required=True)
    args = parser.parse_args()

    size, pins, _ = handoff_lef.read_abstract(args.lef)
    die = (0.0, 0.0, size[0], size[1])
    rows = []
    with open(args.table) as stream:
        for line in stream:
            words = line.split()
            if not words or line.startswith('#') or words[0] == 'edge':
                continue
            edge, order, name, direction, layer, x, y = words
            rows.append((edge, int(order), name, direction, layer, float(x), float(y)))
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    signal = {name: pin for name, pin in pins.items() if pin['use'] == 'SIGNAL'}
    names = [row[2] for row in rows]
    missing = sorted(set(signal) - set(names))
    twice = sorted({name for name in names if names.count(name) > 1})
    extra = sorted(set(names) - set(signal))
    result('pins', not missing and not twice and not extra,
           f'{len(rows)} rows for {len(signal)} signal pins, {len(missing)} missing {missing[:4]}, '
           f'{len(twice)} twice {twice[:4]}, {len(extra)} not in the abstract {extra[:4]}')

    wrong = []
    for edge, _, name, direction, layer, x, y in rows:
        pin = signal.get(name)
        if pin is None or len(pin['shapes']) != 1:
            continue
        box = pin['shapes'][0]
        centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
        if (edge != handoff_def.edge_of(box, die) or layer != box[0] or direction != pin['direction'].lower()
                or abs(x - centre[0]) > 0.0005 or abs(y - centre[1]) > 0.0005):
            wrong.append(name)
    result('places', not wrong, f'{len(wrong)} rows whose edge, layer, direction or centre differ from the abstract '
                                f'{wrong[:4]}')

    out_of_order = []
    for edge in ('west', 'east'):
        on_edge = [row for row in rows if row[0] == edge]
        if [row[1] for row in on_edge] != list(range(1, len(on_edge) + 1)):
            out_of_order.append(f'{edge} orders are not 1 to {len(on_edge)}')
        for above, below in zip(on_edge, on_edge[1:]):
            if below[6] >= above[6]:
                out_of_order.append(f'{edge} {below[2]} is not south of {above[2]}')
    result('order', not out_of_order, f'{len(out_of_order)} faults of order from north {out_of_order[:3]}')

    print(f'check_handoff_pin_order: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
