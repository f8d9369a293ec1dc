#!/usr/bin/env python3
"""Stage delays of the clock path to the latest core_clk sink, for the clock budget"""

import argparse
import os
import sys
from pathlib import Path

from checks_common import provenance, say
from timing_runs import KINDS, is_routed, read_table, sessions

NAME = "clock_stages"
KINDS["stages"] = ("clock_stages.tcl", "0", "stages.tsv")


def classify(rows):
    """Name each stage: the pin buffer, pin driver and root, then trunk repeaters, branches and the leaf."""
    names = []
    for index, row in enumerate(rows):
        sinks, buffers = int(row["sinks"]), int(row["buffers"])
        if row["cell"] == "port":
            names.append("port wire")
        elif index == 1:
            names.append("pin buffer")
        elif index == 2:
            names.append("pin driver")
        elif index == 3:
            names.append("root")
        elif row["cell"].startswith("ICG"):
            names.append("clock gate")
        elif sinks:
            names.append("leaf")
        elif buffers == 1:
            names.append("trunk repeater")
        else:
            names.append("branch")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--report", type=Path, help="also write the table to this file")
    args = parser.parse_args()

    if not is_routed(args.layout):
        # Unrouted clock wires are estimated on M5, as the clock tree stage does
        os.environ["CHECK_CLOCK_LAYER"] = "M5"
    os.environ["CHECK_CLOCK"] = "core_clk"
    folder = sessions(NAME, args.layout, [(args.corner, "func")], jobs=1, kind="stages")[(args.corner, "func")]
    if folder is None:
        say(NAME, "FAIL (the timing run failed)")
        return 1
    lines = (folder / "stages.tsv").read_text().splitlines()
    sink = lines[-1].split("\t")
    rows = read_table(folder / "stages.tsv")[:-1]
    names = classify(rows)

    # Sum each kind of stage
    # A stage's cell delay runs from its input to its output, and its wire delay from its output to the next
    # stage's input, so the two together add up to the sink's arrival.
    table = [f"{'stage':16} {'cell':22} {'cell_ps':>8} {'wire_ps':>8} {'um':>7} {'sinks':>6} {'buffers':>7}"]
    totals = {}
    for name, row in zip(names, rows):
        cell_ps = float(row["output_ps"]) - float(row["input_ps"])
        wire_ps = float(row["load_ps"]) - float(row["output_ps"])
        table.append(f"{name:16} {row['cell']:22} {cell_ps:8.1f} {wire_ps:8.1f} {float(row['distance_um']):7.1f} "
                     f"{row['sinks']:>6} {row['buffers']:>7}")
        cell_total, wire_total, count, distance = totals.get(name, (0.0, 0.0, 0, 0.0))
        totals[name] = (cell_total + cell_ps, wire_total + wire_ps, count + 1,
                        distance + float(row["distance_um"]))
    table.append("")
    table.append(f"{'kind':16} {'stages':>6} {'cell_ps':>8} {'wire_ps':>8} {'total_ps':>8} {'um':>7}")
    for name in ("port wire", "pin buffer", "pin driver", "root", "trunk repeater", "branch", "clock gate", "leaf"):
        if name in totals:
            cell_total, wire_total, count, distance = totals[name]
            table.append(f"{name:16} {count:6} {cell_total:8.1f} {wire_total:8.1f} {cell_total + wire_total:8.1f} "
                         f"{distance:7.1f}")
    table.append(f"sink {sink[1]} at {float(sink[2]):.1f} ps, {args.corner}, no derates")
    for line in table:
        say(NAME, line)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(provenance(args.layout) + table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
