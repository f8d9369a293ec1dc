#!/usr/bin/env python3
"""Activity of the workload run on a layout's netlist, for a drop estimate before routing"""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

from checks_common import ROOT, SCRIPTS, openroad, run, say
from scan_shift import CLOCK_CELLS, cell_models

NAME = "workload_activity"
SCOPE = "efi_slice_tb.dut"


def bench_files(design):
    description = json.loads(design.read_text())
    bench = description["bench"]
    lines = [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", [])]
    models = sorted((ROOT / Path(bench["files"][0]).parent / "models").glob("fakeram*.sv"))
    return lines + [str(path) for path in models] + [str(ROOT / path) for path in bench["files"]]


def simulate(simulator, files, log, extra):
    command = shlex.split(simulator.replace("{files}", str(files)).replace("{top}", "efi_slice_tb"))
    return run(NAME, command + ["+test=workload", "+period_ns=0.714"] + extra, log)


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\S+)", log.read_text(), re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True, help="design description with the RTL and bench")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options that write {saif} for {scope} from {from_ps} on")
    parser.add_argument("--folder", type=Path, required=True)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    # Find the workload's window on the RTL
    description = json.loads(args.design.read_text())
    rtl = args.folder / "rtl.f"
    rtl.write_text("\n".join([str(ROOT / path) for path in description["files"]] + [str(CLOCK_CELLS)]
                             + bench_files(args.design)) + "\n")
    say(NAME, "finding the workload's window on the RTL")
    log = args.folder / "rtl.log"
    if simulate(args.simulator, rtl, log, []) != 0:
        say(NAME, f"FAIL (the RTL run failed, see {log})")
        return 1
    start, end = figure(log, "workload_start_ns"), figure(log, "workload_end_ns")
    if start is None or end is None:
        say(NAME, f"FAIL (the RTL run gave no workload window, see {log})")
        return 1
    say(NAME, f"workload from {start:.0f} to {end:.0f} ns")

    # Write the netlist and the cell models
    netlist = args.folder / "efi_slice.v"
    code = openroad(NAME, SCRIPTS / "write_netlist.tcl", args.folder / "netlist.log",
                    {"CHECK_DEF": str(args.layout), "CHECK_NETLIST": str(netlist)})
    if code != 0 or not netlist.exists():
        say(NAME, "FAIL (the netlist could not be written)")
        return 1
    models = cell_models(args.folder)
    if models is None:
        say(NAME, "FAIL (the cell models could not be written)")
        return 1

    # Run the workload on the netlist
    gates = args.folder / "gates.f"
    gates.write_text("\n".join([str(netlist), str(models), str(CLOCK_CELLS)] + bench_files(args.design)) + "\n")
    saif = args.folder / "workload.saif"
    options = args.activity_options.format(saif=saif, scope=SCOPE, from_ps=f"{1000 * start:.0f}")
    say(NAME, f"running the workload on {netlist.name}")
    log = args.folder / "gates.log"
    if simulate(args.simulator, gates, log, shlex.split(options)) != 0 or not saif.exists():
        say(NAME, f"FAIL (the netlist run failed, see {log})")
        return 1
    if "BENCH PASS" not in log.read_text():
        say(NAME, f"FAIL (the netlist run did not pass its bench, see {log})")
        return 1
    (args.folder / "window.txt").write_text(f"start_ns {start:.0f}\nend_ns {end:.0f}\n")
    say(NAME, f"activity written to {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
