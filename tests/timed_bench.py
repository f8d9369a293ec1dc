#!/usr/bin/env python3
"""Run the slice testbench on a routed netlist with the layout's delays."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHELL = ROOT / "tests" / "timed_bench_shell.sv"
SDF_SCRIPT = ROOT / "scripts" / "write_sdf.tcl"
SDF_INPUTS = ([SDF_SCRIPT, ROOT / "scripts" / "via_resistance.tcl", ROOT / "scripts" / "read_layout.tcl"]
              + sorted((ROOT / "constraints").glob("*")))
SCOPE = "efi_slice_tb.dut.u_layout"
SHELL_SCOPE = "efi_slice_tb.dut"
DESIGN = "efi_slice"
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")
KIT_MODELS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")

# Delay of the SDF triplets that each corner's run takes
CORNER_DELAYS = {"SS": "max", "TT": "max", "FF": "min"}


def say(text):
    print(f"timed_bench: {text}", flush=True)


def kit_dir():
    if "PLATFORM_DIR" in os.environ:
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def content_key(*paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()[:16]


def write_sdf(layout, corner, folder, threads):
    """Write the layout's SDF at one corner unless the same inputs were written before."""
    definition = layout / "final" / f"{DESIGN}.def"
    key = content_key(definition, *SDF_INPUTS, extra=corner)
    out = folder / "sdf" / key
    sdf = out / f"layout_{corner}.sdf"
    if (out / "done").exists():
        say(f"reusing the SDF in {out}")
        return sdf, out / f"clock_arrival_{corner}.txt"
    out.mkdir(parents=True, exist_ok=True)
    say(f"extracting {definition} and writing its SDF at {corner}")
    env = {**os.environ, "PLATFORM_DIR": str(kit_dir()), "CHECK_DEF": str(definition), "CHECK_CORNER": corner,
           "CHECK_SDC": str(ROOT / "constraints" / "func.sdc"), "SDF_OUT": str(out), "SDF_THREADS": str(threads)}
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-exit", str(SDF_SCRIPT)]
    started = time.time()
    with open(out / "write_sdf.log", "w") as log:
        code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not sdf.exists():
        sys.exit(f"timed_bench: FAIL (the SDF was not written, see {out / 'write_sdf.log'})")
    (out / f"layout_{corner}.spef").unlink(missing_ok=True)
    (out / "done").write_text(f"{definition}\n{corner}\n")
    say(f"SDF written in {time.time() - started:.0f} s")
    return sdf, out / f"clock_arrival_{corner}.txt"


