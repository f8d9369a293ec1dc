#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import gzip
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

from checks_common import BUILD, DESIGN, ROOT, SCRIPTS, WORK, content_key, kit_dir, latest_def, openroad, run, \
    say, verdict

NAME = "scan_shift"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_CELLS = ROOT / "tb" / "models" / "kit_cells.sv"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))


def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.strip():
            index, flop = line.split(maxsplit=1)
            chains[int(index)].append(flop.replace("\\", ""))
    return dict(chains)


def cell_models(folder):
    """Write Verilog models of the kit's cells from their Liberty functions.

    Liberty gives no function for the clock gate, so its model and the other cells that the RTL instantiates
    come from the bench's own kit models, and those names are left out here.
    """
    models = folder / "cells.v"
    kit = kit_dir() / "lib" / "NLDM"
    views = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            views.append(found[0])
    plain = []
    for view in views:
        target = folder / "liberty" / view.name.removesuffix(".gz")
        if not target.exists():
            target.parent.mkdir(parents=True, exist_ok=True)
            if view.suffix == ".gz":
                target.write_bytes(gzip.decompress(view.read_bytes()))
            else:
                shutil.copy(view, target)
        plain.append(str(target))
    script = "".join(f"read_liberty -ignore_miss_func {view}; " for view in plain)
    script += f"write_verilog -noattr {models}"
    if run(NAME, ["yosys", "-q", "-p", script], folder / "cells.log", env={"TMPDIR": "/tmp"}) != 0:
        return None
    own_text = CLOCK_CELLS.read_text()
    own = set(re.findall(r"^module\s+(\w+)", own_text, re.M))
    kept = []
    for block in re.split(r"(?m)^(?=module\s)", models.read_text()):
        name = re.match(r"module\s+(\w+)", block)
        if name is None or name.group(1) not in own:
            kept.append(block)

    # Model the other sizes of the clock gate on the bench's own gate, whose function they share
    gate = re.search(r"(?ms)^module ICGx1_ASAP7_75t_L\b.*?^endmodule\n", own_text)
    sizes = set()
    for view in plain:
        sizes.update(re.findall(r"^\s*cell\s*\(\s*(ICG\w+_ASAP7_75t_\w+)\s*\)", Path(view).read_text(), re.M))
    for size in sorted(sizes - own):
        kept.append(gate.group(0).replace("ICGx1_ASAP7_75t_L", size, 1))
    models.write_text("".join(kept))
    say(NAME, f"{len(kept) - 1} cell models from Liberty, and {len(own)} from {CLOCK_CELLS.relative_to(ROOT)}")
    return models


def break_chain(netlist, chains, copy):
    """Copy the netlist with one flop of chain 0 cut out of the shift path."""
    members = chains[0]
    middle = len(members) // 2
    skipped, follower = members[middle - 1], members[middle]
    text = netlist.read_text()

    def instance(name):
        match = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"{NAME}: cannot find {name} in {netlist}")
        return match

    skipped_si = re.search(r"\.SI\(([^)]*)\)", instance(skipped).group(1)).group(1)
    target = instance(follower)
    body = re.sub(r"\.SI\([^)]*\)", f".SI({skipped_si})", target.group(1))
    copy.write_text(text[:target.start(1)] + body + text[target.end(1):])
    say(NAME, f"selftest: {follower} now shifts from the input of {skipped}, so chain 0 loses a stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to take the netlist from")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate, in place of one written from the layout")
    parser.add_argument("--chains", type=Path, default=BUILD / "scan" / "chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--selftest", action="store_true", help="cut one flop out of chain 0 first")
    args = parser.parse_args()

    folder = WORK / "scan"
    folder.mkdir(parents=True, exist_ok=True)
    if not args.chains.exists():
        say(NAME, f"no chain list at {args.chains}")
        return verdict(NAME, ["the chain order is missing"], "")
    chains = read_chains(args.chains)
    lengths = [len(chains.get(index, [])) for index in range(16)]
    say(NAME, f"{sum(lengths)} flops on {sum(1 for length in lengths if length)} chains in {args.chains}")

    # Write the netlist from the layout
    netlist = args.netlist
    if netlist is None:
        layout = args.layout or latest_def()
        if layout is None:
            return verdict(NAME, ["no layout found under " + str(BUILD)], "")
        say(NAME, f"writing the netlist of {layout}")
        netlist = folder / f"{DESIGN}.v"
        code = openroad(NAME, SCRIPTS / "write_netlist.tcl", folder / "netlist.log",
                        {"CHECK_DEF": str(layout), "CHECK_NETLIST": str(netlist)})
        if code != 0 or not netlist.exists():
            return verdict(NAME, ["the netlist could not be written from the layout"], "")
    if args.selftest:
        broken = folder / f"{DESIGN}_broken.v"
        break_chain(netlist, chains, broken)
        netlist = broken

    # Model the cells
    say(NAME, "writing cell models from Liberty")
    models = cell_models(folder)
    if models is None:
        return verdict(NAME, ["the cell models could not be written"], "")

    # Build the bench
    key = content_key(netlist, models, BENCH, extra=str(args.selftest))
    objects = folder / f"obj_{key}"
    binary = objects / "scan_shift"
    if not binary.exists():
        say(NAME, f"building the bench on {netlist.name} with {args.jobs} jobs")
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift",
                   str(BENCH), str(netlist), str(models), str(CLOCK_CELLS)] + [str(path) for path in MACRO_MODELS]
        if run(NAME, command, folder / "build.log") != 0:
            return verdict(NAME, ["the bench did not build"], "")
        for old in folder.glob("obj_*"):
            if old != objects:
                shutil.rmtree(old, ignore_errors=True)

    # Shift
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log = folder / "shift.log"
    say(NAME, "shifting")
    code = run(NAME, [str(binary)] + plusargs, log)
    faults = []
    for line in log.read_text().splitlines():
        if line.startswith("scan:"):
            print("  " + line, flush=True)
            if "mismatches" in line and not line.endswith(" 0 mismatches"):
                faults.append(line.removeprefix("scan: "))
    if code != 0 and not faults:
        faults.append(f"the bench exited {code}, see {log}")
    if "scan: PASS" not in log.read_text() and not faults:
        faults.append("the bench gave no verdict")
    return verdict(NAME, faults, f"{sum(lengths)} flops shifted through 16 chains")


if __name__ == "__main__":
    sys.exit(main())
