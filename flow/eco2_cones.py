#!/usr/bin/env python3
"""Cells of ECO 2: new D logic for the registers whose next state the patched RTL changes.

Usage: eco2_cones.py PATCHED_SYNTH RELEASED_LAYOUT_NETLIST COMPARISON_JSON OUT_TCL

The registers come from the comparison of the released and the patched syntheses, register by
register: the points that differ, the registers of the patched netlist that have no partner in the
released one, and the points that rest on those. A changed register keeps its instance and gets the
patched cone in front of its D pin. Cones end at registers, ports, tie cells and nets that the
released layout computes the same way. Gates are matched in the layout's own netlist, through its
buffers and inverter pairs, and not by name: synthesis numbers unnamed cells afresh, and repair may
put an inverter in front of a gate and keep its name, so a name alone can stand for another signal.
"""

import json
import re
import sys

from eco1_cones import OUTPUT_PINS, SCAN_TWIN, function_of, is_register, match_key, read_netlist, unit_of

PREFIX = 'eco2'


def point_register(point):
    """The register of a comparison point such as 'u_coder.rd_skip$_DFF_P_:data'."""
    name, _, pin = point.rpartition(':')
    if pin != 'data':
        sys.exit(f'eco2_cones: the comparison names point {point}, which is no register input')
    return name


def comparison_registers(path, patched):
    report = json.load(open(path))
    diagnosis = report.get('diagnosis')
    if not diagnosis:
        sys.exit(f'eco2_cones: {path} has no diagnosis')
    failing = diagnosis.get('failing', [])
    if diagnosis.get('failing_found') != len(failing):
        sys.exit(f'eco2_cones: the comparison found {diagnosis.get("failing_found")} points and lists '
                 f'{len(failing)}; raise its limit on reported differences')
    if diagnosis.get('open'):
        sys.exit(f'eco2_cones: the comparison left points open: {diagnosis["open"][:5]}')
    differing = {point_register(item['candidate']) for item in failing}
    unmatched = set()
    for item in diagnosis.get('unmatched', []):
        if item.get('design') != 'candidate':
            sys.exit(f'eco2_cones: register {item.get("register")} of the released netlist has no partner')
        unmatched.add(item['register'])
    resting = 0
    for note in diagnosis.get('notes', []):
        found = re.match(r'(\d+) points rest on registers without partner', note)
        if found:
            resting = int(found.group(1))
        else:
            sys.exit(f'eco2_cones: unread note of the comparison: {note}')
    for name in differing | unmatched:
        if name not in patched or not is_register(patched[name][0]):
            sys.exit(f'eco2_cones: {name} is no register of the patched netlist')
    return differing, unmatched, resting


