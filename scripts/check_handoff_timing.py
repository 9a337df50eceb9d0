#!/usr/bin/env python3
"""Port timing of the Liberty model against flat timing of the routed design, at one corner."""

import argparse
import bisect
import csv
import sys

sys.path.insert(0, sys.path[0])
import handoff_liberty

# Both tables are printed with two or three decimals, and the writer rounds the scaled arcs again.
ROUNDING_PS = 0.02
# The clock-to-output arcs are the writer's underated arcs times the derate, which flat timing does not apply
# to every part of a path alike: at the slow corner's table points the two stood up to 1.04 ps (0.19%) apart.
SCALING_SHARE = 0.003
FIGURES = ('setup', 'hold', 'clock_to_output_max', 'clock_to_output_min')


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter='\t'):
            figures[(row['port'], row['figure'], row['edge'])] = row
    return figures


def chord_error(axis, values, point):
    """Bound of linear interpolation at point on a table whose slope changes monotonically.

    On the segment that holds the point, the curve departs from the chord by at most a quarter of
    the segment times the change of slope across it. The slopes of the neighbouring segments bound
    that change, and a segment at the table's end takes twice its one neighbour's change.
    """
    if len(axis) < 3:
        return 0.0
    segment = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    slopes = [(values[i + 1] - values[i]) / (axis[i + 1] - axis[i]) for i in range(len(axis) - 1)]
    left = slopes[segment - 1] if segment > 0 else None
    right = slopes[segment + 1] if segment + 1 < len(slopes) else None
    if left is not None and right is not None:
        change = abs(right - left)
    else:
        change = 2 * abs((right if right is not None else left) - slopes[segment])
    return (axis[segment + 1] - axis[segment]) / 4 * change


def arc_tolerances(liberty_path, load_ff):
    """Tolerance of each (port, figure, edge) that the model times, from its own tables."""
    library = handoff_liberty.read(liberty_path).find('library')
    templates = handoff_liberty.templates(library)
    cell = library.find('cell')
    tolerances = {}
    for name, direction, pin in handoff_liberty.cell_pins(cell, library):
        for timing in pin.groups('timing'):
            kind = timing.attributes.get('timing_type')
            if kind in ('setup_rising', 'hold_rising'):
                figure = 'setup' if kind == 'setup_rising' else 'hold'
                for edge in ('rise', 'fall'):
                    if timing.find(f'{edge}_constraint') is not None:
                        tolerances[(name, figure, edge)] = ROUNDING_PS
            elif kind == 'rising_edge':
                figure = 'clock_to_output_min' if 'sdf_cond' in timing.attributes else 'clock_to_output_max'
                for edge in ('rise', 'fall'):
                    group = timing.find(f'cell_{edge}')
                    if group is None:
                        continue
                    index_1, index_2, variables, rows = handoff_liberty.table(group, templates)
                    if variables[0] == 'total_output_net_capacitance':
                        axis, values = index_1, [row[0] for row in rows] if len(rows) > 1 else rows[0]
                    else:
                        axis, values = index_2, rows[0]
                    # the clock port's slew is zero, the first row; the load is the port's own plus the pin's
                    pin_load = load_ff + float(pin.attributes.get('capacitance', 0.0))
                    tolerances[(name, figure, edge)] = (ROUNDING_PS + chord_error(axis, values, pin_load)
                                                        + SCALING_SHARE * max(abs(value) for value in values[:2]))
    return tolerances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--load-ff', type=float, required=True)
    args = parser.parse_args()

    flat = read_figures(args.flat)
    model = read_figures(args.model)
    tolerances = arc_tolerances(args.liberty, args.load_ff)
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {args.corner}, {detail}")

    untimed_flat = sorted(key[0] for key, row in flat.items() if row['figure'] == 'none')
    untimed_model = sorted(key[0] for key, row in model.items() if row['figure'] == 'none')
    flat_keys = {key for key, row in flat.items() if row['figure'] != 'none'}
    model_keys = {key for key, row in model.items() if row['figure'] != 'none'}
    only_flat = sorted(flat_keys - model_keys)
    only_model = sorted(model_keys - flat_keys)
    result('timed_ports', not only_flat and not only_model and untimed_flat == untimed_model,
           f'{len(flat_keys)} figures flat, {len(model_keys)} in the model, {len(only_flat)} only flat '
           f'{only_flat[:3]}, {len(only_model)} only in the model {only_model[:3]}, '
           f'{len(untimed_flat)} ports untimed in both ({" ".join(untimed_flat[:4])} ...)')

    for figure in FIGURES:
        keys = sorted(key for key in flat_keys & model_keys if key[1] == figure)
        worst = None
        misses = []
        for key in keys:
            difference = float(model[key]['ps']) - float(flat[key]['ps'])
            tolerance = tolerances.get(key)
            if tolerance is None:
                misses.append(f'{key[0]} {key[2]} has no arc in the model')
                continue
            if abs(difference) > tolerance:
                misses.append(f'{key[0]} {key[2]} model {float(model[key]["ps"]):.2f} flat {float(flat[key]["ps"]):.2f} ps')
            if worst is None or abs(difference) - tolerance > worst[0]:
                worst = (abs(difference) - tolerance, key, difference, tolerance)
        pick = max if figure in ('setup', 'hold', 'clock_to_output_max') else min
        extreme = pick(keys, key=lambda key: float(flat[key]['ps'])) if keys else None
        detail = f'{len(keys)} arcs'
        if extreme:
            detail += (f', {"largest" if pick is max else "smallest"} {extreme[0]} {extreme[2]} flat '
                       f'{float(flat[extreme]["ps"]):.2f} ps, model {float(model[extreme]["ps"]):.2f} ps')
        if worst:
            detail += (f', closest to its tolerance {worst[1][0]} {worst[1][2]} off by {worst[2]:+.3f} ps '
                       f'(tolerance {worst[3]:.3f} ps)')
        if misses:
            detail += f', {len(misses)} outside: {"; ".join(misses[:4])}'
        result(figure, bool(keys) and not misses, detail)

    print(f'check_handoff_timing {args.corner}: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
