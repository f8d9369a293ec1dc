#!/usr/bin/env python3
"""Figures of a poppy run with SDF: annotation counts and timing-check violations"""

import re
import sys
from pathlib import Path

# poppy's annotation line, one for each -sdf file
ANNOTATION = re.compile(
    r"^\[sdf\] .*?: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.*?negative delays clamped (\d+); skipped constructs (\d+); "
    r"parse errors (\d+)", re.M)
CHECKS = re.compile(r"^\[tchk\] timing checks .*?: (\d+) violation\(s\) on (\d+) instance\(s\)", re.M)
ROW_LIMIT = 10000
NAMES = ("cells_matched", "cells", "cells_not_found", "celltype_mismatches", "iopaths", "iopaths_applied",
         "interconnects", "interconnects_applied", "interconnects_unresolved", "checks", "checks_applied",
         "negative_delays_clamped", "skipped_constructs", "parse_errors")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timed_bench_summary.py LOG VIOLATION_REPORT")
    log, report = Path(sys.argv[1]), Path(sys.argv[2])
    text = log.read_text(errors="replace")

    # Annotation
    found = ANNOTATION.findall(text)
    if len(found) != 1:
        print(f"note {len(found)} annotation lines in {log}, expected one")
        return 1
    figures = dict(zip(NAMES, (int(value) for value in found[0])))
    for name, value in figures.items():
        print(f"{name} {value}")
    print(f"note annotated {figures['cells_matched']} of {figures['cells']} cells, "
          f"{figures['iopaths_applied']} of {figures['iopaths']} cell delays, "
          f"{figures['interconnects_applied']} of {figures['interconnects']} wire delays, "
          f"{figures['checks_applied']} of {figures['checks']} timing checks")

    # Timing-check violations
    # A run that stopped before the end writes no summary line, and counts as unknown.
    checks = CHECKS.search(text)
    if checks is None:
        print("note no timing-check summary in the log")
        return 1
    print(f"violations {checks.group(1)}")
    print(f"violating_instances {checks.group(2)}")

    # One line a violation: time in ps, check, instance, cell and the ps it was short by
    if report.exists():
        rows = report.read_text().splitlines()[1:]
        for row in rows[:ROW_LIMIT]:
            fields = row.split("\t")
            if len(fields) >= 8:
                print(f"violation {fields[0]} {fields[3].lstrip('$')} {fields[1]} {fields[2]} {fields[7]}")
        if len(rows) > ROW_LIMIT:
            print(f"note {len(rows) - ROW_LIMIT} more violations in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
