#!/usr/bin/env python3
"""List the spare cells of a final layout for a metal change"""

import argparse
import csv
import re
import sys
from pathlib import Path

PREFIX = "spare_"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CLUSTER = re.compile(r"^(spare_[a-z]+_\d\d)_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path, help="final DEF")
    parser.add_argument("--out", type=Path, required=True, help="CSV to write")
    args = parser.parse_args()

    # Read the placed spares
    text = args.def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"spare_list: cannot read the units and components of {args.def_path}")
    dbu = int(units.group(1))
    rows = []
    for line in text[start:end].splitlines():
        match = COMPONENT.match(line)
        if not match or not match.group(1).startswith(PREFIX):
            continue
        name, cell, x, y, orient = match.groups()
        cluster = CLUSTER.match(name)
        if not cluster:
            sys.exit(f"spare_list: {name} does not name its cluster")
        rows.append([name, cell, cluster.group(1), cluster.group(2), f"{int(x) / dbu:.3f}", f"{int(y) / dbu:.3f}",
                     orient])
    if not rows:
        sys.exit(f"spare_list: no spare cell in {args.def_path}")

    # Write them by cluster
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "cluster", "kind", "x_um", "y_um", "orient"])
        writer.writerows(sorted(rows, key=lambda row: (row[2], row[0])))
    print(f"spare_list: {len(rows)} spares in {len({row[2] for row in rows})} clusters written to {args.out}")


if __name__ == "__main__":
    main()
