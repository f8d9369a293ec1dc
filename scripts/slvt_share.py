#!/usr/bin/env python3
"""SLVT share of the cells"""

import argparse
import sys
from pathlib import Path

from checks_common import kit_masters, latest_def, read_def, say, verdict

NAME = "slvt_share"
LIMIT_PCT = 25.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to count, by default the latest stage")
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    say(NAME, f"counting the cells of {layout}")
    masters = kit_masters()
    design = read_def(layout)

    # Count logic cells by threshold flavour
    # Taps, fill and decap carry no logic and are left out, as are the macros.
    flavours = {}
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        flavour = master.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    for flavour, count in sorted(flavours.items()):
        say(NAME, f"{flavour:4} {count:7d} cells, {100 * count / total:5.1f}%")
    faults = [f"{master} is not a kit cell" for master in sorted(unknown)]
    share = 100 * flavours.get("SL", 0) / total if total else 0.0
    if not total:
        faults.append("the layout holds no cells")
    elif share > LIMIT_PCT:
        faults.append(f"SLVT is {share:.1f}% of {total} cells, over {LIMIT_PCT:.0f}%")
    return verdict(NAME, faults, f"SLVT {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
