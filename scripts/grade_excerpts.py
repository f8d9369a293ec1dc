#!/usr/bin/env python3
"""Excerpts of the grade reports for the run records"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from checks_common import ROOT, content_key, latest_def, say, verdict

NAME = "grade_excerpts"
REPORTS = ("aged_timing.txt", "clock_trunk.txt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout that the reports must be of")
    parser.add_argument("--reports", type=Path, required=True, help="folder of the aged timing and trunk reports")
    parser.add_argument("--out", type=Path, default=ROOT / "runs")
    parser.add_argument("--prefix", default="grade_",
                        help="start of the excerpt names, so that grade_l2_ gives grade_l2_aged_timing.txt")
    args = parser.parse_args()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    if not re.fullmatch(r"[\w.-]+", args.prefix):
        return verdict(NAME, [f"the prefix {args.prefix!r} is not a plain file name start"], "")
    key = content_key(layout)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    command = " ".join(["python3", "scripts/grade_excerpts.py"] + sys.argv[1:])

    # Copy each report that is of this layout
    faults = []
    for report_name in REPORTS:
        report = args.reports / report_name
        if not report.exists():
            faults.append(f"{report} is missing, so its check has not run to the end on this layout")
            continue
        text = report.read_text()
        made_of = re.search(r"content key (\w+)", text)
        if not made_of or made_of.group(1) != key:
            faults.append(f"{report} is of another layout (key {made_of.group(1) if made_of else 'none'}, "
                          f"{layout} has {key})")
            continue
        results = re.findall(r"^# ((?:result|trunk|insertion and skew|clock pin slew) (?:PASS|FAIL))", text, re.M)
        excerpt = args.out / f"{args.prefix}{report_name}"
        excerpt.parent.mkdir(parents=True, exist_ok=True)
        excerpt.write_text(f"# Copied from {report} at commit {commit} by {command}\n" + text)
        say(NAME, f"wrote {excerpt} ({', '.join(results) or 'no result line'})")
    return verdict(NAME, faults, "both grade reports copied")


if __name__ == "__main__":
    sys.exit(main())
