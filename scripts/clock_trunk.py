#!/usr/bin/env python3
"""Clock trunk layers"""

import argparse
import re
import sys
from pathlib import Path

from checks_common import latest_def, read_def, say, verdict
from timing_runs import is_routed, read_table, sessions

NAME = "clock_trunk"
TRUNK_LAYERS = {"M5", "M6"}


def wire_pieces(record, dbu):
    """Return (layer, length in um) for each wire segment and patch of a routed net, vias left out."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?:\s\+\s|;)", record, re.S)
    if not routing:
        return []
    pieces = []
    for piece in re.split(r"\bNEW\b", routing.group(1)):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        rect = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if rect:
                    x0, y0, x1, y1 = (int(value) for value in values)
                    pieces.append((layer, max(abs(x1 - x0), abs(y1 - y0)) / dbu))
                    rect = False
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = end + 1
                continue
            if token == "RECT":
                rect = True
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            pieces.append((layer, (abs(x1 - x0) + abs(y1 - y0)) / dbu))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="routed layout, by default the latest stage")
    # A via stack onto a buffer pin takes short jogs on M2 to M4 where the router lands it. Up to 1 um, about
    # the width of the largest clock buffer, such a jog counts as part of the stack.
    parser.add_argument("--stack-reach", type=float, default=1.0,
                        help="longest wire or patch, in um, that counts as part of a via stack")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    if not is_routed(layout):
        return verdict(NAME, [f"{layout} is not routed, so the trunk layers cannot be judged"], "")

    # Find the nets above the last buffer level in every mode
    results = sessions(NAME, layout, [("SS", "func"), ("SS", "shift")], args.jobs)
    if None in results.values():
        return verdict(NAME, ["a timing run failed, so the clock nets are unknown"], "")
    trunk = set()
    clock_nets = set()
    for folder in results.values():
        for row in read_table(folder / "clock_nets.tsv"):
            clock_nets.add(row["net"])
            if int(row["loads"]) > 0 and row["loads"] == row["buffer_loads"]:
                trunk.add(row["net"].replace("\\", ""))
    say(NAME, f"{len(trunk)} of {len(clock_nets)} clock nets drive only buffers and inverters")
    if not trunk:
        return verdict(NAME, ["no clock net drives buffers, so the layout has no clock tree"], "")

    # Measure their wires by layer
    say(NAME, f"reading the wires of {layout}")
    design = read_def(layout, nets={name.replace("[", r"\[").replace("]", r"\]") for name in trunk} | trunk)
    wiring = {name.replace("\\", ""): record for name, record in design["wiring"].items()}
    faults = []
    lengths = {}
    for net in sorted(trunk):
        record = wiring.get(net)
        if record is None:
            faults.append(f"{net} is missing from the layout")
            continue
        pieces = wire_pieces(record, design["dbu"])
        if not pieces:
            faults.append(f"{net} has no wires")
            continue
        for layer, length in pieces:
            lengths[layer] = lengths.get(layer, 0.0) + length
        stray = [(layer, length) for layer, length in pieces
                 if layer not in TRUNK_LAYERS and length > args.stack_reach]
        if stray:
            layer, length = max(stray, key=lambda piece: piece[1])
            faults.append(f"{net} has {len(stray)} wires off M5 and M6, the longest {length:.2f} um on {layer}")
    for layer in sorted(lengths, key=lambda name: int(name.lstrip("M"))):
        say(NAME, f"{layer}: {lengths[layer]:9.1f} um of trunk wire")
    return verdict(NAME, faults, f"{len(trunk)} trunk nets on M5 and M6 apart from via stacks")


if __name__ == "__main__":
    sys.exit(main())
