#!/usr/bin/env python3
"""The hand-off SDC of one mode against the committed SDC, as one session of the router's timer read and timed both."""

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

CORNERS = ('slow', 'typical', 'fast')
SDCS = ('committed', 'handoff')
SIDES = {'max': 'setup', 'min': 'hold'}
EXCEPTIONS = {'set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay', 'set_case_analysis',
              'set_clock_groups', 'set_disable_timing', 'set_logic_zero', 'set_logic_one', 'set_logic_dc',
              'set_data_check', 'group_path', 'set_clock_sense', 'set_sense'}
# Slacks, arrivals and offsets are written to 0.001 ps. The difference of two such figures is off by at most
# 0.001 ps through rounding, and every arrival difference that enters an account adds as much again. Each slack may
# also be off by one step of the timer's single precision at the path's largest time (0.0009 ps at 10 ns).
ROUNDING_PS = 0.001
FLOAT_MARGIN = 1e-9
PORT_DELAY = re.compile(r'^set_(input|output)_delay \S+ -clock \[get_clocks \{([^}]+)\}\](.*) '
                        r'-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$')
REFERENCE = re.compile(r'(-clock \[get_clocks \{([^}]+)\}\].*-reference_pin )\[get_pins \{([^}]+)\}\]')


def read_table(path):
    with open(path, newline='') as stream:
        return list(csv.DictReader(stream, delimiter='\t'))


def read_statements(path):
    """The written SDC's commands, each on one line, comments left out."""
    statements = []
    pending = ''
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith('#')):
            continue
        pending += line.rstrip()
        if pending.endswith('\\'):
            pending = pending[:-1] + ' '
            continue
        statements.append(' '.join(pending.split()))
        pending = ''
    if pending:
        statements.append(' '.join(pending.split()))
    return statements


def reference_pins(statements):
    """{clock: set of reference pins} and the ports whose delays count from one, as (port, clock, direction)."""
    pins = collections.defaultdict(set)
    ports = set()
    unsupported = []
    for statement in statements:
        match = PORT_DELAY.match(statement)
        if not match:
            continue
        direction, clock, options, pin, names = match.groups()
        if '-clock_fall' in options:
            unsupported.append(statement)
        pins[clock].add(pin)
        for port in names.split():
            ports.add((port, clock, direction))
    return pins, ports, unsupported


def normalized(statements, pins):
    """The statements with each clock's one reference pin written as a mark of that clock."""
    def mark(match):
        clock, pin = match.group(2), match.group(3)
        if pins.get(clock) == {pin}:
            return f'{match.group(1)}<reference of {clock}>'
        return match.group(0)
    return [REFERENCE.sub(mark, statement) for statement in statements]


def differences(ours, theirs, limit=3):
    only_ours = list((collections.Counter(ours) - collections.Counter(theirs)).elements())
    only_theirs = list((collections.Counter(theirs) - collections.Counter(ours)).elements())
    return only_ours, only_theirs, '; '.join(sorted(only_ours)[:limit]), '; '.join(sorted(only_theirs)[:limit])


def resolution(time_ps):
    """One step of single precision at this time, in ps, since the timer holds its times as floats in seconds."""
    seconds = abs(time_ps) * 1e-12
    return 0.0 if seconds == 0 else 2.0 ** (math.floor(math.log2(seconds)) - 23) * 1e12


def worst_paths(rows, sdc, side):
    """{(endpoint, launching clock): (slack, startpoint, capturing clock, largest time)}, the least slack where one
    repeats."""
    paths = {}
    for row in rows:
        if row['sdc'] != sdc or row['side'] != side:
            continue
        key = (row['endpoint'], row['launch'])
        slack = float(row['slack_ps'])
        required = float(row['required_ps'])
        if key not in paths or slack < paths[key][0]:
            paths[key] = (slack, row['startpoint'], row['capture'], max(abs(required), abs(required - slack)))
    return paths


