#!/usr/bin/env python3
"""Pin names and directions of the Liberty models against the LEF abstract and the netlist's ports."""

import argparse
import os
import re
import sys

sys.path.insert(0, sys.path[0])
import handoff_lef
import handoff_liberty


def netlist_ports(path, module):
    """{bit: direction} of the module's ports, from its declarations."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(module)}\b', line) is not None
                continue
            if re.match(r'\s*endmodule\b', line):
                break
            found = re.match(r'\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (item.strip() for item in names.split(',')):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f'{name}[{bit}]'] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='cepheus_rce')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    _, lef_pins, _ = handoff_lef.read_abstract(args.lef)
    lef = {name: pin['direction'].lower() for name, pin in lef_pins.items() if pin['use'] == 'SIGNAL'}
    netlist = netlist_ports(args.netlist, args.top)
    failed = 0

    def compare(label, found, reference, reference_label):
        missing = sorted(set(reference) - set(found))
        extra = sorted(set(found) - set(reference))
        turned = sorted(name for name in set(found) & set(reference) if found[name] != reference[name])
        ok = bool(found) and not missing and not extra and not turned
        print(f"{'PASS' if ok else 'FAIL'} {label}: {len(found)} pins against {len(reference)} of {reference_label}, "
              f"{len(missing)} missing {missing[:4]}, {len(extra)} extra {extra[:4]}, "
              f"{len(turned)} of another direction {turned[:4]}")
        return ok

    failed += not compare('lef_netlist', lef, netlist, 'the netlist')
    for path in args.liberty:
        library = handoff_liberty.read(path).find('library')
        cell = library.find('cell') if library else None
        if cell is None or cell.args != [args.top]:
            print(f'FAIL liberty {os.path.basename(path)}: no cell {args.top}')
            failed += 1
            continue
        pins = {name: direction for name, direction, _ in handoff_liberty.cell_pins(cell, library)}
        corner = os.path.basename(path)
        failed += not compare(f'liberty_lef {corner}', pins, lef, 'the LEF')
        failed += not compare(f'liberty_netlist {corner}', pins, netlist, 'the netlist')

    print(f'check_handoff_pins: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
