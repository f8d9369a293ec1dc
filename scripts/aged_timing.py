#!/usr/bin/env python3
"""Aged setup and hold at the slow and fast corners"""

import argparse
import math
import sys
from pathlib import Path

from checks_common import MODES, latest_def, provenance, say, verdict
from timing_runs import read_values, sessions

NAME = "aged_timing"
AGED_CORNERS = ("SS", "FF")
COLUMNS = (("corner", 6), ("mode", 8), ("setup_wns", 10), ("setup_tns", 10), ("setup_fail", 10),
           ("hold_wns", 10), ("hold_tns", 10), ("hold_fail", 10), ("unaged_hold_wns", 16),
           ("unaged_hold_fail", 16), ("verdict", 8))
AGED_FIGURES = ("end_of_life", "setup_worst_ps", "setup_tns_ps", "setup_misses", "hold_worst_ps", "hold_tns_ps",
                "hold_misses")


def format_row(row):
    cells = [f"{row.get(name, 'n/a'):{'<' if name in ('corner', 'mode') else '>'}{width}}" for name, width in COLUMNS]
    return "  ".join(cells).rstrip()


def worst_endpoint(path):
    """Return the endpoint of the path with the least slack in a path report."""
    endpoint = None
    worst = (math.inf, "no path listed")
    for line in path.read_text().splitlines():
        if line.startswith("Endpoint:"):
            endpoint = line.split(None, 1)[1].strip()
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")) and endpoint:
            worst = min(worst, (float(line.split()[0]), endpoint))
    return worst[1]


def read_figures(path, keys):
    """Return the named figures of a finished session, or None when any is missing or not a finite number."""
    try:
        values = read_values(path)
        figures = {key: values[key] for key in keys}
    except (OSError, KeyError, ValueError):
        return None
    if any(not math.isfinite(value) or abs(value) > 1e20 for value in figures.values()):
        return None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to time, by default the latest stage")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", type=Path, help="write the table to this file")
    parser.add_argument("--setup-margin-ps", type=float, default=0.0,
                        help="setup slack that the slow corner must keep, such as 5 for a metal change")
    args = parser.parse_args()

    # Drop an old report so that a failed run leaves none behind
    if args.report and args.report.exists():
        args.report.unlink()

    layout = args.layout or latest_def()
    if layout is None or not layout.exists():
        return verdict(NAME, [f"no layout found at {layout or 'any stage'}"], "")
    runs = [(corner, mode) for corner in AGED_CORNERS for mode in MODES]
    say(NAME, f"aged setup and hold of {layout} under the grade's derates with the end-of-life share")
    aged = sessions(NAME, layout, runs, args.jobs, kind="aged")
    say(NAME, "unaged hold of the same layout, without the end-of-life share")
    unaged = sessions(NAME, layout, runs, args.jobs)

    # Judge each corner and mode
    faults = []
    rows = []
    for corner, mode in runs:
        label = f"{mode} at {corner}"
        row = {"corner": corner, "mode": mode}
        row_faults = []
        figures = None
        if aged[corner, mode] is None:
            row_faults.append(f"the aged timing run of {label} failed")
        else:
            figures = read_figures(aged[corner, mode] / "slack.txt", AGED_FIGURES)
            if figures is None:
                row_faults.append(f"the aged timing run of {label} left no finite slack in "
                                  f"{aged[corner, mode] / 'slack.txt'}")
            elif figures["end_of_life"] <= 1.0:
                row_faults.append(f"the aged timing run of {label} was not aged (end-of-life factor "
                                  f"{figures['end_of_life']:g})")
                figures = None
        if figures:
            for check in ("setup", "hold"):
                slack, tns = figures[f"{check}_worst_ps"], figures[f"{check}_tns_ps"]
                misses = int(figures[f"{check}_misses"])
                row.update({f"{check}_wns": f"{slack:.1f}", f"{check}_tns": f"{tns:.1f}",
                            f"{check}_fail": str(misses)})
                margin = args.setup_margin_ps if check == "setup" and corner == "SS" else 0.0
                if misses == 0 and 0 <= slack < margin:
                    row_faults.append(f"aged setup keeps {slack:.1f} ps in {label}, under the {margin:g} ps margin, "
                                      f"at {worst_endpoint(aged[corner, mode] / 'setup_paths.txt')}")
                if slack < 0 or misses > 0:
                    paths = aged[corner, mode] / f"{check}_paths.txt"
                    row_faults.append(f"aged {check} misses by {-slack:.1f} ps in {label}, TNS {tns:.1f} ps over "
                                      f"{misses} endpoints, worst at {worst_endpoint(paths)} (paths in {paths})")

        if unaged[corner, mode] is None:
            row_faults.append(f"the unaged hold run of {label} failed")
        else:
            hold = read_figures(unaged[corner, mode] / "hold.txt", ("worst_hold_ps", "hold_misses"))
            if hold is None:
                row_faults.append(f"the unaged hold run of {label} left no finite slack")
            else:
                slack, misses = hold["worst_hold_ps"], int(hold["hold_misses"])
                row.update({"unaged_hold_wns": f"{slack:.1f}", "unaged_hold_fail": str(misses)})
                if slack < 0 or misses > 0:
                    row_faults.append(f"unaged hold misses by {-slack:.1f} ps in {label} ({misses} endpoints)")

        row["verdict"] = "FAIL" if row_faults else "pass"
        rows.append(row)
        faults += row_faults

    # Print and write the table
    lines = [format_row({name: name for name, _ in COLUMNS})] + [format_row(row) for row in rows]
    for line in lines:
        say(NAME, line)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        header = ["# Aged timing under the long-life grade, slack and TNS in ps",
                  "# setup and hold with constraints/grade.tcl at GRADE_AGED=1, unaged hold at GRADE_AGED=0",
                  *provenance(layout)]
        footer = f"# result {'FAIL' if faults else 'PASS'}"
        args.report.write_text("\n".join(header + lines + [footer]) + "\n")
        say(NAME, f"wrote {args.report}")
    return verdict(NAME, faults, "aged setup and hold and unaged hold met in every mode at "
                   + " and ".join(AGED_CORNERS))


if __name__ == "__main__":
    sys.exit(main())
