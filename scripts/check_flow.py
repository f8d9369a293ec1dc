#!/usr/bin/env python3
"""Flow results against the pending list"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

NAME = "check_flow"

# Scene corners by the names that sign-off gives them
CORNERS = {"slow": "SS", "fast": "FF"}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_pending(path, design):
    """Return the (key, reason) rows of the pending list that can name this design."""
    rows = []
    if not path.exists():
        say(f"{path} does not exist, so nothing is pending")
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        rows.append((parts, words[1].strip() if len(words) > 1 else ""))
    say(f"{len(rows)} pending rows for {design} in {path}")
    return rows


def pending_reason(rows, check, item):
    for parts, reason in rows:
        if parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return reason or "no reason given"
    return None


def router_items(stage_dir):
    """Return {rules/TYPE/LAYER: count} from the router's marker report of a stage."""
    report = stage_dir / "drc.rpt"
    items = {}
    if not report.exists():
        return items
    kind = None
    for line in report.read_text().splitlines():
        match = re.match(r"\s*violation type:\s*(.+)", line)
        if match:
            kind = match.group(1).strip().replace(" ", "_")
            continue
        match = re.search(r"on Layer (\S+)", line)
        if match and kind:
            key = f"rules/{kind}/{match.group(1)}"
            items[key] = items.get(key, 0) + 1
            kind = None
    return items


def read_counts(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = int(words[1])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="the flow's build folder")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--design", default="efi_slice")
    parser.add_argument("--stage", default="eco", help="the last routed stage, whose reports are judged")
    args = parser.parse_args()

    pending = read_pending(args.pending, args.design)
    faults = []
    waived = []

    def judge(check, item, text, failed):
        if not failed:
            say(f"pass  {text}")
            return
        reason = pending_reason(pending, check, item)
        if reason:
            say(f"open  {text} (pending: {reason})")
            waived.append(item)
        else:
            say(f"FAIL  {text}")
            faults.append(f"{check}:{item}")

    # Routing of the last routed database
    # The routed repair writes its own count, or the routing stage's where it had nothing to repair.
    eco = args.build / args.stage
    report = eco / "report.txt"
    if not report.exists():
        say(f"FAIL  {report} is missing, so the router's result is unknown")
        faults.append("routing:report")
    else:
        counts = read_counts(report)
        total = counts.get("router_violations")
        if total is None:
            say(f"FAIL  {report} gives no router violation count")
            faults.append("routing:report")
        else:
            items = router_items(eco) or router_items(args.build / "route")
            say(f"router violations in {report}: {total}")
            listed = sum(items.values())
            if total and listed != total:
                judge("routing", "router_violations", f"{total} router violations, {listed} of them by rule", True)
            for item, count in sorted(items.items()):
                judge("routing", item, f"{count} router violations of {item}", True)
            if not total:
                judge("routing", "router_violations", "no router violation", False)

    # Final timing by mode and corner
    slacks = eco / "slacks.txt"
    scenes = {}
    if slacks.exists():
        for line in slacks.read_text().splitlines():
            words = line.split()
            if len(words) >= 9:
                scenes[words[0]] = dict(zip(words[1::2], (float(value) for value in words[2::2])))
    if not scenes:
        say(f"FAIL  {slacks} is missing or empty, so the final timing is unknown")
        faults.append("slack:report")
    modes = set()
    for scene, values in sorted(scenes.items()):
        corner, _, mode = scene.partition("_")
        mode = mode or "func"
        modes.add(mode)
        corner = CORNERS.get(corner, corner)
        for kind, key in (("setup", "wns_ps"), ("hold", "hold_ps")):
            slack = values[key]
            judge("slack", f"{kind}/{mode}/{corner}", f"{kind} in {mode} at {corner}: {slack:.1f} ps", slack < 0)
    for corner in CORNERS:
        if scenes and corner not in scenes:
            say(f"FAIL  func has no timing at {CORNERS[corner]}")
            faults.append(f"slack:func/{CORNERS[corner]}")

    # Unconstrained and unclocked endpoints in every mode
    for mode in sorted(modes):
        path = eco / f"check_setup_{mode}.txt"
        if not path.exists():
            say(f"FAIL  {path} is missing, so {mode} was not checked for unconstrained endpoints")
            faults.append(f"constrained:{mode}")
            continue
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        for problem in ("unconstrained", "unclocked"):
            found = [line for line in lines if problem in line.lower()]
            judge("constrained", f"{problem}/{mode}", f"{problem} endpoints in {mode}: {len(found)}", bool(found))
            for line in found[:3]:
                say(f"      {line.strip()}")
        others = [line for line in lines if "unconstrained" not in line.lower() and "unclocked" not in line.lower()]
        if others:
            say(f"note  {len(others)} other lines in {path}, such as: {others[0].strip()}")

    if faults:
        say(f"FAIL ({len(faults)} faults: {', '.join(faults[:6])})")
        return 1
    say(f"PASS ({len(waived)} items open on the pending list)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
