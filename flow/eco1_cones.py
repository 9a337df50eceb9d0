#!/usr/bin/env python3
"""Cells of ECO 1: the fan-in cones of the registers that the patched RTL's synthesis adds.

Usage: eco1_cones.py RELEASED_SYNTH PATCHED_SYNTH RELEASED_LAYOUT_NETLIST OUT_TCL

The cones end at registers, ports and tie cells. A register that the release already has is
named by its instance, so that the layout script connects to its output net there; a new
register's flip-flop becomes the scan twin that the layout uses.
"""

import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
SCAN_TWIN = {'DFFHQNx1': 'SDFHx1'}
SYMMETRIC = ('AND', 'OR', 'NAND', 'NOR', 'XOR', 'XNOR', 'MAJ')


def function_of(master):
    """The cell's logic function: its name without flavor and drive."""
    return re.sub(r'(xp?\d+\w*)?_ASAP7_75t_\w+$', '', master)


def match_key(master, pin, inputs):
    function = function_of(master)
    if re.match(r'^(%s)\d*$' % '|'.join(SYMMETRIC), function):
        return (function, pin, tuple(sorted(net for _, net in inputs)))
    return (function, pin, tuple(sorted(inputs)))


def read_netlist(path):
    text = open(path).read()
    module = text[text.index('module '):]
    ports = set()
    for direction, body in re.findall(r'^\s*(input|output)\s+([^;]+);', module, re.M):
        words = body.split()
        ports.add(words[-1])
    cells = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cells[name.lstrip('\\')] = (master, dict(PIN.findall(body)))
    return ports, cells


def is_register(master):
    return master.startswith(('DFF', 'SDF'))


def unit_of(name):
    """The unit prefix of a name, with its dot, or nothing at the top level."""
    return name.split('.')[0] + '.' if '.' in name else ''