def main():
    patched_path, layout_path, comparison_path, out_path = sys.argv[1:5]
    ports, patched = read_netlist(patched_path)
    _, layout = read_netlist(layout_path)
    released = {name: cell for name, cell in layout.items()
                if function_of(cell[0]) not in ('DECAP', 'FILLER', 'TAPCELL')}
    differing, new_registers, resting = comparison_registers(comparison_path, patched)

    # Synthesis names a register after its RTL name and the kind of flip-flop that it first inferred, and
    # a changed enable changes the kind. Such a register keeps its released instance, found by the RTL name.
    released_registers = {}
    for name, (master, _) in released.items():
        if is_register(master):
            released_registers.setdefault(name.split('$')[0], []).append(name)
    renamed = {}
    for name, (master, _) in patched.items():
        if is_register(master) and name not in released and name not in new_registers:
            candidates = released_registers.get(name.split('$')[0], [])
            if len(candidates) != 1:
                sys.exit(f'eco2_cones: register {name} has {len(candidates)} released partners by its RTL name')
            renamed[name] = candidates[0]

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    # points that rest on a new register: registers whose D logic reads one
    def reads_new_register(net, memo={}):
        if net in memo:
            return memo[net]
        memo[net] = False
        if net not in drivers:
            return False
        cell, _ = drivers[net]
        master, pins = patched[cell]
        if is_register(master):
            memo[net] = cell in new_registers
            return memo[net]
        memo[net] = any(reads_new_register(in_net) for in_pin, in_net in pins.items()
                        if in_pin not in OUTPUT_PINS and in_net)
        return memo[net]

    rest = {name for name, (master, pins) in patched.items()
            if is_register(master) and name not in new_registers and reads_new_register(pins['D'])}
    # A register that the comparison could still judge, through a new one that it paired by behaviour,
    # is among the points that differ and not among those that rest.
    if len(rest - differing) != resting:
        sys.exit(f'eco2_cones: {len(rest - differing)} registers read a new one and were not judged, '
                 f'the comparison counts {resting} points')
    changed = sorted(renamed.get(name, name) for name in (differing | rest) - new_registers)
    for name in changed:
        if name not in layout:
            sys.exit(f'eco2_cones: changed register {name} is not in the released layout')
    for name in new_registers:
        if name in layout:
            sys.exit(f'eco2_cones: new register {name} is already in the released layout')
        if patched[name][0].split('_ASAP7_75t_')[0] not in SCAN_TWIN:
            sys.exit(f'eco2_cones: {name} is a {patched[name][0]}, which has no scan twin here')

    # A released net stands for the net behind its buffers and inverter pairs.
    released_drivers = {}
    for name, (master, pins) in released.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                released_drivers[net] = (name, pin)

    def root(net):
        for _ in range(64):
            driver = released_drivers.get(net)
            if driver is None:
                return net
            master, pins = released[driver[0]]
            function = function_of(master)
            if function == 'BUF':
                net = pins['A']
                continue
            inner = released_drivers.get(pins.get('A', '')) if function in ('INV', 'CKINVDC') else None
            if inner is not None and function_of(released[inner[0]][0]) in ('INV', 'CKINVDC'):
                net = released[inner[0]][1]['A']
                continue
            return net
        sys.exit(f'eco2_cones: net {net} sits behind a chain of 64 buffers')

    released_by_key = {}
    for name, (master, pins) in sorted(released.items()):
        if is_register(master) or function_of(master) in ('BUF', 'ICG', 'fakeram_256x64'):
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                key = match_key(master, pin, [(p, root(n)) for p, n in pins.items() if p not in OUTPUT_PINS])
                released_by_key.setdefault(key, (name, pin))

    def same_in_release(net, memo={}):
        """The released instance and pin that drive this patched net's equal, or None."""
        if net in memo:
            return memo[net]
        memo[net] = None
        if net.startswith("1'b") or net not in drivers:
            result = ('net', net) if net.startswith("1'b") or re.sub(r'\[\d+\]$', '', net).lstrip('\\') in ports \
                else None
            memo[net] = result
            return result
        cell, pin = drivers[net]
        master, pins = patched[cell]
        if is_register(master):
            cell = renamed.get(cell, cell)
            memo[net] = ('register', cell, pin) if cell in released and cell not in new_registers else None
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
            if match[0] == 'net':
                inputs.append((in_pin, root(match[1].lstrip('\\'))))
            else:
                inputs.append((in_pin, root(released[match[1]][1][match[2]])))
        found = released_by_key.get(match_key(master, pin, inputs))
        memo[net] = ('cell', found[0], found[1]) if found else None
        return memo[net]

    # walk back from each new or changed register's D through combinational cells
    cone = []
    seen = set()
    leaves = {}
    patched_name = {released_name: name for name, released_name in renamed.items()}
    stack = [patched[patched_name.get(name, name)][1]['D'] for name in sorted(new_registers) + changed]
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
            sys.exit(f'eco2_cones: net {net} has no driver')
        cell, pin = drivers[net]
        master = patched[cell][0]
        if is_register(master):
            if cell in new_registers:
                leaves[net] = ('new', cell, pin)
            elif renamed.get(cell, cell) in released:
                leaves[net] = ('register', renamed.get(cell, cell), pin)
            else:
                sys.exit(f'eco2_cones: register {cell} is in neither netlist as a released register')
            continue
        match = same_in_release(net)
        if match is not None and match[0] == 'cell':
            leaves[net] = ('released', match[1], match[2])
            continue
        if master.startswith(('TIEHI', 'TIELO')):
            leaves[net] = ('tie', '1' if master.startswith('TIEHI') else '0')
            continue
        if master.startswith(('ICG', 'fakeram')):
            sys.exit(f'eco2_cones: the cone reaches {master} {cell}')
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
        return f'{unit}.{PREFIX}_' + re.sub(r'[^A-Za-z0-9_]+', '_', base).strip('_') + '_qn'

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
            net_names[net] = f'{unit}{PREFIX}_net_{len(net_names)}'
        return ['net', net_names[net]]

    lines = [f'# generated by flow/eco2_cones.py from the patched RTL\'s synthesis and the comparison of the '
             'two syntheses: do not edit',
             f'# {len(new_registers)} new registers, {len(changed)} changed registers ({len(differing)} that '
             f'differ, {len(rest)} that read a new one), {len(cone)} cone cells']
    lines.append('set eco_cells {')
    for index, cell in enumerate(sorted(cone)):
        master, pins = patched[cell]
        unit = unit_of(cell)
        connections = [f'{pin} {{{" ".join(layout_net(net, unit))}}}' for pin, net in sorted(pins.items())]
        lines.append(f'  {{{unit}{PREFIX}_cell_{index} {master} {{{" ".join(connections)}}}}}')
    for name in sorted(new_registers):
        master, pins = patched[name]
        unit = unit_of(name)
        base, flavor = master.split('_ASAP7_75t_')
        twin = f'{SCAN_TWIN[base]}_ASAP7_75t_{flavor}'
        connections = [f'D {{{" ".join(layout_net(pins["D"], unit))}}}', f'QN {{net {register_net(name)}}}']
        lines.append(f'  {{{{{name}}} {twin} {{{" ".join(connections)}}}}}')
    lines.append('}')
    # A new register's clock is a port, or the output of a clock gate that the release has.
    lines.append('set eco_registers {')
    for name in sorted(new_registers):
        clock = patched[name][1].get('CLK', '')
        if clock in drivers and patched[drivers[clock][0]][0].startswith('ICG'):
            gate = drivers[clock][0]
            if gate not in layout:
                sys.exit(f'eco2_cones: {name} is clocked by {gate}, which the released layout lacks')
            clock = f'gate {gate}'
        elif re.sub(r'\[\d+\]$', '', clock).lstrip('\\') not in ports:
            sys.exit(f'eco2_cones: {name} is clocked by net {clock}, which is neither a port nor a clock gate')
        lines.append(f'  {{{{{name}}} {{{clock}}}}}')
    lines.append('}')
    lines.append('set eco_changed {')
    for name in changed:
        d_net = patched[patched_name.get(name, name)][1]['D']
        lines.append(f'  {{{{{name}}} {{{" ".join(layout_net(d_net, unit_of(name)))}}}}}')
    lines.append('}')
    open(out_path, 'w').write('\n'.join(lines) + '\n')
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f'eco2_cones: {len(new_registers)} new registers, {len(changed)} changed registers '
          f'({len(differing)} differ, {len(rest)} read a new one), {len(cone)} cone cells, leaves '
          + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))


if __name__ == '__main__':
    main()
