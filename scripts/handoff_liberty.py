"""Liberty reader for the hand-off checks: groups, attributes and tables of the block's own model."""

import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def find(self, kind):
        found = self.groups(kind)
        return found[0] if found else None


def read(path):
    with open(path) as stream:
        tokens = [token for token in TOKEN.findall(stream.read())
                  if not token.startswith('/*') and token != '\\\n']
    root = Group('file', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ':':
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[token] = value
            position += 3
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == '(':
            end = tokens.index(')', position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ',']
            position = end + 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
            continue
        raise ValueError(f'{path}: unexpected {token!r} near token {position}')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


def table(group, templates):
    """Axes and rows of a table group: (index_1, index_2 or None, variables, rows)."""
    template = templates.get(group.args[0]) if group.args else None
    rows = [numbers(row) for row in group.attributes['values'][0]]
    if template is None:
        return None, None, [], rows
    variables = [template.attributes.get(f'variable_{axis}') for axis in (1, 2)]
    index_1 = numbers(group.attributes.get('index_1', template.attributes.get('index_1', [['']]))[0][0])
    index_2 = group.attributes.get('index_2', template.attributes.get('index_2'))
    index_2 = numbers(index_2[0][0]) if index_2 else None
    return index_1, index_2, variables, rows


def templates(library):
    return {group.args[0]: group for group in library.groups('lu_table_template')}


def cell_pins(cell, library):
    """(name, direction) of every bit, buses expanded by their type."""
    types = {group.args[0]: group for group in library.groups('type')}
    found = []
    for pin in cell.groups('pin'):
        found.append((pin.args[0], pin.attributes.get('direction'), pin))
    for bus in cell.groups('bus'):
        kind = types[bus.attributes['bus_type']]
        start, end = int(kind.attributes['bit_from']), int(kind.attributes['bit_to'])
        step = 1 if end >= start else -1
        inner = {pin.args[0]: pin for pin in bus.groups('pin')}
        for bit in range(start, end + step, step):
            name = f'{bus.args[0]}[{bit}]'
            found.append((name, bus.attributes.get('direction'), inner.get(name, bus)))
    return found
