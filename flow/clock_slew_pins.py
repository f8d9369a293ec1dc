#!/usr/bin/env python3
"""Slew at every clock tree pin of a routed layout, as the sign-off's extraction and timer give it

The layout tool's own extraction reads some routed tree nets 10% under the sign-off's (40.9 against 45.8 ps on
one pin), so the clock slew stage measures between its rounds in the timing sessions of the own clock checks:
the wires extracted with the kit's via resistance, the slow corner in each mode. The table has each tree pin
once, with its worst slew over the modes, in ps, for the stage to read.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from timing_runs import read_table, sessions  # noqa: E402

NAME = "clock_slew_pins"
CORNER = "SS"
MODES = ("func", "shift", "capture")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed layout")
    parser.add_argument("--out", type=Path, required=True, help="table of pins and slews")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    results = sessions(NAME, args.layout, [(CORNER, mode) for mode in MODES], args.jobs)
    worst = {}
    for (corner, mode), folder in results.items():
        if folder is None:
            print(f"{NAME}: the timing run of {mode} at {corner} failed", file=sys.stderr)
            return 1
        rows = read_table(folder / "clock_pins.tsv")
        if not rows:
            print(f"{NAME}: {folder / 'clock_pins.tsv'} has no pins", file=sys.stderr)
            return 1
        for row in rows:
            slew = float(row["slew_ps"])
            pin = row["pin"]
            if pin not in worst or slew > worst[pin][0]:
                worst[pin] = (slew, row["cell"], mode)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"# worst slew of each clock tree pin at {CORNER} over {', '.join(MODES)}, in ps, "
                     f"of {args.layout}\n")
        for pin, (slew, cell, mode) in sorted(worst.items(), key=lambda item: -item[1][0]):
            stream.write(f"{pin}\t{slew:.6f}\t{cell}\t{mode}\n")
    top = max(worst.items(), key=lambda item: item[1][0])
    print(f"{NAME}: {len(worst)} pins, worst {top[1][0]:.3f} ps at {top[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
