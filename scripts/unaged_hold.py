#!/usr/bin/env python3
"""Unaged hold at the slow and fast corners"""

import argparse
import sys
from pathlib import Path

from checks_common import MODES, latest_def, say, verdict
from timing_runs import read_values, sessions

NAME = "unaged_hold"
HOLD_CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to time, by default the latest stage")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    say(NAME, f"hold of {layout} with the grade's derates but no end-of-life share")
    runs = [(corner, mode) for corner in HOLD_CORNERS for mode in MODES]
    results = sessions(NAME, layout, runs, args.jobs)

    faults = []
    for (corner, mode), folder in results.items():
        if folder is None:
            faults.append(f"the timing run of {mode} at {corner} failed")
            continue
        values = read_values(folder / "hold.txt")
        slack, misses = values["worst_hold_ps"], int(values["hold_misses"])
        say(NAME, f"{mode} at {corner}: worst hold slack {slack:.1f} ps, {misses} endpoints missed")
        if slack < 0:
            for line in (folder / "hold_paths.txt").read_text().splitlines():
                if line.startswith("Endpoint:"):
                    say(NAME, "  " + line.strip())
                    break
            faults.append(f"hold misses by {-slack:.1f} ps in {mode} at {corner} ({misses} endpoints), paths in "
                          f"{folder / 'hold_paths.txt'}")
    return verdict(NAME, faults, "unaged hold met in every mode at " + " and ".join(HOLD_CORNERS))


if __name__ == "__main__":
    sys.exit(main())