def cell_models(netlist, folder):
    """Write the kit's timing models under the flavours that the netlist uses.

    The kit gives Verilog models with specify blocks for its RVT cells only. The other flavours have the same
    cells and pins, so their models are copies under the flavour's suffix, with the precision raised to 1 ps so
    that the annotated delays are not rounded to 10 ps.
    """
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters})
    source = kit_dir() / "verilog" / "stdcell"
    texts = []
    for group in KIT_MODELS:
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            sys.exit(f"timed_bench: FAIL (no {group} cell models in {source})")
        texts.append(found[0].read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    kit = "\n".join(texts)
    copies = [re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", kit) for flavour in flavours]
    models = folder / "cells.v"
    models.write_text("\n".join(copies))
    modelled = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    missing = sorted(masters - modelled)
    if missing:
        sys.exit(f"timed_bench: FAIL (no model for {', '.join(missing)})")
    say(f"{len(masters)} cell types of flavours {', '.join(flavours)} modelled from the kit's RVT models")
    return models


def netlist_copy(layout, folder):
    """Copy the routed netlist with its top renamed, for the shell that takes the slice's name."""
    text = (layout / "final" / f"{DESIGN}.v").read_text()
    text, count = re.subn(rf"^module {DESIGN} \(", f"module {DESIGN}_layout (", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"timed_bench: FAIL (no module {DESIGN} in the routed netlist)")
    copy = folder / f"{DESIGN}_layout.v"
    copy.write_text("`timescale 1ns/1ps\n" + text)
    return copy


def select_runs(design, tests):
    """Return the bench's plusargs sets that run a named test, in the order named, each once.

    A run may list several tests, as +test=core_reset,crossing does.
    """
    runs = design["bench"]["plusargs"]
    chosen = []
    for test in tests:
        found = [run for run in runs if re.search(rf"\+test=([^\s]*,)?{re.escape(test)}(,[^\s]*)?(\s|$)", run)]
        if not found:
            sys.exit(f"timed_bench: FAIL (the bench has no run of test {test}; its runs are {', '.join(runs)})")
        chosen += [run for run in found if run not in chosen]
    return chosen


def passed(text):
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS"


def summary(command, log, violations):
    """Read the annotation figures and violations of a run through the simulator's own summary hook."""
    words = shlex.split(command) + [str(log), str(violations)]
    result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True)
    figures = {}
    rows = []
    notes = []
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        if name == "violation":
            time_ps, check, instance, cell, short = value.split()
            rows.append((int(time_ps), check, instance, cell, short))
        elif name == "note":
            notes.append(value)
        elif value.strip().lstrip("-").isdigit():
            figures[name] = int(value)
    return result.returncode, figures, rows, notes


def port_wires(sdf):
    """Count the SDF's wires that end at an output port, and the longest of their delays in ps."""
    count = 0
    longest = 0.0
    with open(sdf) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 3 and words[0] == "(INTERCONNECT" and "/" not in words[2]:
                count += 1
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*", " ".join(words[3:]))]
                longest = max([longest] + values)
    return count, longest


def annotation_faults(figures, wires):
    """Judge the annotation: every SDF cell found and every cell delay and check applied.

    The simulator leaves a few wire delays into output ports unapplied, so as many wire delays as end at output
    ports may be missing, and no more.
    """
    faults = []
    needed = ("cells", "cells_matched", "iopaths", "iopaths_applied", "interconnects", "interconnects_applied",
              "interconnects_unresolved", "checks", "checks_applied", "parse_errors", "violations")
    for name in needed:
        if name not in figures:
            faults.append(f"the summary gave no {name}")
    if faults:
        return faults
    if figures["cells"] == 0 or figures["cells_matched"] != figures["cells"]:
        faults.append(f"{figures['cells_matched']} of {figures['cells']} SDF cells matched an instance")
    for kind in ("iopaths", "checks"):
        if figures[f"{kind}_applied"] != figures[kind]:
            faults.append(f"{figures[f'{kind}_applied']} of {figures[kind]} {kind} applied")
    missing = figures["interconnects"] - figures["interconnects_applied"]
    if figures["interconnects_unresolved"] or missing > wires:
        faults.append(f"{missing} of {figures['interconnects']} wire delays not applied, more than the {wires} "
                      f"that end at output ports")
    if figures["parse_errors"]:
        faults.append(f"{figures['parse_errors']} SDF parse errors")
    return faults


def reset_falls(text):
    return [float(value) for value in re.findall(r"^timed bench: rst_n fell at (\d+) ps", text, re.M)]


def run_one(index, count, run, command, folder, summary_command, wires, settle_ps):
    name = run.replace("+", "").replace(" ", ",")
    log = folder / f"{name}.log"
    violations = folder / f"{name}.violations.tsv"
    words = [word.replace("{violations}", str(violations)) for word in command] + run.split()
    started = time.time()
    with open(log, "w") as output:
        code = subprocess.run(words, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    text = log.read_text()
    faults = []
    if code != 0:
        faults.append(f"the simulator exited {code}")
    if not passed(text):
        faults.append("the bench did not pass")
    hook, figures, rows, notes = summary(summary_command, log, violations)
    if hook != 0:
        faults.append("the summary hook failed")
    unannotated = annotation_faults(figures, wires[0])
    faults += unannotated

    # Set apart the violations that follow a reset assertion
    # The assertion is asynchronous and is not timed to the clock, so a register may miss setup or hold at the
    # edges that take its first effects. It is held in reset from then on, so those captures are never used.
    falls = reset_falls(text)
    after_reset = [row for row in rows if any(0 <= row[0] - fall <= settle_ps for fall in falls)]
    others = [row for row in rows if row not in after_reset]
    if len(rows) < figures.get("violations", 0):
        faults.append(f"{figures['violations']} timing-check violations, of which only {len(rows)} were listed")
    elif others:
        faults.append(f"{len(others)} timing-check violations")

    lines = [f"[{index}/{count}] {name}: {'pass' if not faults else 'FAIL'} in {seconds:.0f} s"]
    lines += [f"    {note}" for note in notes]
    lines.append(f"    {figures.get('interconnects', 0) - figures.get('interconnects_applied', 0)} wire delays "
                 f"not applied, of the {wires[0]} that end at output ports (at most {wires[1]:.2f} ps each)")
    if after_reset:
        lines.append(f"    {len(after_reset)} violations within {settle_ps:.0f} ps after rst_n fell, not judged")
    for time_ps, check, instance, cell, short in (others + after_reset)[:5]:
        lines.append(f"    violation at {time_ps} ps: {check} of {instance} ({cell}), short by {short} ps")
    lines += [f"    {line}" for line in text.splitlines() if line.startswith("ERROR")][:5]
    lines += [f"    fault: {fault}" for fault in faults]
    if faults:
        lines.append(f"    log {log}")
    return faults, unannotated, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="layout folder with final/efi_slice.def and .v")
    parser.add_argument("--design", type=Path, required=True, help="design description with the bench")
    parser.add_argument("--tests", required=True, help="comma-separated bench tests to run")
    parser.add_argument("--corner", default="SS", choices=sorted(CORNER_DELAYS))
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {delays}, {scope}, {sdf}, {macros} and {violations}")
    parser.add_argument("--summary", required=True,
                        help="command that takes a run's log and violation report and prints its figures")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of the extraction")
    parser.add_argument("--plusargs", default="", help="more plusargs for every run")
    parser.add_argument("--selftest", action="store_true",
                        help="annotate the shell in place of the netlist, and pass only if every run fails")
    args = parser.parse_args()

    layout = args.layout.resolve()
    for path in (layout / "final" / f"{DESIGN}.def", layout / "final" / f"{DESIGN}.v"):
        if not path.exists():
            sys.exit(f"timed_bench: FAIL ({path} is missing)")
    design = json.loads((ROOT / args.design).read_text())
    runs = select_runs(design, args.tests.split(","))
    folder = (ROOT / args.folder / args.corner).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    say(f"layout {layout}, corner {args.corner}, {len(runs)} runs")
    if args.selftest:
        say("selftest: the SDF goes on the shell, one level above the netlist, so no cell may match")
        folder = folder / "selftest"
        folder.mkdir(exist_ok=True)

    # Write the delays and read the mean clock arrivals
    sdf, arrivals_file = write_sdf(layout, args.corner, ROOT / args.folder, args.threads)
    arrivals = {}
    for line in arrivals_file.read_text().splitlines():
        clock, value = line.split()
        arrivals[clock] = float(value)
    period_ps = 1000.0 * float(design["clocks"][0]["period_ns"])
    clock_delay_ps = (period_ps / 4 - arrivals["core_clk"]) % period_ps
    ctrl_delay_ps = arrivals["ctrl_clk"] - arrivals["core_clk"]
    if ctrl_delay_ps < 0:
        sys.exit(f"timed_bench: FAIL (ctrl_clk arrives {-ctrl_delay_ps:.1f} ps before core_clk)")
    say(f"mean register arrival core_clk {arrivals['core_clk']:.1f} ps, ctrl_clk {arrivals['ctrl_clk']:.1f} ps: "
        f"clock port {clock_delay_ps:.1f} ps after the bench clock, AXI4-Lite inputs {ctrl_delay_ps:.1f} ps later")

    # Write the models, the netlist and the file list
    netlist = netlist_copy(layout, folder)
    models = cell_models(netlist, folder)
    bench = design["bench"]
    bench_file = ROOT / bench["files"][0]
    macro_models = [bench_file.parent / "models" / f"{macro}.sv" for macro in MACROS]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"-I{ROOT / name}\n" for name in bench.get("inc", []))
                         + "".join(f"{path}\n" for path in [models, netlist, SHELL] + macro_models
                                   + [ROOT / name for name in bench["files"]]))

    # Run each set from the project root, as the bench reads its vectors from there
    scope = SHELL_SCOPE if args.selftest else SCOPE
    command = args.simulator.format(files=file_list, top=bench["top"], delays=CORNER_DELAYS[args.corner],
                                    scope=scope, sdf=sdf, macros=",".join(MACROS), violations="{violations}")
    command = shlex.split(command) + [f"+layout_clock_delay_ns={clock_delay_ps / 1000:.4f}",
                                      f"+layout_ctrl_delay_ns={ctrl_delay_ps / 1000:.4f}"]
    command += shlex.split(args.plusargs)
    wires = port_wires(sdf)

    # Set apart the violations up to two ctrl_clk periods after rst_n falls
    settle_ps = 4 * period_ps
    say(f"running {len(runs)} sets, {args.jobs} side by side")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, index, len(runs), run, command, folder, args.summary, wires, settle_ps)
                   for index, run in enumerate(runs, 1)]
        results = []
        for future in futures:
            faults, unannotated, report = future.result()
            print(report, flush=True)
            results.append((faults, unannotated))
    passes = sum(1 for faults, _ in results if not faults)
    print(f"{passes} passed, {len(results) - passes} failed")
    if args.selftest:
        if any(not unannotated for _, unannotated in results):
            say("selftest FAIL (a run with the SDF on the shell passed its annotation check)")
            return 1
        say("selftest PASS (every run with the SDF on the shell failed its annotation check)")
        return 0
    return 0 if passes == len(results) else 1

if __name__ == "__main__":
    sys.exit(main())
