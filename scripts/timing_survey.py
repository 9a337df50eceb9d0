#!/usr/bin/env python3
"""Summary of a timing survey (scripts/timing_survey.tcl) for planning a speed grade.

Usage: timing_survey.py FOLDER

Reads endpoints.slow.tsv and endpoints.fast.tsv (every endpoint's setup and hold slack in ps),
paths.slow.rpt (the worst setup paths, input pins shown) and places.slow.tsv (their cells' places), and
flavors.tsv. Prints the slack distribution, the worst paths grouped by start and end unit with what binds
each group, and the cells by threshold flavor. Stops with an error on any file or line that it cannot read.
"""
import csv
import re
import sys
from pathlib import Path

# A path is wire-bound where its nets take this share of the data path's delay or more, or where one hop
# between cells of the path spans this distance or more.
WIRE_SHARE = 0.25
LONG_HOP_UM = 40.0
# The constraints derate clock paths 5% late at launch and 5% early at capture. A launch clock later than
# the capture clock by this much with the derates taken out counts as skew against the path.
SKEW_AGAINST_PS = 20.0
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
PATH_COUNT = 20


def fail(message):
    print(f"timing_survey: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != columns:
        fail(f"{path}: header {rows[0] if rows else None} is not {columns}")
    if len(rows) < 2:
        fail(f"{path} has no rows")
    return rows[1:]


def unit_of(name):
    """The unit of an instance or pin name: its first level, or 'top' for a register of the top level."""
    name = name.split("/")[0]
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("u_") and "$" not in name:
        return name
    return "top" if "$" in name or "[" in name else "port"


POINT = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def read_paths(path):
    if not path.is_file():
        fail(f"{path} is missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "points": [], "clock": [], "line": number}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif "clock network delay" in line:
            current["clock"].append(float(line.split()[0]))
        elif line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            current["slack"] = float(line.split()[0])
        elif "data arrival time" in line or "data required time" in line or "clock reconvergence" in line:
            continue
        else:
            match = POINT.match(line)
            if match and "/" in match.group(7) or (match and match.group(8) in ("in", "out")):
                current["points"].append({"delay": float(match.group(4)), "pin": match.group(7),
                                          "cell": match.group(8) or ""})
    for item in paths:
        for key in ("end", "slack"):
            if key not in item:
                fail(f"{path}: the path at line {item['line']} has no {key}")
        # a path under a delay bound starts and ends without clock latency
        if len(item["clock"]) not in (0, 2):
            fail(f"{path}: the path at line {item['line']} has {len(item['clock'])} clock network delays, not 0 or 2")
        if not item["points"]:
            fail(f"{path}: the path at line {item['line']} has no points")
    return paths


def main():
    if len(sys.argv) != 2:
        fail("usage: timing_survey.py FOLDER")
    folder = Path(sys.argv[1])
    setup = [float(row[1]) for row in read_tsv(folder / "endpoints.slow.tsv", ["endpoint", "slack_ps"])]
    hold = [float(row[1]) for row in read_tsv(folder / "endpoints.fast.tsv", ["endpoint", "slack_ps"])]
    places = {row[0]: (float(row[2]), float(row[3]))
              for row in read_tsv(folder / "places.slow.tsv", ["instance", "master", "x_um", "y_um"])}
    flavors = {row[0]: int(row[1]) for row in read_tsv(folder / "flavors.tsv", ["flavor", "cells"])}
    # the report gives the worst paths of each path group; the worst of them all are surveyed
    paths = sorted(read_paths(folder / "paths.slow.rpt"), key=lambda item: item["slack"])[:PATH_COUNT]

    print(f"setup at SS: {len(setup)} endpoints, worst {min(setup):+.1f} ps, "
          f"below 0: {sum(s < 0 for s in setup)}, below -20 ps: {sum(s < -20 for s in setup)}, "
          f"below -50 ps: {sum(s < -50 for s in setup)}, total negative {sum(s for s in setup if s < 0):.1f} ps")
    print(f"hold at FF: {len(hold)} endpoints, worst {min(hold):+.1f} ps, below 0: {sum(s < 0 for s in hold)}, "
          f"below 10 ps: {sum(s < 10 for s in hold)}")
    for corner, side in (("slow", "setup at SS"), ("fast", "hold at FF")):
        rows = read_tsv(folder / f"ports.{corner}.tsv", ["ports", "direction", "slack_ps"])
        print(f"port paths, {side}: " + ", ".join(f"{row[1]} {row[0]} {float(row[2]):+.1f} ps" for row in rows))
    total = sum(flavors.values())
    print("cells by flavor (fill, decap and taps apart): " + ", ".join(
        f"{name} {flavors.get(key, 0)} ({100.0 * flavors.get(key, 0) / total:.1f}%)"
        for key, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))))

    groups = {}
    print(f"\nworst {len(paths)} setup paths at SS, one to an endpoint:")
    print("slack_ps  stages  cell_ps  wire_ps  wire%  longest_hop_um  launch_ps  derates_ps  skew_ps  sram  start -> end")
    for item in paths:
        cell_delay = 0.0
        wire_delay = 0.0
        stages = 0
        sram = False
        hops = []
        last_place = None
        for point in item["points"]:
            instance = point["pin"].rsplit("/", 1)[0]
            if point["cell"].startswith("fakeram"):
                sram = True
            place = places.get(instance)
            pin = point["pin"].rsplit("/", 1)[-1]
            is_output = pin in ("Y", "QN", "Q", "SN", "CON") or pin.startswith("rd_out") or point["cell"] in ("in",)
            if is_output:
                cell_delay += point["delay"]
                stages += 1
            else:
                wire_delay += point["delay"]
                if place and last_place:
                    hops.append(abs(place[0] - last_place[0]) + abs(place[1] - last_place[1]))
            if place:
                last_place = place
        if item["clock"]:
            launch, capture = item["clock"]
            skew = launch / LATE_DERATE - capture / EARLY_DERATE
            derate = launch - capture - skew
        else:
            launch = skew = derate = 0.0
        share = wire_delay / (cell_delay + wire_delay) if cell_delay + wire_delay > 0 else 0.0
        longest = max(hops) if hops else 0.0
        port = unit_of(item["start"]) == "port" or unit_of(item["end"]) == "port"
        if sram:
            bound = "SRAM arcs"
        elif port:
            bound = "port budget"
        elif share >= WIRE_SHARE or longest >= LONG_HOP_UM:
            bound = "wire"
        else:
            bound = "logic depth"
        if skew >= SKEW_AGAINST_PS:
            bound += f", clock skew against the path"
        key = (unit_of(item["start"]), unit_of(item["end"]))
        groups.setdefault(key, []).append((item, stages, share, longest, skew, bound, launch, derate))
        print(f"{item['slack']:8.1f}  {stages:6d}  {cell_delay:7.1f}  {wire_delay:7.1f}  {100 * share:4.0f}%  "
              f"{longest:14.1f}  {launch:9.1f}  {derate:10.1f}  {skew:7.1f}  {'yes' if sram else 'no':4s}  {item['start']} -> {item['end']}")

    print("\ngroups by start and end unit:")
    for (start, end), members in sorted(groups.items(), key=lambda pair: min(m[0]["slack"] for m in pair[1])):
        worst = min(m[0]["slack"] for m in members)
        stages = sorted(m[1] for m in members)
        bounds = sorted({m[5] for m in members})
        print(f"{start} -> {end}: {len(members)} paths, worst {worst:+.1f} ps, stages {stages[0]} to {stages[-1]}, "
              f"wire share up to {100 * max(m[2] for m in members):.0f}%, longest hop {max(m[3] for m in members):.1f} um, "
              f"launch clock {min(m[6] for m in members):.0f} to {max(m[6] for m in members):.0f} ps, "
              f"derates on the clock paths {min(m[7] for m in members):.0f} to {max(m[7] for m in members):.0f} ps, "
              f"skew without them {min(m[4] for m in members):+.1f} to {max(m[4] for m in members):+.1f} ps; "
              f"bound by {'; '.join(bounds)}")


if __name__ == "__main__":
    main()