def shift(side, startpoint, launch, endpoint, capture, ports, deltas):
    """What the hand-off SDC's reference pins add to the slack of one path, and how many arrival differences that takes.
    An input port path starts at the reference pin's arrival, and an output port path is required against it,
    late for setup and early for hold at the start and the other way round at the end."""
    value = 0.0
    terms = 0
    if (startpoint, launch, 'input') in ports and launch in deltas:
        early, late = deltas[launch]
        value += -late if side == 'max' else early
        terms += 1
    if (endpoint, capture, 'output') in ports and capture in deltas:
        early, late = deltas[capture]
        value += early if side == 'max' else -late
        terms += 1
    return value, terms


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--offsets', required=True, help="the SDC writer's reference pin offsets")
    parser.add_argument('--folder', required=True, help='where check_handoff_sdc.tcl left its tables')
    args = parser.parse_args()
    failed = 0

    def result(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {args.mode}, {detail}")

    try:
        recorded = {(row['clock'], row['corner']): (row['pin'], float(row['offset_ps'])) for row in read_table(args.offsets)}
    except (OSError, KeyError, ValueError) as error:
        result('offsets', False, f'{args.offsets} unreadable: {error}')
        recorded = {}

    sinks = {}
    handoff_pins = {}
    for corner in CORNERS:
        prefix = Path(args.folder) / f'sdc.{args.mode}.{corner}'
        try:
            statements = {sdc: read_statements(f'{prefix}.{sdc}.sdc') for sdc in SDCS}
            gaps = read_table(f'{prefix}.gaps.tsv')
            slack_rows = read_table(f'{prefix}.slacks.tsv')
            reference_rows = read_table(f'{prefix}.references.tsv')
            side_paths = {side: {sdc: worst_paths(slack_rows, sdc, side) for sdc in SDCS} for side in SIDES}
            sinks[corner] = {(row['clock'], row['pin']): float(row['offset_ps']) for row in read_table(f'{prefix}.sinks.tsv')}
        except (OSError, KeyError, ValueError) as error:
            result(f'figures {corner}', False, f'tables of {prefix} missing or unreadable ({error.__class__.__name__}: {error})')
            continue
        if not slack_rows or not all(statements.values()):
            result(f'figures {corner}', False, f'{prefix}: no slacks or no constraints written')
            continue

        # endpoints, constrained and not
        problems = []
        for side, name in SIDES.items():
            committed, handoff = (set(side_paths[side][sdc]) for sdc in SDCS)
            for label, keys in (('committed', committed - handoff), ('hand-off', handoff - committed)):
                if keys:
                    examples = ', '.join(f'{endpoint} from {launch}' for endpoint, launch in sorted(keys)[:3])
                    problems.append(f'{len(keys)} {name} endpoints timed with the {label} SDC only ({examples})')
        gap_lines = {sdc: [row['line'] for row in gaps if row['sdc'] == sdc] for sdc in SDCS}
        only_committed, only_handoff, committed_text, handoff_text = differences(*gap_lines.values())
        if only_committed or only_handoff:
            problems.append(f'check_setup differs, committed only: {committed_text or "none"}; '
                            f'hand-off only: {handoff_text or "none"}')
        counts = {side: len({endpoint for endpoint, launch in side_paths[side]['committed']}) for side in SIDES}
        unconstrained = 0
        for line in gap_lines['committed']:
            match = re.match(r'Warning: There (?:is|are) (\d+) unconstrained endpoints?\.', line)
            unconstrained += int(match.group(1)) if match else 0
        result(f'endpoints {corner}', not problems,
               '; '.join(problems) if problems else
               f'{counts["max"]} setup and {counts["min"]} hold endpoints timed in both, {unconstrained} unconstrained '
               f'in both, and check_setup alike ({len(gap_lines["committed"])} lines)')

        # reference pins of the port delays
        pins = {}
        ports = {}
        problems = []
        for sdc in SDCS:
            pins[sdc], ports[sdc], unsupported = reference_pins(statements[sdc])
            for clock, names in pins[sdc].items():
                if len(names) != 1:
                    problems.append(f'the {sdc} SDC counts port delays of {clock} from {len(names)} pins')
            if unsupported:
                problems.append(f'the {sdc} SDC has a reference pin on a falling edge, which the account does not cover')
        if set(pins['committed']) != set(pins['handoff']):
            problems.append(f'reference pins for {sorted(pins["committed"])} in the committed SDC, '
                            f'{sorted(pins["handoff"])} in the hand-off SDC')
        arrivals = {}
        for row in reference_rows:
            try:
                arrivals[(row['sdc'], row['clock'], row['pin'])] = (float(row['early_ps']), float(row['late_ps']))
            except ValueError:
                problems.append(f'{row["pin"]} has no arrival of {row["clock"]} in the {row["sdc"]} scene')
        deltas = {}
        notes = []
        for clock in sorted(set(pins['committed']) & set(pins['handoff'])):
            if len(pins['committed'][clock]) != 1 or len(pins['handoff'][clock]) != 1:
                continue
            ours, = pins['handoff'][clock]
            theirs, = pins['committed'][clock]
            handoff_pins.setdefault(clock, set()).add(ours)
            if ('handoff', clock, ours) not in arrivals or ('committed', clock, theirs) not in arrivals:
                continue
            (early, late), (their_early, their_late) = arrivals[('handoff', clock, ours)], arrivals[('committed', clock, theirs)]
            deltas[clock] = (early - their_early, late - their_late)
            offset = sinks[corner].get((clock, ours))
            if offset is None:
                problems.append(f'{ours} is no rising-edge register of {clock}')
                continue
            if (clock, corner) not in recorded:
                problems.append(f'{args.offsets} has no offset of {clock} at {corner}')
            elif recorded[(clock, corner)][0] != ours:
                problems.append(f'{args.offsets} records {recorded[(clock, corner)][0]} for {clock}, the SDC names {ours}')
            elif abs(offset - recorded[(clock, corner)][1]) > ROUNDING_PS + FLOAT_MARGIN:
                problems.append(f'{ours} lies {offset:+.3f} ps from the mean of {clock}, '
                                f'recorded {recorded[(clock, corner)][1]:+.3f} ps')
            notes.append(f'{clock} from {ours} ({offset:+.3f} ps from the mean, as recorded), committed from {theirs} '
                         f'({sinks[corner].get((clock, theirs), float("nan")):+.3f} ps), early {deltas[clock][0]:+.3f} ps '
                         f'and late {deltas[clock][1]:+.3f} ps apart')
        result(f'reference {corner}', not problems, '; '.join(problems) if problems else '; '.join(notes))

        # exceptions and the other constraints, as the timer holds them
        marked = {sdc: normalized(statements[sdc], pins[sdc]) for sdc in SDCS}
        for name, wanted in (('exceptions', True), ('constraints', False)):
            chosen = {sdc: [s for s in marked[sdc] if (s.split()[0] in EXCEPTIONS) == wanted] for sdc in SDCS}
            only_committed, only_handoff, committed_text, handoff_text = differences(chosen['committed'], chosen['handoff'])
            if only_committed or only_handoff:
                detail = (f'{len(only_handoff)} only in the hand-off SDC ({handoff_text or "none"}), '
                          f'{len(only_committed)} only in the committed SDC ({committed_text or "none"})')
            else:
                kinds = collections.Counter(s.split()[0] for s in chosen['committed'])
                detail = (f'{len(chosen["committed"])} alike as read (' + ', '.join(
                    f'{count} {kind}' for kind, count in sorted(kinds.items())) + ')' + ('' if wanted else ', reference pins aside'))
            result(f'{name} {corner}', not only_committed and not only_handoff, detail)

        # every endpoint's slack, less what the reference pins account for
        for side, name in SIDES.items():
            committed, handoff = side_paths[side]['committed'], side_paths[side]['handoff']
            outside = []
            accounted = 0
            bounded = 0
            largest = (0.0, None)
            largest_residual = 0.0
            largest_tolerance = 0.0
            for key in sorted(set(committed) & set(handoff)):
                endpoint, launch = key
                their_slack, their_start, their_capture, their_time = committed[key]
                slack, start, capture, time = handoff[key]
                # The other SDC's worst path bounds the difference from each side, and both give it exactly
                # where they are paths of the same kind.
                high, high_terms = shift(side, their_start, launch, endpoint, their_capture, ports['committed'], deltas)
                low, low_terms = shift(side, start, launch, endpoint, capture, ports['committed'], deltas)
                tolerance = (ROUNDING_PS * (1 + max(high_terms, low_terms)) + resolution(their_time) + resolution(time)
                             + FLOAT_MARGIN)
                difference = slack - their_slack
                residual = max(low - difference, difference - high, 0.0)
                if high_terms or low_terms:
                    accounted += 1
                if low != high:
                    bounded += 1
                if abs(difference) > abs(largest[0]):
                    largest = (difference, endpoint)
                largest_residual = max(largest_residual, residual)
                largest_tolerance = max(largest_tolerance, tolerance)
                if residual > tolerance:
                    outside.append((residual, f'{endpoint} from {start} {difference:+.3f} ps, accounted '
                                    + (f'{high:+.3f} ps' if low == high else f'{low:+.3f} to {high:+.3f} ps')))
            total = len(set(committed) & set(handoff))
            if outside:
                examples = '; '.join(text for residual, text in sorted(outside, reverse=True)[:5])
                result(f'{name} {corner}', False, f'{len(outside)} of {total} {name} slacks differ by more than the '
                       f'reference pins account for: {examples}')
            else:
                where = f' ({largest[1]})' if largest[1] else ''
                result(f'{name} {corner}', True, f'{total} {name} slacks alike, {accounted} of them moved by the reference pins '
                       f'as accounted ({bounded} within bounds only, their worst paths being of two kinds); largest '
                       f'difference {largest[0]:+.3f} ps{where}, largest residual {largest_residual:.3f} ps (tolerance at '
                       f'most {largest_tolerance:.4f} ps)')

    # The hand-off SDC's reference pin of each clock is the register whose arrival lies nearest the mean at its
    # farthest corner, as the SDC writer chose it with all three corners loaded.
    if len(sinks) == len(CORNERS):
        for clock, names in sorted(handoff_pins.items()):
            common = set.intersection(*({pin for sink_clock, pin in sinks[corner] if sink_clock == clock} for corner in CORNERS))
            farthest = {pin: max(abs(sinks[corner][(clock, pin)]) for corner in CORNERS) for pin in common}
            if not farthest:
                result(f'reference choice {clock}', False, 'no register of the clock at every corner')
                continue
            best = min(farthest.values())
            for pin in sorted(names):
                ok = pin in farthest and farthest[pin] <= best + ROUNDING_PS + FLOAT_MARGIN
                where = f'{farthest[pin]:.3f} ps' if pin in farthest else 'no known distance'
                result(f'reference choice {clock}', ok, f'{pin} lies at most {where} from the mean at any corner, the '
                       f'nearest of {len(farthest)} registers at most {best:.3f} ps')
    missing = [corner for corner in CORNERS if corner not in sinks]
    if missing:
        result('corners', False, f'no figures at {" ".join(missing)}')

    print(f'check_handoff_sdc {args.mode}: {"failed" if failed else "passed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
