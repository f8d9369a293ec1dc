#!/usr/bin/env python3
"""Bump pad feeds for the drop analysis"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from checks_common import ROOT, core_box, kit_masters, latest_def, read_def, say, verdict

NAME = "bump_sources"
SETTINGS = ROOT / "flow" / "settings" / "power.tcl"
FEED_LAYER = "M9"

# Points along each strap under a pad, from its centre, in um
# Three points spread the feed over the 16 um that the pad covers, which a single point would not.
STRAP_POINTS = (-6.0, 0.0, 6.0)


def pad_settings():
    text = SETTINGS.read_text()
    size = float(re.search(r"^set pg_pad_size\s+(\S+)", text, re.M).group(1))
    pitch = float(re.search(r"^set pg_pad_pitch\s+(\S+)", text, re.M).group(1))
    origin = re.search(r"^set pg_pad_origin\s+\{(.*)\}", text, re.M).group(1)
    offsets = {net: (float(dx), float(dy))
               for net, dx, dy in re.findall(r"(\w+)\s+\{\s*(\S+)\s+(\S+)\s*\}", origin)}
    return size, pitch, offsets


def feed_straps(path, dbu):
    """Return the vertical M9 straps of each supply net as (x, y0, y1, width) in um."""
    straps = {}
    net = None
    in_section = False
    pattern = re.compile(rf"{FEED_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                in_section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_section:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                match = pattern.search(line)
                if match and net:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0 / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu,
                                                           width / dbu))
    return straps


def sources(layout):
    size, pitch, offsets = pad_settings()
    design = read_def(layout)
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design, kit_masters())
    die = [value / dbu for value in design["die"]]
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    straps = feed_straps(layout, dbu)
    points = {}
    for net, (dx, dy) in offsets.items():
        first_x = centre_x + dx - int((centre_x + dx - x0) // pitch) * pitch
        first_y = centre_y + dy - int((centre_y + dy - y0) // pitch) * pitch
        pads = [(first_x + column * pitch, first_y + row * pitch)
                for column in range(int((x1 - first_x) // pitch) + 1)
                for row in range(int((y1 - first_y) // pitch) + 1)]
        net_points = []
        for pad_x, pad_y in pads:
            under = [strap for strap in straps.get(net, [])
                     if abs(strap[0] - pad_x) + strap[3] / 2 <= size / 2 and strap[1] <= pad_y <= strap[2]]
            for strap_x, strap_y0, strap_y1, _ in under:
                for step in STRAP_POINTS:
                    net_points.append((round(strap_x, 3), round(min(max(pad_y + step, strap_y0), strap_y1), 3)))
        points[net] = (len(pads), sorted(set(net_points)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="final layout, by default the latest stage")
    parser.add_argument("--check", type=Path, help="sign-off configuration whose [power] sources must match")
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    say(NAME, f"pads over the core of {layout}")
    points = sources(layout)
    faults = []
    for net, (pads, net_points) in points.items():
        say(NAME, f"{net}: {pads} pads, {len(net_points)} feed points on {FEED_LAYER}")
        if not net_points:
            faults.append(f"no {FEED_LAYER} strap of {net} lies under its pads")
    if not args.check:
        print("[power]")
        for net, (_, net_points) in points.items():
            rows = ", ".join(f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in net_points)
            print(f"sources.{net} = [{rows}]")
        return verdict(NAME, faults, "feed points written")

    # Compare with the configuration
    configured = tomllib.loads(args.check.read_text()).get("power", {}).get("sources", {})
    for net, (_, net_points) in points.items():
        given = sorted((round(x, 3), round(y, 3)) for layer, x, y in configured.get(net, []) if layer == FEED_LAYER)
        if not given:
            faults.append(f"{args.check} gives {net} no sources")
        elif given != net_points:
            missing = len(set(net_points) - set(given))
            faults.append(f"{args.check} gives {net} {len(given)} sources, {missing} of the layout's "
                          f"{len(net_points)} pad points missing")
    return verdict(NAME, faults, f"{args.check} feeds each rail at its pads")


if __name__ == "__main__":
    sys.exit(main())
