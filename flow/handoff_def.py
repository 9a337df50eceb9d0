"""Die area and pins of a DEF, for the pin order and the hand-off checks."""

import re

# placement orientations as (x, y) -> (x', y') on a shape's offsets
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


def read_pins(path):
    """Units, die box and pins: {name: {'direction', 'use', 'shapes': [(layer, x1, y1, x2, y2)]}} in microns."""
    units = None
    die = None
    pins = {}
    statement = ''
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = int(text.split()[3])
                elif text.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', text)]
                    die = tuple(numbers[:4])
                elif re.match(r'PINS \d+ ;', text):
                    inside = True
                continue
            if text.startswith('END PINS'):
                break
            if text.startswith('- ') and statement:
                add_pin(statement, pins)
                statement = ''
            statement += ' ' + text
    if statement:
        add_pin(statement, pins)
    if units is None or die is None or not inside:
        raise ValueError(f'{path}: no units, die area or pins')
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin['shapes'] = [(layer, *(round(value * scale, 4) for value in box)) for layer, *box in pin['shapes']]
    return die, pins


def add_pin(statement, pins):
    words = statement.split()
    name = words[1]
    pin = {'direction': None, 'use': None, 'shapes': []}
    if '+ DIRECTION' in statement:
        pin['direction'] = words[words.index('DIRECTION') + 1]
    if '+ USE' in statement:
        pin['use'] = words[words.index('USE') + 1]
    # each port: its layers' boxes, then its place
    for port in re.split(r'\+ PORT', statement)[1:] if '+ PORT' in statement else [statement]:
        place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
        if not place:
            raise ValueError(f'pin {name} has a port without a place')
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in re.findall(
                r'\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* '
                r'\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
            corners = [turn(int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            pin['shapes'].append((layer, min(xs), min(ys), max(xs), max(ys)))
    pins[name] = pin


def edge_of(box, die, tolerance=1e-6):
    """The die edge that a pin's box touches: west, east, south, north or none."""
    _, x1, y1, x2, y2 = box
    if abs(x1 - die[0]) < tolerance:
        return 'west'
    if abs(x2 - die[2]) < tolerance:
        return 'east'
    if abs(y1 - die[1]) < tolerance:
        return 'south'
    if abs(y2 - die[3]) < tolerance:
        return 'north'
    return 'none'


# half widths in database units of a default wire and of the top enclosure of a via onto each layer
WIRE_HALF_WIDTH = {'M7': 16}
VIA_ONTO = {'M7': ('M6', 'VIA67', 16)}


def read_wires(path, layer):
    """Signal wires, patches and vias onto a layer, as (net, x1, x2) in microns, from a routed DEF's NETS."""
    units = None
    shapes = []
    net = None
    inside = False
    via_layer, via_name, via_half = VIA_ONTO[layer]
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = int(text.split()[3])
                elif re.match(r'NETS \d+ ;', text):
                    inside = True
                continue
            if text.startswith('END NETS'):
                break
            if text.startswith('- '):
                net = text.split()[1]
                continue
            element = re.match(r'(?:\+ ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)(?: (\S+))?(?: \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?', text)
            if not element:
                continue
            wire_layer, points, tail, *patch = element.groups()
            xs = []
            last_x = None
            for x, _ in re.findall(r'\( ([-\d*]+) ([-\d*]+)', points):
                last_x = last_x if x == '*' else int(x)
                xs.append(last_x)
            if wire_layer == layer and tail == 'RECT':
                shapes.append((net, xs[0] + int(patch[0]), xs[0] + int(patch[2])))
            elif wire_layer == layer:
                shapes.append((net, min(xs) - WIRE_HALF_WIDTH[layer], max(xs) + WIRE_HALF_WIDTH[layer]))
            elif wire_layer == via_layer and tail and tail.startswith(via_name):
                shapes.append((net, xs[-1] - via_half, xs[-1] + via_half))
            elif tail and tail != 'RECT' and wire_layer != via_layer and layer in tail:
                raise ValueError(f'{path}: via {tail} of net {net} is not read')
    if units is None or not inside:
        raise ValueError(f'{path}: no units or nets')
    return [(name, x1 / units, x2 / units) for name, x1, x2 in shapes]
