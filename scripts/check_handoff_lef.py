#!/usr/bin/env python3
"""The LEF abstract's size, pins, sides and layers against the final DEF, and its obstruction over the die."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(sys.path[0], '..', 'flow'))
sys.path.insert(0, sys.path[1])
import handoff_def
import handoff_lef

BLOCKED_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
SUPPLY_COLUMN_LAYER = 'M7'
COLUMN_SPACING = 0.072


def supply_gaps(boxes):
    """Gaps of the obstruction as (x1, x2): each supply pin widened by the spacing, overlaps merged."""
    gaps = []
    for _, x1, _, x2, _ in sorted(boxes, key=lambda box: box[1]):
        low, high = round(x1 - COLUMN_SPACING, 4), round(x2 + COLUMN_SPACING, 4)
        if gaps and low <= gaps[-1][1]:
            gaps[-1] = (gaps[-1][0], max(gaps[-1][1], high))
        else:
            gaps.append((low, high))
    return gaps


def in_gap(x1, x2, gaps):
    return any(x1 < high and x2 > low for low, high in gaps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()

    die, def_pins = handoff_def.read_pins(args.def_file)
    size, lef_pins, obstructions = handoff_lef.read_abstract(args.lef)
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    width, height = die[2] - die[0], die[3] - die[1]
    result('size', abs(size[0] - width) < 1e-6 and abs(size[1] - height) < 1e-6,
           f'abstract {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um')

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result('pin_names', not missing and not extra,
           f'{len(lef_pins)} pins in the abstract, {len(def_pins)} in the DEF, {len(missing)} missing '
           f'{missing[:4]}, {len(extra)} not in the DEF {extra[:4]}')

    # The abstract gives shapes relative to the die's lower left corner, as the DEF does for this die.
    moved = []
    other_direction = []
    sides = {}
    layers = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        shifted = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                         for layer, x1, y1, x2, y2 in def_pin['shapes'])
        shifted = [(layer, *(round(value, 4) for value in box)) for layer, *box in shifted]
        if shifted != sorted(lef_pin['shapes']):
            moved.append(name)
        if def_pin['direction'] != lef_pin['direction'] or def_pin['use'] != lef_pin['use']:
            other_direction.append(f"{name} ({lef_pin['direction']} {lef_pin['use']}, DEF {def_pin['direction']} {def_pin['use']})")
        if def_pin['use'] == 'SIGNAL':
            def_sides = {handoff_def.edge_of(box, die) for box in def_pin['shapes']}
            sides[name] = def_sides
            layers.setdefault(tuple(sorted({box[0] for box in lef_pin['shapes']})), []).append(name)
    result('pin_shapes', not moved,
           f'{len(moved)} pins whose layers and boxes differ from the DEF{": " + " ".join(moved[:6]) if moved else ""}')
    result('pin_directions', not other_direction,
           f'{len(other_direction)} pins with another direction or use{": " + "; ".join(other_direction[:4]) if other_direction else ""}')
    west = sum(1 for found in sides.values() if found == {'west'})
    east = sum(1 for found in sides.values() if found == {'east'})
    elsewhere = sorted(name for name, found in sides.items() if found not in ({'west'}, {'east'}))
    result('pin_sides', not elsewhere,
           f'{west} signal pins on the west edge, {east} on the east edge, {len(elsewhere)} elsewhere {elsewhere[:4]}')
    print('  signal pin layers: ' + ', '.join(f'{"+".join(key)} {len(names)}' for key, names in sorted(layers.items())))

    # M1 to M7 blocked over the whole die; where the supply pins are on M7, the M7 obstruction leaves
    # a gap at each supply column, its pins widened by the wide-metal spacing.
    whole = (round(0.0, 4), round(0.0, 4), round(width, 4), round(height, 4))
    supply_boxes = [box for pin in lef_pins.values() if pin['use'] in ('POWER', 'GROUND')
                    for box in pin['shapes'] if box[0] == SUPPLY_COLUMN_LAYER]
    gaps = supply_gaps(supply_boxes)
    expected = {layer: [whole] for layer in BLOCKED_LAYERS}
    if gaps:
        edges = [0.0] + [edge for gap in gaps for edge in gap] + [width]
        expected[SUPPLY_COLUMN_LAYER] = [(round(edges[i], 4), 0.0, round(edges[i + 1], 4), round(height, 4))
                                         for i in range(0, len(edges), 2)]
    unblocked = [layer for layer in BLOCKED_LAYERS
                 if sorted(box[1:] for box in obstructions if box[0] == layer) != sorted(expected[layer])]
    result('obstruction', not unblocked,
           f'obstruction as the rule gives on {len(BLOCKED_LAYERS) - len(unblocked)} of M1 to M7, '
           f'{len(gaps)} supply columns open on {SUPPLY_COLUMN_LAYER}'
           f'{", missing on " + " ".join(unblocked) if unblocked else ""}')

    # Only supply pins, and no signal wire or via of the block, may stand in a supply column.
    intruders = [name for name, pin in lef_pins.items() if pin['use'] not in ('POWER', 'GROUND')
                 for box in pin['shapes'] if box[0] == SUPPLY_COLUMN_LAYER and in_gap(box[1], box[3], gaps)]
    wires = handoff_def.read_wires(args.def_file, SUPPLY_COLUMN_LAYER)
    intruders += [name for name, x1, x2 in wires if in_gap(x1 - die[0], x2 - die[0], gaps)]
    result('supply_columns', bool(gaps) and not intruders,
           f'{len(gaps)} supply columns, {len(wires)} signal shapes on {SUPPLY_COLUMN_LAYER}, '
           f'{len(intruders)} in a column{": " + " ".join(sorted(set(intruders))[:6]) if intruders else ""}')

    print(f'check_handoff_lef: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
