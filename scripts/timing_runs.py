"""Timing sessions shared by the clock and hold scripts"""

import csv
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checks_common import ROOT, SCRIPTS, WORK, content_key, openroad, say

# Stages before the clock tree, where clocks stay ideal and port budgets count from the clock port
UNTREED = ("floorplan", "power", "scan", "place")

# Session kinds: script, GRADE_AGED and the file that marks a finished run
KINDS = {
    "clock": ("clock_timing.tcl", "0", "clock_nets.tsv"),
    "aged": ("aged_timing.tcl", "1", "slack.txt"),
}


def is_routed(layout):
    with open(layout) as stream:
        in_nets = False
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and ("+ ROUTED" in line or line.lstrip().startswith("NEW ")):
                return True
            elif in_nets and line.startswith("END NETS"):
                return False
    return False


def parasitics(name, layout):
    """Extract the routed layout once, or return None for a placed one, whose wires are estimated.

    Each cut has the kit's via resistance, as in the sign-off's extraction, for every check that times the
    routed wires."""
    if not is_routed(layout):
        say(name, f"{layout.name} has no wires, so parasitics are estimated from placement")
        return None
    key = content_key(layout, SCRIPTS / "extract_parasitics.tcl", SCRIPTS / "via_resistance.tcl")
    spef = WORK / "timing" / f"{key}.spef"
    if not spef.exists():
        say(name, f"extracting parasitics of {layout} with the kit's via resistance")
        code = openroad(name, SCRIPTS / "extract_parasitics.tcl", spef.with_suffix(".log"),
                        {"CHECK_DEF": str(layout), "CHECK_SPEF": str(spef)})
        if code != 0 or not spef.exists():
            return False
    return spef


def session(name, layout, spef, corner, mode, kind="clock"):
    """Run one corner and mode unless the same inputs were run before, and return its folder or None."""
    script, aged, product = KINDS[kind]
    sdc = ROOT / "constraints" / f"{mode}.sdc"
    inputs = sorted((ROOT / "constraints").glob("*.sdc")) + [ROOT / "constraints" / "grade.tcl",
                                                            SCRIPTS / script, SCRIPTS / "read_layout.tcl"]
    key = content_key(layout, *inputs, SCRIPTS / "extract_parasitics.tcl", SCRIPTS / "via_resistance.tcl",
                      extra=f"{corner} {mode}")
    folder = WORK / "timing" / key
    done = folder / "done"
    label = f"{mode} at {corner}" if kind == "clock" else f"{kind} {mode} at {corner}"
    if done.exists():
        say(name, f"{label}: reusing {folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}")
        return folder
    folder.mkdir(parents=True, exist_ok=True)
    say(name, f"{label}: timing {layout.name}")
    env = {"CHECK_DEF": str(layout), "CHECK_CORNER": corner, "CHECK_SDC": str(sdc), "CHECK_OUT": str(folder),
           "CHECK_TREE": "0" if layout.parent.name in UNTREED else "1", "GRADE_AGED": aged}
    if spef:
        env["CHECK_SPEF"] = str(spef)
    code = openroad(name, SCRIPTS / script, folder / "session.log", env)
    if code != 0 or not (folder / product).exists():
        return None
    done.write_text(f"{layout}\n{corner} {mode}\n")
    return folder


def sessions(name, layout, runs, jobs=2, kind="clock"):
    """Run several corners and modes side by side and return {(corner, mode): folder or None}."""
    spef = parasitics(name, layout)
    if spef is False:
        return {run: None for run in runs}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {run: pool.submit(session, name, layout, spef, *run, kind) for run in runs}
    return {run: future.result() for run, future in futures.items()}


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
    return values
