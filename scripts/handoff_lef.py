"""Size, pins and obstructions of a one-macro LEF abstract, for the hand-off checks."""


def read_abstract(path):
    """(size, pins, obstructions): pins {name: {'direction', 'use', 'shapes'}}, shapes (layer, x1, y1, x2, y2)."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            if key == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif key == 'PIN':
                pin = {'direction': None, 'use': None, 'shapes': []}
                pins[words[1]] = pin
            elif key == 'END' and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif key == 'OBS':
                in_obstruction = True
            elif key == 'END' and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif key == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif key == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                box = (layer, *(round(float(value), 4) for value in words[1:5]))
                if in_obstruction:
                    obstructions.append(box)
                elif pin is not None:
                    pin['shapes'].append(box)
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    return size, pins, obstructions
