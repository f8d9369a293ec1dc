#!/usr/bin/env python3
"""Run the slice testbench's plusargs sets in the four-state simulator."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

from run_bench import ROOT, bench_setup, lanes_copy

PROBE = ROOT / "tests" / "four_state_probe.svh"
TESTS_INCLUDE = '`include "efi_slice_tb_tests.svh"'


def bench_copy(bench_file, lanes, folder, probe):
    """Copy the bench at the chosen size, with the probe included after the tests if asked."""
    if lanes:
        copy = lanes_copy(bench_file, lanes, folder)
    else:
        copy = folder / Path(bench_file).name
        copy.write_text((ROOT / bench_file).read_text())
    if probe:
        text = copy.read_text()
        if text.count(TESTS_INCLUDE) != 1:
            sys.exit(f"cannot find the tests include in {bench_file}")
        copy.write_text(text.replace(TESTS_INCLUDE, f'{TESTS_INCLUDE}\n`include "{PROBE.name}"'))
    return copy


def passed(output):
    lines = [line for line in output.splitlines() if line.strip()]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} for a file list and {top} for the top")
    parser.add_argument("--lanes", type=int, choices=[1, 2], help="build the slice at this LANES")
    parser.add_argument("--only", help="run only the sets whose plusargs contain this text")
    parser.add_argument("--probe", action="store_true", help="include the unknown clip probe")
    parser.add_argument("--folder", default="build/four_state_bench", help="work folder below the repository")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    arguments = parser.parse_args()

    files, design_files, includes, runs = bench_setup(arguments.design)
    size = f"lanes{arguments.lanes}" if arguments.lanes else "default"
    folder = ROOT / arguments.folder / size
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in files]
    sources[0] = str(bench_copy(files[0], arguments.lanes, folder, arguments.probe))
    include_folders = [ROOT / name for name in includes] + ([PROBE.parent] if arguments.probe else [])
    file_list = folder / "files.f"
    file_list.write_text("".join(f"-I{path}\n" for path in include_folders)
                         + "".join(f"{path}\n" for path in sources + [str(ROOT / name) for name in design_files]))
    print(f"{len(sources) + len(design_files)} files in {file_list.relative_to(ROOT)}", flush=True)
    if arguments.only:
        runs = [run for run in runs if arguments.only in run]

    # Run each set from the project root, as the two-state bench does
    command = shlex.split(arguments.simulator.format(files=file_list, top="efi_slice_tb"))
    passes = 0
    failures = 0
    for index, run in enumerate(runs, 1):
        name = run.replace("+", "").replace(" ", ",")
        log = folder / f"{name}.log"
        started = time.time()
        with open(log, "w") as output:
            result = subprocess.run(command + run.split(), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        text = log.read_text()
        good = result.returncode == 0 and passed(text)
        print(f"[{index}/{len(runs)}] {name}: {'pass' if good else 'FAIL'} in {time.time() - started:.1f} s",
              flush=True)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        for line in errors[:3]:
            print(f"    {line}")
        for line in text.splitlines():
            if line.startswith("XSUMMARY"):
                print(f"    {line}")
        if good:
            passes += 1
        else:
            failures += 1
            print(f"    exit {result.returncode}, log {log.relative_to(ROOT)}")
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
