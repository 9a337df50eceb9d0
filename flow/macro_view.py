"""SRAM view with room at the pins: macro_view.py KIT.lef OUT.lef"""
import re
import sys

# The kit's view covers the whole macro on M4 with one obstruction and starts the M4 supply
# stripes 24 nm behind the signal pins. A turned macro's pins can then be reached only by
# wrong-way M4 as narrow as the pin, which the deck forbids (M4.W.5). This view leaves a notch
# in the obstruction around each signal pin and starts the supply stripes behind the notches,
# so the router can land a plain V4 via on the pin: its 46 nm M4 enclosure keeps the 72 nm that
# M4 needs from wide metal. Pins, size and supply stripes are otherwise the kit's.
NOTCH_DEPTH = 0.144
NOTCH_HALF_LENGTH = 0.108
PIN_EDGE = 0.0

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def fmt(value):
    return "%.3f" % value


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # signal pins on the pin edge, with their spans along it
    spans = []
    pin = None
    use = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif words[:1] == ["USE"] and pin:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        match = RECT.match(line)
        if match and pin and use in ("SIGNAL", "CLOCK"):
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[1:])
            if layer != "M4" or abs(x_low - PIN_EDGE) > 1e-6:
                sys.exit("macro_view: pin %s is not an M4 pin on the west edge" % pin)
            spans.append((y_low - NOTCH_HALF_LENGTH, y_high + NOTCH_HALF_LENGTH))
    if not spans:
        sys.exit("macro_view: no signal pins found")
    spans.sort()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # obstruction on M4: the body behind the notches, and fingers between them
    fingers = []
    low = 0.0
    for start, end in spans:
        if start < low - 1e-6 and low > 0.0:
            sys.exit("macro_view: notches overlap at %.3f" % start)
        if start - low > 1e-6:
            fingers.append((low, start))
        low = end
    if height - low > 1e-6:
        fingers.append((low, height))
    obstruction = ["    RECT %s 0.000 %s %s ;" % (fmt(NOTCH_DEPTH), fmt(width), fmt(height))]
    obstruction += ["    RECT 0.000 %s %s %s ;" % (fmt(max(start, 0.0)), fmt(NOTCH_DEPTH), fmt(end)) for start, end in fingers]

    out = []
    section = None
    replaced_obstruction = 0
    trimmed = 0
    skip_rects = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["END"] and section and words[1:2] in ([section], []):
            section = None
        if words[:1] == ["LAYER"]:
            skip_rects = False
            if section == "OBS" and words[1] == "M4":
                out.append(line)
                out.extend(obstruction)
                replaced_obstruction += 1
                skip_rects = True
                continue
        match = RECT.match(line)
        if match and skip_rects:
            continue
        if match and section in ("VDD", "VSS"):
            indent = match.group(1)
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[1:])
            if x_low < NOTCH_DEPTH:
                x_low = NOTCH_DEPTH
                trimmed += 1
            line = "%sRECT %s %s %s %s ;" % (indent, fmt(x_low), fmt(y_low), fmt(x_high), fmt(y_high))
        out.append(line)
    if replaced_obstruction != 1:
        sys.exit("macro_view: expected one M4 obstruction, found %d" % replaced_obstruction)

    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print("macro_view: %d pin notches, %d obstruction rects on M4, %d supply stripes trimmed"
          % (len(spans), len(obstruction), trimmed))


main()
