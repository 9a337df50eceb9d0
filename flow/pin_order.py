#!/usr/bin/env python3
"""Pin order table of the block's short edges, from the final DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('output')
    args = parser.parse_args()

    die, pins = handoff_def.read_pins(args.def_file)
    rows = []
    for name, pin in pins.items():
        if pin['use'] != 'SIGNAL':
            continue
        edges = {handoff_def.edge_of(box, die) for box in pin['shapes']}
        if len(pin['shapes']) != 1 or edges - {'west', 'east'}:
            sys.exit(f'pin_order: {name} is not one shape on a short edge ({", ".join(sorted(edges))})')
        layer, x1, y1, x2, y2 = pin['shapes'][0]
        rows.append((edges.pop(), name, pin['direction'].lower(), layer, (x1 + x2) / 2, (y1 + y2) / 2))

    with open(args.output, 'w') as out:
        out.write('# cepheus_rce pin order, written by flow/pin_order.py from the final DEF; centres in um from the lower left corner\n')
        out.write(f'{"edge":<6}{"order":>6}  {"pin":<20}{"direction":<11}{"layer":<7}{"x":>9}{"y":>9}\n')
        for edge in ('west', 'east'):
            ordered = sorted((row for row in rows if row[0] == edge), key=lambda row: (-row[5], row[1]))
            for order, (_, name, direction, layer, x, y) in enumerate(ordered, 1):
                out.write(f'{edge:<6}{order:>6}  {name:<20}{direction:<11}{layer:<7}{x:>9.3f}{y:>9.3f}\n')
    print(f'pin_order: {len(rows)} pins, {sum(row[0] == "west" for row in rows)} west and '
          f'{sum(row[0] == "east" for row in rows)} east, in {args.output}')


if __name__ == '__main__':
    main()
