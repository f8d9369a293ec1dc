#!/usr/bin/env python3
"""Clock slew at every pin of the tree

The wires are extracted with the kit's via resistance, as the sign-off extracts them. With every via taken
as a short, clock pins read up to 13% under the sign-off's figures."""

import argparse
import sys
from pathlib import Path

from checks_common import CORNERS, MODES, latest_def, say, verdict
from timing_runs import read_table, sessions

NAME = "clock_slew"
LIMIT_PS = 45.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to time, by default the latest stage")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    say(NAME, f"slew at every clock tree pin of {layout}, limit {LIMIT_PS:.0f} ps, wires with via resistance")
    runs = [(corner, mode) for corner in CORNERS for mode in MODES]
    results = sessions(NAME, layout, runs, args.jobs)

    faults = []
    pins = 0
    for (corner, mode), folder in results.items():
        if folder is None:
            faults.append(f"the timing run of {mode} at {corner} failed")
            continue
        rows = read_table(folder / "clock_pins.tsv")
        over = sorted((row for row in rows if float(row["slew_ps"]) > LIMIT_PS),
                      key=lambda row: -float(row["slew_ps"]))
        worst = max(rows, key=lambda row: float(row["slew_ps"]))
        say(NAME, f"{mode} at {corner}: {len(rows)} pins, worst {float(worst['slew_ps']):.6f} ps at {worst['pin']}, "
            f"{len(over)} over")
        for row in over[:5]:
            say(NAME, f"  {float(row['slew_ps']):11.6f} ps  {row['pin']} ({row['cell']})")
        if over:
            faults.append(f"{len(over)} clock pins over {LIMIT_PS:.0f} ps in {mode} at {corner}, worst "
                          f"{float(worst['slew_ps']):.6f} ps")
        pins += len(rows)
    return verdict(NAME, faults, f"{pins} pin slews in {len(runs)} corners and modes within {LIMIT_PS:.0f} ps")


if __name__ == "__main__":
    sys.exit(main())
