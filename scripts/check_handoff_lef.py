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

    whole = (round(0.0, 4), round(0.0, 4), round(width, 4), round(height, 4))
    unblocked = [layer for layer in BLOCKED_LAYERS if (layer, *whole) not in obstructions]
    result('obstruction', not unblocked,
           f'whole-die obstruction on {len(BLOCKED_LAYERS) - len(unblocked)} of M1 to M7'
           f'{", missing on " + " ".join(unblocked) if unblocked else ""}')

    print(f'check_handoff_lef: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
