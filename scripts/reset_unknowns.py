#!/usr/bin/env python3
"""Control outputs through reset, in four states"""

import argparse
import json
import re
import shlex
import sys

from checks_common import ROOT, WORK, run, say, verdict

NAME = "reset_unknowns"
TOP = "reset_unknowns_tb"
BENCH = ROOT / "scripts" / "reset_unknowns_tb.sv"


def plant_fault(folder, sources):
    """Copy the register block with bvalid no longer held low by the ctrl domain's reset."""
    source = next(path for path in sources if path.name == "axil_regs.sv")
    text, count = re.subn(r"(assign\s+s_axil_bvalid\s*=\s*bvalid_q)\s*&\s*ctrl_port_en", r"\1",
                          source.read_text())
    if count != 1:
        sys.exit(f"{NAME}: cannot find the bvalid gate in {source}")
    copy = folder / "axil_regs.sv"
    copy.write_text(text)
    say(NAME, f"selftest: s_axil_bvalid in {copy.relative_to(ROOT)} no longer depends on the ctrl reset")
    return {source: copy}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} for a file list and {top} for the top")
    parser.add_argument("--selftest", action="store_true", help="run on a copy of the RTL with a handshake ungated")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    args = parser.parse_args()

    folder = WORK / "reset"
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    # Take the models beside the design's bench, so that a patched copy brings its own
    models = (ROOT / design["bench"]["files"][0]).parent / "models"
    if not models.is_dir():
        models = ROOT / "tb" / "models"
    sources += sorted(models.glob("*.sv")) + [BENCH]
    if args.selftest:
        swaps = plant_fault(folder, sources)
        sources = [swaps.get(path, path) for path in sources]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    say(NAME, f"{len(sources)} files in {file_list.relative_to(ROOT)}")

    # Simulate from power-up
    command = shlex.split(args.simulator.format(files=file_list, top=TOP))
    log = folder / "simulation.log"
    code = run(NAME, command, log)
    text = log.read_text()
    faults = []
    for line in text.splitlines():
        if "reset:" in line:
            print("  " + line.strip(), flush=True)
    unknown = [line.strip() for line in text.splitlines() if "reset: unknown" in line]
    if unknown:
        faults.append(f"{len(unknown)} reports of unknown control outputs, the first: {unknown[0]}")
    if "reset: PASS" not in text and not faults:
        faults.append(f"the simulation gave no verdict (exit {code}), see {log}")
    if code != 0 and not faults:
        faults.append(f"the simulator exited {code}, see {log}")
    return verdict(NAME, faults, "no control output unknown after reset")


if __name__ == "__main__":
    sys.exit(main())
