#!/usr/bin/env python3
"""Write the engine's supply feed points where the top's M6 stripes land on its M5 straps."""

import argparse
import re
import sys
from collections import defaultdict
from itertools import groupby
from pathlib import Path

NETS = ("VDD", "VSS")
LOWER, UPPER = "M5", "M6"
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
VIA = re.compile(r"\( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    raise SystemExit(f"engine_landings: {message}")


def read_size(path):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                return name, float(words[1]), float(words[3])
    fail(f"no macro with a size in {path}")


def read_def(path, master):
    units = None
    engines = {}
    stacked = set()
    vias = defaultdict(list)
    section = net = None
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                vias[net] += [(int(x), int(y)) for x, y, name in VIA.findall(line) if name in stacked]
            elif section:
                statement += " " + line
                if not line.endswith(";"):
                    continue
                statement = statement.strip()
                if section == "VIAS":
                    layers = set(re.findall(r"RECT (\S+)", statement))
                    layers.update(*re.findall(r"LAYERS (\S+) (\S+) (\S+)", statement))
                    if {LOWER, UPPER} <= layers:
                        stacked.add(statement.split()[1])
                else:
                    match = PLACEMENT.match(statement)
                    if match and match.group(2) == master:
                        engines[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
                statement = ""
    if units is None:
        fail(f"no UNITS in {path}")
    return units, engines, vias


def landings_of(name, engine, size, points):
    x0, y0, orient = engine
    width, height = size
    if orient not in FLIPS:
        fail(f"{name} is placed {orient}, and only unrotated engines are handled")
    flip_x, flip_y = FLIPS[orient]
    found = []
    for x, y in points:
        if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
            x, y = x - x0, y - y0
            found.append((width - x if flip_x else x, height - y if flip_y else y))
    return sorted(found)


def end_gap(points, height):
    ys = [y for x, y in points]
    return max(min(ys), height - max(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/sawfly_bp/pnr/floorplan.def", help="the top's floorplan")
    parser.add_argument("--lef", default="build/bp_engine/abstract/bp_engine.lef", help="the engine's abstract")
    parser.add_argument("--out", default="signoff/bp_engine.sources.toml")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.lef):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    master, width, height = read_size(arguments.lef)
    units, engines, vias = read_def(arguments.def_file, master)
    if not engines:
        fail(f"no {master} in {arguments.def_file}")
    size = (round(width * units), round(height * units))

    # landings in engine coordinates
    landings = {}
    for name, engine in engines.items():
        for net in NETS:
            landings[name, net] = landings_of(name, engine, size, vias[net])
            if not landings[name, net]:
                fail(f"{name} has no {LOWER}-{UPPER} via of {net}")

    # rows, north first
    rows = defaultdict(list)
    for name, (x, y, orient) in sorted(engines.items(), key=lambda item: item[1][0]):
        rows[y].append(name)
    rows = [rows[y] for y in sorted(rows, reverse=True)]
    for row in rows:
        for name in row[1:]:
            if any(landings[name, net] != landings[row[0], net] for net in NETS):
                fail(f"{name} lands differently from {row[0]} in the same row")

    # the straps run north to south. The row whose landings leave the longest strap end without a
    # via is taken, because that end carries its current furthest and one set of sources must serve
    # every engine. A tie goes north
    chosen = max(rows, key=lambda row: max(end_gap(landings[row[0], net], size[1]) for net in NETS))

    lines = [f"# generated by flow/sawfly_bp/engine_landings.py from the top's floorplan {arguments.def_file}",
             f"# landings of {', '.join(chosen)}, the row with the longest strap ends without a via",
             "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        points = sorted(landings[chosen[0], net], key=lambda point: (point[1], point[0]))
        for _, group in groupby(points, key=lambda point: point[1]):
            lines.append("  " + ", ".join(f'["{LOWER}", {x / units}, {y / units}]' for x, y in group) + ",")
        lines.append("]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = " and ".join(f"{len(landings[chosen[0], net])} {net}" for net in NETS)
    print(f"engine_landings: {counts} points of {', '.join(chosen)} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
