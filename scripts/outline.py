#!/usr/bin/env python3
"""Outline and utilization"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from checks_common import BUILD, DESIGN, ROOT, core_box, kit_masters, latest_def, read_def, say, verdict

NAME = "outline"
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
START_UTILIZATION_PCT = 63.0
START_TOLERANCE_PCT = 1.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def cell_area(design, masters, scan_size):
    """Sum the area of cells and macros, fill and taps left out.

    At the floorplan the flops are still plain, and each is counted at the size of the scan flop that will
    replace it, as the outline was sized.
    """
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        if scan_size:
            master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = masters[master]["size"]
        total += width * height
    return total


def expand(name, variables):
    """Put the configuration's [vars] into an included file's name, as the sign-off command does."""
    for key, value in variables.items():
        name = name.replace(f"${key}", str(value))
    return name


def die_area_goal(config):
    """Return the die_area_um2 goal of a sign-off configuration and the files it includes, or None."""
    files = [config]
    variables = {}
    goal = None
    while files:
        path = files.pop()
        data = tomllib.loads(path.read_text())
        variables.update(data.get("vars", {}))
        included = data.get("include", [])
        files += [ROOT / expand(name, variables) for name in ([included] if isinstance(included, str) else included)]
        for entry in data.get("goal", []):
            if entry.get("figure") == "die_area_um2" and "max" in entry:
                goal = float(entry["max"])
    return goal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="final layout, by default the latest stage")
    parser.add_argument("--floorplan", type=Path, default=BUILD / "floorplan" / f"{DESIGN}.def")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the area goal")
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None or not args.floorplan.exists():
        return verdict(NAME, ["the floorplan or the final layout is missing"], "")
    masters = kit_masters()
    faults = []

    # Measure the die
    say(NAME, f"reading {layout}")
    design = read_def(layout)
    x0, y0, x1, y1 = (value / design["dbu"] for value in design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    die_area = (x1 - x0) * (y1 - y0)
    say(NAME, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1, {die_area:.0f} um2")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {aspect:.3f}:1 against {ASPECT:g}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    goal = die_area_goal(args.config)
    if goal is None:
        say(NAME, f"die area not judged: {args.config} and its limits set no die_area_um2 goal")
    elif die_area > goal:
        faults.append(f"die area {die_area:.0f} um2 over the goal of {goal:.0f} um2")
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    final = cell_area(design, masters, scan_size=False)
    say(NAME, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, final utilization "
        f"{100 * final / core_area:.1f}% of cells and macros")

    # Measure the starting utilization
    say(NAME, f"reading {args.floorplan}")
    start = read_def(args.floorplan)
    start_core = core_box(start, masters)
    start_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
    utilization = 100 * cell_area(start, masters, scan_size=True) / start_area
    say(NAME, f"starting utilization {utilization:.1f}%")
    if abs(utilization - START_UTILIZATION_PCT) > START_TOLERANCE_PCT:
        faults.append(f"starting utilization {utilization:.1f}% against {START_UTILIZATION_PCT:.0f}%")
    if abs(start_area - core_area) > 1.0:
        faults.append(f"the core changed from {start_area:.0f} um2 at the floorplan to {core_area:.0f} um2")
    return verdict(NAME, faults, f"{aspect:.3f}:1 die of {die_area:.0f} um2, {utilization:.1f}% at the start")


if __name__ == "__main__":
    sys.exit(main())
