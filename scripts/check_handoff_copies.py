#!/usr/bin/env python3
"""Views that are copies of the final layout's files equal them, and the netlist with supply pins has the same ports and cells."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, sys.path[0])
from check_handoff_pins import netlist_ports


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def cell_count(path):
    with open(path) as stream:
        return sum(1 for line in stream if re.match(r'\s+[A-Za-z]\w*\s+\S+\s+\(', line)
                   and line.split()[0] not in ('module', 'input', 'output', 'inout', 'wire'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--same', nargs=2, action='append', default=[], metavar=('VIEW', 'SOURCE'))
    parser.add_argument('--supplies', nargs=2, metavar=('WITH_SUPPLIES', 'NETLIST'))
    parser.add_argument('--top', default='cepheus_rce')
    args = parser.parse_args()
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    for view, source in args.same:
        same = os.path.getsize(view) == os.path.getsize(source) and digest(view) == digest(source)
        result(os.path.basename(view), same, f'{"equals" if same else "differs from"} {source}')

    if args.supplies:
        with_supplies, plain = args.supplies
        ports = netlist_ports(with_supplies, args.top)
        plain_ports = netlist_ports(plain, args.top)
        extra = sorted(set(ports) - set(plain_ports))
        missing = sorted(set(plain_ports) - set(ports))
        cells, plain_cells = cell_count(with_supplies), cell_count(plain)
        result(os.path.basename(with_supplies), extra == ['VDD', 'VSS'] and not missing and cells == plain_cells,
               f'{len(ports)} ports, the netlist\'s {len(plain_ports)} and {" ".join(extra)}, {len(missing)} missing; '
               f'{cells} cells, the netlist has {plain_cells}')

    print(f'check_handoff_copies: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
