"""SRAM pins back into a routed DEF with their stubs: sram_access.py MAP IN.def OUT.def"""
import re
import sys

HALF_WIDTH = 12
CUT_OFFSET = 96
PAD_NEAR = 23
PAD_FAR = 61
PIN_REACH = CUT_OFFSET - HALF_WIDTH



def access_via(direction, offset):
    """Via from the router's end point on the pad down to an M4 rect that reaches over the pin"""
    if direction == "up":
        m4 = ("M4", -HALF_WIDTH, -CUT_OFFSET - offset, HALF_WIDTH, 2 * HALF_WIDTH)
        m5 = ("M5", -HALF_WIDTH, -PAD_NEAR, HALF_WIDTH, PAD_FAR)
    else:
        m4 = ("M4", -HALF_WIDTH, -2 * HALF_WIDTH, HALF_WIDTH, CUT_OFFSET - offset)
        m5 = ("M5", -HALF_WIDTH, -PAD_FAR, HALF_WIDTH, PAD_NEAR)
    cut = ("V4", -HALF_WIDTH, -HALF_WIDTH, HALF_WIDTH, HALF_WIDTH)
    name = "sram_access_%s_%s" % (direction, ("m%d" % -offset) if offset < 0 else offset)
    return name, [m4, cut, m5]


POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def pad_point(text, x, y, direction):
    """The end of the routed wire on the pin's pad, where the port was"""
    low, high = (y - PAD_NEAR, y + PAD_FAR) if direction == "up" else (y - PAD_FAR, y + PAD_NEAR)
    seen = {}
    for line in text.split("\n"):
        words = line.replace("+ ROUTED", "NEW").split()
        if len(words) < 2 or words[0] != "NEW" or words[1] not in ("M5", "M6"):
            continue
        if words[1] == "M6" and "VIA56" not in line:
            continue
        last = None
        for px, py in POINT.findall(line):
            px = last[0] if px == "*" else px
            py = last[1] if py == "*" else py
            last = (px, py)
            if int(px) == x and low <= int(py) <= high:
                seen[int(py)] = seen.get(int(py), 0) + 1
    if not seen:
        return None
    # A point that no other piece of the wire shares is the dead end at the old port.
    return min(seen, key=lambda point: (seen[point] != 1, abs(point - y)))


def read_map(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            name, instance, pin, x, y, direction = line.split()
            ports[name] = (instance, pin, int(x), int(y), direction)
    return ports


def section(lines, keyword):
    start = next(i for i, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + keyword))
    return start, end


def entries(lines, start, end):
    """Line ranges of the entries of a section, each starting with '- '"""
    heads = [i for i in range(start + 1, end) if lines[i].lstrip().startswith("- ")]
    return [(head, nxt) for head, nxt in zip(heads, heads[1:] + [end])]


def main():
    ports = read_map(sys.argv[1])
    with open(sys.argv[2]) as handle:
        lines = handle.read().split("\n")
    if not re.search(r"UNITS DISTANCE MICRONS 1000 ;", "\n".join(lines[:40])):
        sys.exit("sram_access: the DEF is not in units of 1 nm")

    # pins back into their nets, with their stubs
    # Each stub starts at the point where the router's wire ends on the pad, so that tools
    # which join wires by their points find it joined, and ends inside the pin.
    start, end = section(lines, "NETS")
    vias = {}
    joined = 0
    patched = lines[: start + 1]
    for head, nxt in entries(lines, start, end):
        text = "\n".join(lines[head:nxt])
        stubs = []
        for name in re.findall(r"\( PIN (sram_access_\d+) \)", text):
            instance, pin, x, y, direction = ports[name]
            text = text.replace("( PIN %s )" % name, "( %s %s )" % (instance, pin))
            point = pad_point(text, x, y, direction)
            if point is None:
                sys.exit("sram_access: the route of %s does not reach its pad at ( %d %d )" % (name, x, y))
            via, rects = access_via(direction, point - y)
            vias[via] = rects
            pin_y = y - PIN_REACH if direction == "up" else y + PIN_REACH
            stubs.append("NEW M5 ( %d %d ) %s ( * %d )" % (x, point, via, pin_y))
            joined += 1
        if stubs:
            body, tail = text.rsplit(";", 1)
            if "+ ROUTED" not in body:
                sys.exit("sram_access: a net on an SRAM pin has no route")
            text = body.rstrip() + "\n      " + "\n      ".join(stubs) + " ;" + tail
        patched.extend(text.split("\n"))
    lines = patched + lines[end:]
    if joined != len(ports):
        sys.exit("sram_access: %d ports in the map, %d found in nets" % (len(ports), joined))

    # ports out
    start, end = section(lines, "PINS")
    removed = 0
    keep = lines[: start + 1]
    for head, nxt in entries(lines, start, end):
        if lines[head].split()[1] in ports:
            removed += 1
        else:
            keep.extend(lines[head:nxt])
    keep[start] = "PINS %d ;" % (int(lines[start].split()[1]) - removed)
    lines = keep + lines[end:]
    if removed != len(ports):
        sys.exit("sram_access: %d ports in the map, %d in the DEF" % (len(ports), removed))

    # vias of the stubs
    start, end = section(lines, "VIAS")
    definitions = []
    for name, rects in sorted(vias.items()):
        shapes = " ".join("+ RECT %s ( %d %d ) ( %d %d )" % rect for rect in rects)
        definitions.append("    - %s %s ;" % (name, shapes))
    lines[start] = "VIAS %d ;" % (int(lines[start].split()[1]) + len(vias))
    lines[end:end] = definitions

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines))
    print("sram_access: %d SRAM pins joined to their nets with stubs, %d vias" % (joined, len(vias)))


main()
