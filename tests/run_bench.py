#!/usr/bin/env python3
"""Build the slice testbench in Verilator and run each of its plusargs sets."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def bench_setup(description="design.json"):
    """Return the bench's files, the design's files, include folders and plusargs sets."""
    design = json.loads((ROOT / description).read_text())
    bench = design["bench"]

    # Take the models beside the bench, so that a patched copy brings its own
    folder = (ROOT / bench["files"][0]).parent / "models"
    if not folder.is_dir():
        folder = ROOT / "tb" / "models"
    models = sorted(str(path.relative_to(ROOT)) for path in folder.glob("*.sv"))
    return bench["files"], design["files"] + models, bench.get("inc", []), bench["plusargs"]


def lanes_copy(bench_file, lanes, folder):
    """Copy the bench with the slice instantiated at another LANES value.

    The bench itself instantiates the slice at its default, as sign-off
    requires, so other sizes are built from a copy in the build folder.
    """
    text = (ROOT / bench_file).read_text()
    text, count = re.subn(r"\befi_slice\s+dut\b", f"efi_slice #(.LANES({lanes})) dut", text)
    if count != 1:
        sys.exit(f"cannot find the slice instance in {bench_file}")
    copy = folder / Path(bench_file).name
    copy.write_text(text)
    return copy


def build(folder, lanes, jobs, description):
    files, design_files, includes, runs = bench_setup(description)
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in files]
    if lanes:
        sources[0] = str(lanes_copy(files[0], lanes, folder))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "efi_slice_tb", "-Mdir", str(folder / "obj"), "-o", "bench",
               "-j", str(jobs)]
    command += [f"-I{ROOT / name}" for name in includes]
    command += sources + [str(ROOT / name) for name in design_files]
    size = f"L = {lanes}" if lanes else "the default size"
    print(f"building the bench at {size} in {folder}", flush=True)
    started = time.time()
    log = folder / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        sys.exit(f"build failed, see {log}")
    print(f"built in {time.time() - started:.0f} s", flush=True)
    return folder / "obj" / "bench", runs


def passed(output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False
    return not any("BENCH FAIL" in line or "%Error" in line for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=[1, 2],
                        help="build the slice at this LANES instead of its default")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--only", help="run only the sets whose plusargs contain this text")
    parser.add_argument("--period-ns", default="0.714")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    parser.add_argument("--folder", default="build/bench", help="work folder below the repository")
    arguments = parser.parse_args()

    folder = ROOT / arguments.folder / (f"lanes{arguments.lanes}" if arguments.lanes else "default")
    if arguments.no_build:
        binary = folder / "obj" / "bench"
        runs = bench_setup(arguments.design)[3]
    else:
        binary, runs = build(folder, arguments.lanes, arguments.jobs, arguments.design)
    if arguments.only:
        runs = [run for run in runs if arguments.only in run]

    # Run each set from the project root, as sign-off does
    passes = 0
    failures = 0
    total_seconds = 0.0
    for index, run in enumerate(runs, 1):
        name = run.replace("+", "").replace(" ", ",")
        started = time.time()
        result = subprocess.run([str(binary)] + run.split() + [f"+period_ns={arguments.period_ns}"],
                                cwd=ROOT, capture_output=True, text=True)
        seconds = time.time() - started
        total_seconds += seconds
        output = result.stdout + result.stderr
        (folder / f"{name}.log").write_text(output)
        good = result.returncode == 0 and passed(output)
        figures = " ".join(line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE"))
        print(f"[{index}/{len(runs)}] {name}: {'pass' if good else 'FAIL'} in {seconds:.1f} s {figures}",
              flush=True)
        if good:
            passes += 1
        else:
            failures += 1
            errors = [line for line in output.splitlines() if "ERROR" in line or "%Error" in line]
            for line in errors[:5]:
                print(f"    {line}")
            print(f"    log: {folder / (name + '.log')}")
    print(f"all runs took {total_seconds:.1f} s")
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