def main():
    released_path, patched_path, layout_path, out_path = sys.argv[1:5]
    _, released = read_netlist(released_path)
    ports, patched = read_netlist(patched_path)
    # Repair and the tree builder remove or rebuild some of synthesis's cells, so only a cell
    # that the released layout still has, with the same function, can be joined to.
    _, layout = read_netlist(layout_path)
    released = {name: cell for name, cell in released.items()
                if name in layout and function_of(layout[name][0]) == function_of(cell[0])
                or is_register(cell[0])}

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and name not in released)
    if not new_registers:
        sys.exit('eco1_cones: the patched synthesis adds no register')
    for name in new_registers:
        if patched[name][0].split('_ASAP7_75t_')[0] not in SCAN_TWIN:
            sys.exit(f'eco1_cones: {name} is a {patched[name][0]}, which has no scan twin here')

    # Nets that the release computes the same way, from the same registers and ports through the same
    # cells, are taken from the release rather than copied.
    released_drivers = {}
    for name, (master, pins) in released.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                released_drivers[net] = (name, pin)
    released_by_key = {}
    for name, (master, pins) in released.items():
        if not is_register(master):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    key = match_key(master, pin, [(p, n) for p, n in pins.items() if p not in OUTPUT_PINS])
                    released_by_key.setdefault(key, (name, pin))

    def same_in_release(net, memo={}):
        """The released instance and pin that drive this patched net's equal, or None."""
        if net in memo:
            return memo[net]
        memo[net] = None
        if net.startswith("1'b") or net not in drivers:
            result = ('net', net) if net.startswith("1'b") or net in released_drivers or \
                re.sub(r'\[\d+\]$', '', net).lstrip('\\') in ports else None
            memo[net] = result
            return result
        cell, pin = drivers[net]
        master, pins = patched[cell]
        if is_register(master):
            memo[net] = ('register', cell, pin) if cell in released else None
            return memo[net]
        if function_of(master) == 'BUF':
            memo[net] = same_in_release(pins['A'])
            return memo[net]
        inputs = []
        for in_pin, in_net in sorted(pins.items()):
            if in_pin in OUTPUT_PINS:
                continue
            match = same_in_release(in_net)
            if match is None:
                return None
            if match[0] == 'register':
                released_net = released[match[1]][1][match[2]]
            elif match[0] == 'net':
                released_net = match[1]
            else:
                released_net = released[match[1]][1][match[2]]
            inputs.append((in_pin, released_net))
        found = released_by_key.get(match_key(master, pin, inputs))
        memo[net] = ('cell', found[0], found[1]) if found else None
        return memo[net]

    # walk back from each new register's D through combinational cells
    cone = []
    seen = set()
    leaves = {}
    stack = [patched[name][1]['D'] for name in new_registers]
    while stack:
        net = stack.pop()
        if net in leaves or net in seen:
            continue
        base = re.sub(r'\[\d+\]$', '', net)
        if net.startswith("1'b"):
            leaves[net] = ('tie', net[-1])
            continue
        if net not in drivers:
            if base.lstrip('\\') in ports or net in ports:
                leaves[net] = ('port', net)
                continue
            sys.exit(f'eco1_cones: net {net} has no driver')
        cell, pin = drivers[net]
        master = patched[cell][0]
        if is_register(master):
            kind = 'new' if cell in new_registers else 'register'
            if kind == 'register' and cell not in released:
                sys.exit(f'eco1_cones: register {cell} is in neither netlist as a released register')
            leaves[net] = (kind, cell, pin)
            continue
        match = same_in_release(net)
        if match is not None and match[0] == 'cell':
            leaves[net] = ('released', match[1], match[2])
            continue
        if master.startswith(('TIEHI', 'TIELO')):
            leaves[net] = ('tie', '1' if master.startswith('TIEHI') else '0')
            continue
        if master.startswith(('ICG', 'fakeram')):
            sys.exit(f'eco1_cones: the cone reaches {master} {cell}')
        seen.add(net)
        if cell not in cone:
            cone.append(cell)
            for in_pin, in_net in patched[cell][1].items():
                if in_pin not in OUTPUT_PINS and in_net:
                    stack.append(in_net)

    # names in the layout: new nets and cells carry their unit and the ECO's prefix
    net_names = {}

    def register_net(register):
        unit, _, rest = register.partition('.')
        base = re.sub(r'\$.*$', '', rest)
        return f'{unit}.eco1_' + re.sub(r'[^A-Za-z0-9_]+', '_', base).strip('_') + '_qn'

    def layout_net(net, unit):
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == 'tie':
                return ['tie', leaf[1]]
            if leaf[0] == 'port':
                return ['port', net.lstrip('\\')]
            if leaf[0] in ('register', 'released'):
                return [leaf[0], leaf[1], leaf[2]]
            return ['net', register_net(leaf[1])]
        if net not in net_names:
            net_names[net] = f'{unit}eco1_net_{len(net_names)}'
        return ['net', net_names[net]]

    lines = ['# generated by flow/eco1_cones.py from the patched RTL\'s synthesis: do not edit',
             f'# {len(new_registers)} registers, {len(cone)} cone cells']
    lines.append('set eco_cells {')
    for index, cell in enumerate(sorted(cone)):
        master, pins = patched[cell]
        unit = unit_of(cell)
        name = f'{unit}eco1_cell_{index}'
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f'{pin} {{{" ".join(layout_net(net, unit))}}}')
        lines.append(f'  {{{name} {master} {{{" ".join(connections)}}}}}')
    for name in new_registers:
        master, pins = patched[name]
        unit = unit_of(name)
        base, flavor = master.split('_ASAP7_75t_')
        twin = f'{SCAN_TWIN[base]}_ASAP7_75t_{flavor}'
        connections = [f'D {{{" ".join(layout_net(pins["D"], unit))}}}',
                       f'QN {{net {register_net(name)}}}']
        lines.append(f'  {{{{{name}}} {twin} {{{" ".join(connections)}}}}}')
    lines.append('}')
    lines.append('set eco_registers {')
    for name in new_registers:
        clock = patched[name][1].get('CLK', '')
        lines.append(f'  {{{{{name}}} {clock}}}')
    lines.append('}')
    open(out_path, 'w').write('\n'.join(lines) + '\n')
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f'eco1_cones: {len(new_registers)} new registers, {len(cone)} cone cells, leaves '
          + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))


if __name__ == '__main__':
    main()
